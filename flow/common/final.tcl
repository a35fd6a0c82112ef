source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/report_clock.tcl
set stage $::env(STAGE_DIR)
load_stage $stage/6_4_eco.odb
check_placement -verbose
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# SUPPLY CONNECTIONS
# global_connect passes over cells marked dont_touch, which at the top left the trunk buffers and
# balance pads on no supply net (650 pins)
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
# The spare cells and their ties take dont_touch again, for later fixes, and so do the revision
# code's ties at the top. Nets keep their flags throughout.
set revision [expr {[info exists ::env(REVISION_SCOPE)] ? "$::env(REVISION_SCOPE).*" : ""}]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ($revision ne "" && [string match $revision $name])} {
    $inst setDoNotTouch 1
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# VIEWS
write_db $stage/6_final.odb
write_def $stage/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(DECAP_CELLS)] $stage/6_final.v

# EXTRACTED TIMING
# One extraction from the kit's rules, its capacitance scaled for each corner
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage/6_final.spef
read_corner_spefs $stage/6_final.spef
refresh_budgets $::env(SDC_FUNC)

# REPORTS
report_timing_summary slow $stage/reports/6_final_timing_slow.txt
report_timing_summary fast $stage/reports/6_final_timing_fast.txt
report_hold_summary $stage/reports/6_final_hold.txt
report_clock_tree $stage/reports/6_final_tree.txt
report_hold_cells $stage/reports/6_final_hold_buffers.txt
report_design_area
