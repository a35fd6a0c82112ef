source flow/common/load.tcl
set stage $::env(FIX_DIR)
load_stage $stage/2_route.odb

# VIEWS
write_db $stage/6_final.odb
write_def $stage/6_final.def
write_verilog -remove_cells $::env(FIX_REMOVE_CELLS) $stage/6_final.v

# ANTENNAS
# A diode would be a new cell, so a violation on the new wires is reported and stops the stage
set nets [split [string trim [read [open $stage/1_nets.txt]]] \n]
set violations 0
foreach name $nets {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    incr violations [check_antennas -net $name]
  }
}
set file [open $stage/metal_fix.rpt a]
puts $file "Antenna violations on the rerouted nets: $violations"
close $file
if {$violations} {
  error "the rerouted nets break the antenna rules $violations times"
}
