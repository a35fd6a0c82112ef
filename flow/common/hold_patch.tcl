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
  set chosen {}
  foreach pin $violating {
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
  puts "hold patch candidates under [format %.3f $target] ns: [expr {[llength $chosen] / 2}]"
  return $chosen
}

# Inserts the chosen cells and returns their names
proc insert_hold_patches {prefix chosen {first 0}} {
  set cells {}
  foreach {pin cell} $chosen {
    set name ${prefix}_[expr {$first + [llength $cells]}]
    insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name $name -net_name ${name}_net
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lappend cells [get_full_name [get_cells -of_objects $driver]]
  }
  return $cells
}
