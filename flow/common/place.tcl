source flow/common/load.tcl
set ::annotate_budgets 1
source flow/common/report.tcl
set stage $::env(STAGE_DIR)
load_stage $stage/4_3_spares.odb
read_constraints $::env(SDC_FUNC)
check_constraints
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so the mode inputs get theirs one by one
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
foreach port {test_mode scan_en} {
  insert_buffer -net [get_nets $port] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# ELECTRICAL REPAIR
# The mode inputs are constants under case analysis, and repair passes over constant nets, which
# left scan_en driving every scan flop through one buffer. Repair runs with them released, and
# the constraints are read again after.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_electrical
read_constraints $::env(SDC_FUNC)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_timing_summary slow $stage/reports/4_place_timing.txt
report_design_area
report_cell_usage

# PLACED CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $stage/reports/place_cells.txt w]
puts $report "standard cells $cells"
puts $report "standard cell area [format %.0f $cell_area] um2"
puts $report "macro area [format %.0f $macro_area] um2"
puts $report "utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]%"
close $report
puts [read [open $stage/reports/place_cells.txt]]

write_db $stage/4_place.odb
