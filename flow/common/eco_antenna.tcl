# Antenna check of an ECO round's routes, and its repair: each diode is a new cell, and its net, with
# any cell that legalization moved, is routed again around every other wire (flow/scripts/eco_rounds.py)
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
set fill [eco_fill_cells]
remove_fillers
set before [eco_snapshot]
repair_antennas $::env(ANTENNA_CELL)
place_decap_fill
eco_report_fill $fill
eco_write_edit [eco_changed_nets $before] $::env(ECO_OUT) $::env(ECO_DEF) $::env(ECO_NETS)
eco_state edited
