source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/report_clock.tcl
source flow/common/hold_patch.tcl
set stage $::env(STAGE_DIR)
load_stage $stage/6_3_fill.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage/6_4_eco_before.spef
read_spef -corner slow $stage/6_4_eco_before.spef
read_spef -corner fast $stage/6_4_eco_before.spef
refresh_budgets $::env(SDC_FUNC)
report_hold_summary $stage/reports/6_4_eco_hold_before.txt

# HOLD PINS
# Pins under the target slack on the extraction, in this mode and in shift, get their cells in one
# round. The shift session lists its pins, and each cell is judged here against functional setup.
set chosen [hold_patch_candidates $::env(ECO_HOLD_TARGET)]
set shift_pins {}
set file [open $stage/reports/6_4_eco_shift_pins.txt]
foreach name [split [string trim [read $file]] \n] {
  set pin [get_pins -quiet $name]
  if {$name ne "" && [llength $pin] && [lsearch -exact [lmap {known cell} $chosen {get_full_name $known}] $name] < 0} {
    lappend shift_pins $pin
  }
}
close $file
lappend chosen {*}[choose_patch_cells $shift_pins]
puts "eco hold pins: [expr {[llength $chosen] / 2}], [llength $shift_pins] of them from shift"

remove_fillers
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ELECTRICAL REPAIR
# A hold cell within its load limit on the global route drove 343 fF once routed
repair_electrical

# NOTHING TO MEND
# The database goes on as it is, with its fill, when repair changed no cell and no pin needs a patch
set changed [expr {[llength $chosen] > 0}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    set changed 1
  }
}
if {!$changed && [llength [$block getInsts]] == [dict size $masters]} {
  puts "eco: nothing to mend"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $stage/6_4_eco.odb
  exit
}

# HOLD PATCHES
set patches [insert_hold_patches eco_hold $chosen]
puts "eco_hold: [llength $patches] cells"

# LEGALIZATION
# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTES
# The patched nets get new guides. A detailed route of those nets alone stopped without a message
# at a fifth of its first pass, after DRT-1010 on untouched nets, so every signal wire is cleared
# and the whole design is routed again along its guides.
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $::env(CLOCK_LAYERS) 0]-[lindex $::env(CLOCK_LAYERS) end]
set arguments [list -output_drc $stage/reports/6_4_eco_drc.rpt -verbose 1]
detailed_route {*}$arguments
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS) && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_CELL)
  detailed_route {*}$arguments
}
check_antennas -report_file $stage/reports/6_4_eco_antennas.txt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $stage/6_4_eco.odb
