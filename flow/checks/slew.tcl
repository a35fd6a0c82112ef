source flow/common/load.tcl
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  if {$status} {
    error "$result\n$messages"
  }
  return $messages
}
# DATA TRANSITIONS
# The repair stages hold every data net's transition under REPAIR_MAX_SLEW at the slow corner, where
# the kit's Liberty allows 2.5 ns and sign-off judges that. This check reads the final database with
# its extracted parasitics at the slow corner against REPAIR_MAX_SLEW, the Liberty's own limits
# staying in force, and fails on any pin over it.
set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set limit $::env(SLEW_LIMIT)
set report_file $::env(CHECK_REPORT)
file delete $report_file
foreach file [list $database [corner_spef $spef slow]] {
  if {![file exists $file]} {
    error "no $file"
  }
}

define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef [corner_spef $spef slow]

set before [sta::max_slew_violation_count]
if {$before != 0} {
  error "$before pins break the Liberty's own transition limits, which sign-off judges:\n[captured {report_check_types -max_slew -violators -digits 3}]"
}
set_max_transition $limit [current_design]
set count [sta::max_slew_violation_count]

# The worst pin against the limit, from OpenSTA's own report of the check
set text [captured {report_check_types -max_slew -digits 3}]
if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> pin allowed slew slack state]} {
  error "no worst pin in the transition report:\n$text"
}
set lines [list "[current_design] from $database, parasitics from [corner_spef $spef slow], slow corner"]
lappend lines [format "worst %s %.3f ns against %.3f ns" $pin $slew $allowed]
if {$count} {
  lappend lines "$count pins over $limit ns"
  # The 20 worst of them
  set rows [split [string trim [captured {report_check_types -max_slew -violators -digits 3}]] \n]
  lappend lines {*}[lrange $rows 0 24]
  lappend lines "SLEW FAIL"
} else {
  lappend lines "0 pins over $limit ns"
  lappend lines "SLEW PASS"
}
set file [open $report_file w]
puts $file [join $lines \n]
close $file
