source flow/common/load.tcl
set station $::env(STATION)
set views $::env(VIEWS)
set view $::env(VIEW)

# ABSTRACT
# Every layer the block uses is closed to the top, so top wiring keeps to the channels and margins.
# The TopMetal1 supply straps stay pins, where the top's TopMetal2 grid lands.
if {$view eq "lef"} {
  read_db $::env(STATION_ODB)
  write_abstract_lef -bloat_occupied_layers $views/$station.lef
  exit
}

# TIMING MODEL
define_corners $view
foreach lib $::env([string toupper $view]_LIBS) {
  read_liberty -corner $view $lib
}
read_db $::env(STATION_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STATION_SPEF) ne ""} {
  read_spef [corner_spef $::env(STATION_SPEF) $view]
} else {
  estimate_parasitics -placement
}
read_constraints $views/$station.sdc

# CLOCK TREE
# Before the block's clock tree is built, a clock gate drives its registers unbuffered and the
# writer would take that net's delay, many nanoseconds, for the block's insertion. Such a view is
# written with ideal clocks and no insertion; a view from a built tree carries the tree in every arc.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}
set widest [tcl::mathfunc::max {*}[dict values $sinks]]
set tree_built [expr {$widest <= 32}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
puts "widest clock net: $widest sinks, clock tree [expr {$tree_built ? {built} : {not built, ideal view}}]"

write_timing_model -library_name ${station}_$view -cell_name $station $views/${station}_$view.lib

# MEAN REGISTER LATENCY
# The station's port budgets count from its registers' mean clock arrival, which the Liberty view
# does not carry (its clock tree arcs give the earliest and latest). The top balances its own
# registers to the station pin's arrival plus this mean. Zero for an ideal view.
set ::clock_tree_built $tree_built
set mean [expr {$tree_built ? [mean_clock_arrival $::env(CLOCK_PORT)] : 0.0}]
set file [open $views/${station}_${view}_clock.txt w]
puts $file "# Mean clock latency of the station's registers from its $::env(CLOCK_PORT) pin at the $view corner,\
  written by flow/common/abstract.tcl"
puts $file [format "mean_register_latency_ns %.5f" $mean]
close $file
puts [format "mean register latency at the %s corner: %.3f ns" $view $mean]

# MODEL FIXES
# The model writer loses three things that the top's timer needs: the supply ports are listed as
# plain inputs, a reset's recovery check is written as a setup check, which leaves the reset pin
# an unconstrained endpoint at the top, and an output tied to a constant loses its value.
# Each is put back into the pin's group of the written Liberty, as is the zero insertion of an
# ideal view.
proc pin_group {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    error "the model has no pin $name"
  }
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    switch -- [string index $text $end] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} break }
    }
  }
  return [list $start $end]
}

set model $views/${station}_$view.lib
set file [open $model]
set text [read $file]
close $file

# SUPPLY PINS
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply
set voltage_maps ""
foreach term [[ord::get_db_block] getBTerms] {
  set name [$term getName]
  switch [$term getSigType] {
    POWER { set pg_type primary_power; set volts $supply }
    GROUND { set pg_type primary_ground; set volts 0.0 }
    default { continue }
  }
  lassign [pin_group $text $name] start end
  set text [string replace $text $start $end \
    "pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : $name;\n    \}"]
  append voltage_maps "  voltage_map ($name, $volts);\n"
}
regsub {nom_voltage[^\n]*\n} $text "&$voltage_maps" text

# ASYNCHRONOUS INPUTS
# An input whose every clocked endpoint is a recovery or removal check is a reset
foreach port [all_inputs -no_clocks] {
  set roles {}
  foreach path_end [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path_end target_clk] ne "NULL"} {
      lappend roles [$path_end check_role]
    }
  }
  set roles [lsort -unique $roles]
  if {![llength $roles] || [llength [lsearch -all -inline -not -regexp $roles {^(recovery|removal)$}]]} continue
  lassign [pin_group $text [get_full_name $port]] start end
  set group [string map {setup_ recovery_ hold_ removal_} [string range $text $start $end]]
  set text [string replace $text $start $end $group]
  puts "[get_full_name $port]: recovery and removal checks"
}

# CONSTANT OUTPUTS
foreach port [all_outputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value ni {0 1}} continue
  lassign [pin_group $text [get_full_name $port]] start end
  set group [string map [list "direction : output;" "direction : output;\n      function : \"$value\";"] \
    [string range $text $start $end]]
  set text [string replace $text $start $end $group]
  puts "[get_full_name $port]: constant $value"
}

# IDEAL INSERTION
if {!$tree_built} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lassign [pin_group $text [get_full_name $source]] start end
      regsub -all {values\("[-0-9.]+"\)} [string range $text $start $end] {values("0.00000")} group
      set text [string replace $text $start $end $group]
    }
  }
}

set file [open $model w]
puts -nonewline $file $text
close $file
