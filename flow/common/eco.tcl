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
report_hold_summary $stage/reports/6_4_eco_hold_before.txt

remove_fillers
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ELECTRICAL REPAIR
# A hold cell within its load limit on the global route drove 343 fF once routed
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# HOLD PATCHES
# Pins under the target slack on the typical extraction get their cells in one round. The target
# covers the sign-off extraction's lower capacitance at the fast corner.
patch_hold eco_hold 1 $::env(ECO_HOLD_TARGET) {}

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
