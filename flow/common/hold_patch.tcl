# Hold repair stops short where the violating pin's driver also feeds paths near their setup limit
# (RSZ-0064, -0.14 ns on configuration inputs). Each data pin under the target slack at the fast
# corner gets a cell of its own, one a round: the first of HOLD_PATCH_CELLS whose setup figure its
# own setup slack exceeds at the slow corner. The refresh script updates parasitics before a round.
proc patch_hold {prefix rounds target refresh} {
  set cells {}
  for {set round 0} {$round < $rounds} {incr round} {
    uplevel #0 $refresh
    set chosen [hold_patch_candidates $target]
    if {![llength $chosen]} {
      break
    }
    lappend cells {*}[insert_hold_patches $prefix $chosen [llength $cells]]
  }
  puts "$prefix: [llength $cells] cells"
  return $cells
}

# Pin and cell pairs for one round, judged on the parasitics as they stand
proc hold_patch_candidates {target} {
  set violating [lmap path_end [find_timing_paths -scenes fast -path_delay min -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $target] {get_property $path_end endpoint}]
  set chosen [choose_patch_cells $violating]
  puts "hold patch candidates under [format %.3f $target] ns: [expr {[llength $chosen] / 2}]"
  return $chosen
}

# Each pin's cell: the first of HOLD_PATCH_CELLS whose setup figure its own setup slack exceeds at
# the slow corner
proc choose_patch_cells {pins} {
  set chosen {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set setup [get_property [lindex [find_timing_paths -scenes slow -path_delay max -to $pin] 0] slack]
    if {$setup > 1e3} {
      continue
    }
    foreach {cell needed} $::env(HOLD_PATCH_CELLS) {
      if {$setup > $needed} {
        lappend chosen $pin $cell
        break
      }
    }
  }
  return $chosen
}

# Inserts the chosen cells and returns their names
proc insert_hold_patches {prefix chosen {first 0}} {
  set cells {}
  foreach {pin cell} $chosen {
    set name [hold_cell_name $prefix [expr {$first + [llength $cells]}]]
    insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
      -location [pin_location $pin]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lappend cells [get_full_name [get_cells -of_objects $driver]]
  }
  return $cells
}

# Location of a pin's instance in um, or nothing for a port
proc pin_location {pin} {
  if {[$pin is_top_level_port]} {
    return {}
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

proc loads_of {pin} {
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
}

# HOLD DELAY AT THE CAPTURE END
# Hold repair sets its delay cell next to the driver, so a weak delay cell can drive a long wire to
# several far registers: one drove 310 fF over 700 um to two bank write registers at 1.95 ns of slew
# and cost a link input 1.9 ns of setup (run r10). Each delay cell with a load farther than the
# reach gets a copy of its own beside each of its loads, and the cell itself becomes a buffer that
# drives the wire.
proc hold_cells_to_loads {pattern reach buffer_cell} {
  set cells [get_cells -quiet -filter "ref_name =~ $pattern"]
  set moved 0
  set added 0
  foreach cell $cells {
    set name [get_full_name $cell]
    set output [get_pins $name/X]
    set loads [loads_of $output]
    set here [pin_location [get_pins $name/A]]
    set far 0
    foreach load $loads {
      set there [pin_location $load]
      if {![llength $there]} {
        set far -1
        break
      }
      if {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1]) > $reach} {
        set far 1
      }
    }
    if {$far != 1} {
      continue
    }
    set master [get_property $cell ref_name]
    foreach load $loads {
      set copy [hold_cell_name hold_load $added]
      insert_buffer -load_pins [list $load] -buffer_cell $master -buffer_name $copy -net_name ${copy}_net \
        -location [pin_location $load]
      incr added
    }
    replace_cell $name $buffer_cell
    incr moved
  }
  puts "hold cells moved to their loads: $moved, with $added copies"
}

# BANK INPUT DRIVERS
# A driver across the strip reached 0.622 ns of slew on a data pin of a top bank against the bank's
# limit of 0.595 ns (run r11). Every bank input whose driver stands farther than the reach gets a
# buffer beside its pin. Clock pins and tied pins are left as they are.
proc buffer_bank_inputs {reach buffer_cell} {
  set added 0
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $::env(SRAM)"] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port] || [sta::is_clock $pin]
        || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set here [pin_location $pin]
    set there [pin_location $driver]
    set distance [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
    if {$distance <= $reach} {
      continue
    }
    set name bank_input_$added
    insert_buffer -load_pins [list $pin] -buffer_cell $buffer_cell -buffer_name $name -net_name ${name}_net -location $here
    incr added
  }
  puts "bank inputs buffered: $added"
}
