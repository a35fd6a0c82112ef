# Antenna check of a routed database, and its repair, for the ECO's rounds and for the antenna rounds
# of the first detailed route: each diode is a new cell, and its net is routed again around every
# other wire (flow/scripts/eco_steps.py)
source flow/common/load.tcl
source flow/common/eco_nets.tcl
set stage $::env(STAGE_DIR)
load_stage $::env(ECO_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $::env(CLOCK_LAYERS) 0]-[lindex $::env(CLOCK_LAYERS) end]
set violations [check_antennas -report_file $::env(ECO_REPORT)]
puts "eco antennas: $violations violations"
if {!$violations} {
  eco_state clean
  exit
}
if {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)} {
  eco_state violations
  exit
}

# DIODES
# Repair holds every placed cell, the fill included, and tries sites beside each gate along its row,
# or in the rows above and below it for a vertical layer. The fill therefore comes out first within
# 40 sites and 4 rows of each gate on a violating net. The placer's warning that fill is present
# (DPL-0037) is harmless here, since only the diodes move.
set fill [eco_fill_cells]
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set lifted [eco_lift_fill [eco_antenna_gates $::env(ECO_REPORT) $violations] [expr {40 * [$site getWidth]}] \
  [expr {4 * [$site getHeight]}]]
set before [eco_snapshot]
repair_antennas $::env(ANTENNA_CELL)

# FILL
set moved [eco_moved_cells $before]
set restored [eco_restore_fill $lifted $moved]
# The placer keeps its own picture of the rows from its last run, in which the fill put back is
# missing, and the filler then places cells over it. The check reads the rows afresh.
check_placement -verbose
place_decap_fill
check_placement -verbose
puts "eco antennas: [llength $lifted] fill cells taken out around the gates, $restored put back"
eco_report_fill $fill $moved $::env(ECO_FILL_REPORT)

eco_write_edit [eco_changed_nets $before] $::env(ECO_OUT) $::env(ECO_DEF) $::env(ECO_NETS)
eco_state edited
