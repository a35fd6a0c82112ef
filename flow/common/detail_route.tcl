source flow/common/load.tcl
set stage $::env(STAGE_DIR)
load_stage $stage/6_1_grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# DECAP FILL
# The kit's decap cells go in every gap that takes one before the detailed route, so that the router
# sees their Metal1. Put in after routing they broke Metal1 spacing (M1.b) beside some cells.
place_decap_fill

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $::env(CLOCK_LAYERS) 0]-[lindex $::env(CLOCK_LAYERS) end]
# The router stops after DETAIL_ROUTE_ITERATIONS passes, and what it leaves goes to sign-off
detailed_route -output_drc $stage/reports/6_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)

# The antenna rounds follow in sessions of their own (flow/scripts/antenna_rounds.py)
write_db $::env(ROUTE_OUT)
