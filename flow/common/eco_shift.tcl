source flow/common/load.tcl
source flow/common/report_clock.tcl
source flow/common/budget_ends.tcl
set stage $::env(STAGE_DIR)
load_stage $stage/6_3_fill.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage/6_4_eco_shift.spef
read_corner_spefs $stage/6_4_eco_shift.spef
refresh_budgets $::env(SDC_SHIFT)
report_hold_summary $stage/reports/6_4_eco_shift_hold.txt

# HOLD IN SHIFT
# The scan hops and the chains are timed in full only in this mode. Each pin under the target gets
# its cell in the functional session, which judges the cell against functional setup.
set pins {}
foreach path_end [find_timing_paths -scenes fast -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_TARGET)] {
  set pin [get_property $path_end endpoint]
  if {![$pin is_top_level_port]} {
    lappend pins [get_full_name $pin]
  }
}
# At the top, the data pins under the target from the early ends of the station output budgets in
# this mode join them (flow/common/budget_ends.tcl)
if {[budget_ends_apply]} {
  foreach pin [budget_early_pins shift $::env(ECO_HOLD_TARGET) $stage/reports/6_4_eco_shift_budget.txt] {
    set name [get_full_name $pin]
    if {$name ni $pins} {
      lappend pins $name
    }
  }
}
set file [open $stage/reports/6_4_eco_shift_pins.txt w]
puts $file [join $pins \n]
close $file
puts "shift hold pins under [format %.3f $::env(ECO_HOLD_TARGET)] ns: [llength $pins]"
