source flow/common/load.tcl
set ::annotate_budgets 1
set stage $::env(STAGE_DIR)
load_stage $stage/3_pdn.odb
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING ESTIMATE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $stage/4_1_global.odb
