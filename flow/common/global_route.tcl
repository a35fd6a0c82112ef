source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/report_clock.tcl
source flow/common/bank_column.tcl
source flow/common/hold_patch.tcl
set stage $::env(STAGE_DIR)
load_stage $stage/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK NETS
# Repair here put wire and length buffers into a balanced gated branch of the top's tree and
# moved it 0.3 ns. The trees stay as built until antenna repair.
set clock_nets {}
foreach clock [all_clocks] {
  lappend clock_nets {*}[sta::find_clk_nets $clock]
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $::env(CLOCK_LAYERS) 0]-[lindex $::env(CLOCK_LAYERS) end]
foreach {layer adjustment} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# BANK AREAS
# A bank's Metal4 supply pins cover that layer over it, which the global router counts as free.
# At the top it sent nets down over the mirrored banks, and detailed routing then left 929 shorts
# to those pins and to the banks' Metal5 stripes. Metal4 is closed over every bank, and Metal5
# kept at half.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} {
    continue
  }
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.5
}

# GLOBAL ROUTE
# The first route only gives parasitics for repair, and it may overflow. Repair reroutes the nets
# it changes incrementally, and with the channel mouths near their capacity those reroutes stopped
# with GRT-0232, since the incremental router makes none of the rip-up passes of a whole route.
# The whole design is routed again after repair, and that route must be free of overflow.
global_route -allow_congestion -verbose -congestion_report_file $stage/reports/6_1_congestion_first.rpt
estimate_parasitics -global_routing

# TIMING REPAIR
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_electrical
clear_bank_column
detailed_placement
global_route -verbose -congestion_report_file $stage/reports/6_1_congestion.rpt

# REPAIR ON THE FINAL ROUTES
# The setup repair here undid hold at the fast corner (-0.11 ns on link inputs), so hold and the
# electrical limits are repaired once more after it
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_electrical

# HOLD LEFT BY REPAIR
patch_hold hold_patch $::env(HOLD_PATCH_ROUNDS) 0.0 {estimate_parasitics -global_routing}

# ROUTE FOR DETAILED ROUTING
# The design is placed legally and routed once more as a whole after these repairs. At the top,
# with Metal4 closed over the banks, this route kept 70 overflows on TopMetal1 and Metal5 over
# them, which are left to the detailed router.
clear_bank_column
detailed_placement
global_route -allow_congestion -verbose -congestion_report_file $stage/reports/6_1_congestion_final.rpt

# REPAIR ON THE LAST ROUTE
# A whole new route can take a long detour where the previous one did not: at the top one net ran
# 8.3 mm on Metal2 and Metal3 for a 1.7 mm span under the bank block, 10 ns unbuffered
estimate_parasitics -global_routing
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# ANTENNAS
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Diodes go in with a margin on the ratio, so that few are left for the repair after detailed
# routing, each round of which routes the whole design again. Jumpers are left out: after the
# repair had inserted 28 of them, the antenna checker found no global routes (ANT-0008).
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN) \
  -diode_only
check_placement -verbose
check_antennas -report_file $stage/reports/6_1_antennas.txt

# REPORTS
estimate_parasitics -global_routing
report_timing_summary slow $stage/reports/6_1_timing_slow.txt
report_timing_summary fast $stage/reports/6_1_timing_fast.txt
report_hold_summary $stage/reports/6_1_hold.txt
report_added_cells hold $stage/reports/6_1_hold_buffers.txt
report_design_area

write_db $stage/6_1_grt.odb
