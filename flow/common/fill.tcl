source flow/common/load.tcl
set stage $::env(STAGE_DIR)
load_stage $stage/6_2_route.odb

# FILL
# The routing stages filled every gap, so this finds none unless a stage left one
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $stage/6_3_fill.odb
