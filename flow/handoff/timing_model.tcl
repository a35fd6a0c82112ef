source flow/common/load.tcl
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_LIB)

# TIMING MODEL
# One corner per session, so that the model of one corner never takes another corner's arcs
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [corner_spef $::env(HANDOFF_SPEF) $corner]
read_constraints $::env(HANDOFF_SDC)

# A clock net that still drives its registers unbuffered means the database has no tree, and its
# model would carry that net's delay as the insertion
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}
set widest [tcl::mathfunc::max {*}[dict values $sinks]]
if {$widest > 32} {
  error "a clock net drives $widest register clock pins: the database has no clock tree"
}
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $model

# MEAN REGISTER LATENCY
# The port budgets count from the registers' mean clock arrival, which the Liberty view does not carry
set file [open $::env(HANDOFF_CLOCK_FILE) w]
puts $file "# Mean clock latency of the registers of $design from each clock pin at the $corner corner"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  puts $file [format "%s mean_register_latency_ns %.5f" $name $mean]
  puts [format "%s: mean register latency at the %s corner %.3f ns" $name $corner $mean]
}
close $file

# MODEL FIXES
# As in the station's views: the model writer lists the supply ports as plain inputs, writes a
# reset's recovery check as a setup check, and drops the value of an output tied to a constant.
# Each is put back into the pin's group of the written Liberty.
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

set file [open $model w]
puts -nonewline $file $text
close $file
