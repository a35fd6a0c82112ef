source flow/common/load.tcl
set ::annotate_budgets 1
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
# A bank's Metal4 supply pins and obstructions leave that layer no track across it, which the global
# router counts as free. At the top it sent nets down over the mirrored banks, and detailed routing
# then left 929 shorts to those pins and to the banks' Metal5 stripes. BANK_ROUTING_ADJUSTMENT
# closes or narrows layers over every bank, as layer and adjustment pairs. The station, whose top
# layer is Metal5, leaves it empty: with Metal4 closed there, a net had no way across a bank column
# and the route overflowed (run r09, T1), while with it open the station routed clean (run r06).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} {
    continue
  }
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  foreach {layer adjustment} $::env(BANK_ROUTING_ADJUSTMENT) {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}

# GLOBAL ROUTE
# The first route only gives parasitics for repair, and it may overflow. Repair reroutes the nets
# it changes incrementally, and with the channel mouths near their capacity those reroutes stopped
# with GRT-0232, since the incremental router makes none of the rip-up passes of a whole route.
# The whole design is routed again after repair.
global_route -allow_congestion -verbose -congestion_report_file $stage/reports/6_1_congestion_first.rpt
estimate_parasitics -global_routing
refresh_budgets $::env(SDC_FUNC)

# TIMING REPAIR
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_electrical
clear_bank_column
detailed_placement
# With the slew limit above, a repair buffer's net crossed a bank column where no layer has room
# (17 Metal2 overflows on one net, run r09, T7), so this route may overflow too; the last route
# below reports what stays.
global_route -allow_congestion -verbose -congestion_report_file $stage/reports/6_1_congestion.rpt

# REPAIR ON THE FINAL ROUTES
# The setup repair here undid hold at the fast corner (-0.11 ns on link inputs), so hold and the
# electrical limits are repaired once more after it
estimate_parasitics -global_routing
refresh_budgets $::env(SDC_FUNC)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_electrical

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
refresh_budgets $::env(SDC_FUNC)
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# HOLD CELLS AT THEIR LOADS
if {$::env(HOLD_LOAD_REACH) ne ""} {
  global_route -start_incremental
  hold_cells_to_loads sg13g2_dlygate* $::env(HOLD_LOAD_REACH) $::env(HOLD_WIRE_BUFFER)
  clear_bank_column
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  refresh_budgets $::env(SDC_FUNC)
}

# HOLD LEFT BY REPAIR
# Hold repair stops short where a driver also feeds paths near their setup limit, and what it left
# after this last route stood at sign-off (station, fast corner: -0.013 ns here, -0.020 ns there,
# run r06). Each pin still under HOLD_PATCH_TARGET gets a cell of its own, one a round, judged on
# this route's parasitics: judged on placement estimates, which read up to 0.19 ns better on
# configuration inputs, a patch cell left setup at -0.082 ns (run r09, T4). Each round's cells are
# legalized after clearing the bank column, as after every repair here, and their nets routed
# before the next round. Without the clearing, the legalizer moved a cell 132 um and a hold cell of
# the last repair drove 366 fF, 0.35 ns of setup on a link input (T2); until this step, only the
# antenna repair's own legalization placed those cells. Moving every single-load hold cell beside
# its load was tried and left out (T4, T5): a hold cell with six loads still drove a long wire.
# The candidates are found before each incremental route starts: found after its start, none were
# (run r09, T5).
set patches {}
for {set round 0} {$round < $::env(HOLD_PATCH_ROUNDS)} {incr round} {
  set chosen [hold_patch_candidates $::env(HOLD_PATCH_TARGET)]
  if {![llength $chosen]} {
    break
  }
  global_route -start_incremental
  lappend patches {*}[insert_hold_patches hold_patch_$round $chosen]
  clear_bank_column
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  refresh_budgets $::env(SDC_FUNC)
}
puts "hold patch cells: [llength $patches]"

# BANK INPUTS
if {$::env(BANK_INPUT_BUFFER) ne ""} {
  global_route -start_incremental
  buffer_bank_inputs $::env(BANK_INPUT_REACH) $::env(BANK_INPUT_BUFFER)
  clear_bank_column
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  refresh_budgets $::env(SDC_FUNC)
}

# LOADS OF THE LAST CELLS
# The hold cells above and those of the last hold repair are repaired for slew and load like the
# rest: left out, five of them within their limit on this route drove up to 343 fF once routed
# (station, run r06).
repair_electrical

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
refresh_budgets $::env(SDC_FUNC)
report_timing_summary slow $stage/reports/6_1_timing_slow.txt
report_timing_summary fast $stage/reports/6_1_timing_fast.txt
report_hold_summary $stage/reports/6_1_hold.txt
report_hold_cells $stage/reports/6_1_hold_buffers.txt
report_design_area

write_db $stage/6_1_grt.odb
