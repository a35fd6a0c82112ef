source flow/common/load.tcl
source flow/common/report.tcl
set stage $::env(FIX_DIR)
load_stage $stage/2_route.odb

# VIEWS
write_db $stage/6_final.odb
write_def $stage/6_final.def
write_verilog -remove_cells $::env(FIX_REMOVE_CELLS) $stage/6_final.v

# ANTENNAS
# A diode would be a new cell, so a violation on the new wires is reported and stops the stage
set nets [split [string trim [read [open $stage/1_nets.txt]]] \n]
set violations 0
foreach name $nets {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    incr violations [check_antennas -net $name]
  }
}
set file [open $stage/metal_fix.rpt a]
puts $file "Antenna violations on the rerouted nets: $violations"
close $file
if {$violations} {
  error "the rerouted nets break the antenna rules $violations times"
}

# EXTRACTED TIMING
# As in the final stage, so that flat timing and the hand-off read the fixed level's parasitics
file mkdir $stage/reports
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage/6_final.spef
read_corner_spefs $stage/6_final.spef
set ::clock_tree_built 1

# NEW PATHS
# The worst setup and hold slack through each rerouted net in each mode and corner; the route's
# report gives each net's length. A net that no timed path crosses reads "-".
proc net_slack {name corner delay} {
  set paths [find_timing_paths -through [get_nets $name] -scenes $corner -path_delay $delay]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set out [open $stage/reports/new_paths.txt w]
puts $out [format "%-6s %-32s %10s %10s %10s %10s" mode net setup_slow hold_slow setup_fast hold_fast]
foreach mode {func shift} sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
  read_constraints $sdc
  if {$mode eq "func"} {
    report_timing_summary slow $stage/reports/6_final_timing_slow.txt
    report_timing_summary fast $stage/reports/6_final_timing_fast.txt
  }
  foreach name [lsort $nets] {
    puts $out [format "%-6s %-32s %10s %10s %10s %10s" $mode $name \
      [net_slack $name slow max] [net_slack $name slow min] [net_slack $name fast max] [net_slack $name fast min]]
  }
}
close $out
puts [read [open $stage/reports/new_paths.txt]]
