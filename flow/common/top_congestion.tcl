source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/report_clock.tcl
source flow/common/top_clock.tcl
set stage $::env(STAGE_DIR)
load_stage $stage/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# ROUTING LAYERS
# Clock nets that drive only clock buffers keep to the trunk's layers, Metal5 across and TopMetal1
# up and down. The router applies the range to the leaf trees' upper levels too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $::env(TRUNK_LAYERS) 0]-[lindex $::env(TRUNK_LAYERS) end]
foreach {layer adjustment} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -allow_congestion -verbose -congestion_report_file $stage/reports/5_congestion.rpt

# TRUNK ROUTE
set trunk_nets [lsort -dictionary [lmap cell [get_cells trunk_*] {
  get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}]]
report_wire_length -net $trunk_nets -global_route -verbose -file $stage/reports/5_congestion_trunk.txt

# TIMING ON THE ROUTE
estimate_parasitics -global_routing
report_timing_summary slow $stage/reports/5_congestion_timing_slow.txt
report_timing_summary fast $stage/reports/5_congestion_timing_fast.txt
report_hold_summary $stage/reports/5_congestion_hold.txt
report_top_clock_tree $stage/reports/5_congestion_tree.txt

write_guides $stage/5_congestion.guide
