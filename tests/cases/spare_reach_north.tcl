read_db $::env(SPARE_CASE_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# ISLANDS NORTH OF THE MIDDLE
set north {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([A-Za-z0-9]+)_} [$inst getName] -> island] && [lindex [$inst getLocation] 1] > $middle} {
    dict set north $island 1
  }
}
if {![dict size $north]} {
  error "no island north of the core's middle"
}

# REMOVAL
# The island's cells and tie nets are under dont_touch, which a removal must clear first
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([A-Za-z0-9]+)_} [$inst getName] -> island] && [dict exists $north $island]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed [dict size $north] islands ([join [dict keys $north]]), $removed cells"
write_db $::env(SPARE_CASE_TARGET)
