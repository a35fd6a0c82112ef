# Hold repair stops short where the violating pin's driver also feeds paths near their setup limit
# (RSZ-0064, -0.14 ns on configuration inputs). Each data pin under the target slack at the fast
# corner gets a cell of its own, one a round: the first of HOLD_PATCH_CELLS whose setup figure its
# own setup slack exceeds at the slow corner. The refresh script updates parasitics before a round.
proc patch_hold {prefix rounds target refresh} {
  set cells {}
  for {set round 0} {$round < $rounds} {incr round} {
    uplevel #0 $refresh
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
    if {![llength $chosen]} {
      break
    }
    foreach {pin cell} $chosen {
      set name ${prefix}_[llength $cells]
      insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name $name -net_name ${name}_net
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      lappend cells [get_full_name [get_cells -of_objects $driver]]
    }
  }
  puts "$prefix: [llength $cells] cells"
  return $cells
}

# A hold cell is a weak delay cell, and one that drives a long wire is slow and slews badly: a
# delay cell of the last hold repair at a link input's driver drove 197 fF to its register in a
# bank channel, with 1.25 ns of slew and 1.52 ns of delay, and that path missed setup by 0.26 ns
# (station, first trial of the hold patch after the last route). Each hold cell with a single
# load moves beside that load, so that the long wire is driven by the stronger cell ahead of it.
# Chains of hold cells gather at their last load. The cells are legalized afterwards.
# Hold cells are those whose names match one of the regular expressions given (the repair's hold
# cells and the patch cells), with an input A and an output X: at the top, registers named hold_*
# match a plain pattern.
proc move_hold_cells_to_loads {expressions} {
  set block [ord::get_db_block]
  set moved 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![llength [lsearch -all -inline [lmap expression $expressions {regexp $expression $name}] 1]]} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$inst findITerm A] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getBTerms]]} {
        continue
      }
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        continue
      }
      set load [[lindex $loads 0] getInst]
      if {[[$load getMaster] isBlock]} {
        continue
      }
      lassign [$load getLocation] x y
      lassign [$inst getLocation] x0 y0
      if {abs($x - $x0) + abs($y - $y0) <= 2 * [[$load getMaster] getWidth]} {
        continue
      }
      $inst setLocation $x $y
      incr changed
    }
    incr moved $changed
    if {!$changed} {
      break
    }
  }
  puts "hold cells moved beside their loads: $moved"
  return $moved
}

# Takes a patch cell out again: its loads go back to its input net. remove_buffers kept these
# cells (RSZ-0026, 0 removed), so the netlist is edited directly.
proc take_out_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "take_out_buffer: no instance $name"
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
