# CHANGED NETS OF AN ECO STEP
# An ECO step records the design before its edits and, after them, lists every net that must be
# routed again: a new net, a net whose pins changed, a net on a cell that is new, resized or moved,
# and a net that the incremental global route left without its wire. Only those nets are routed
# again (flow/scripts/eco_route.py); every other wire stays as it is.

# Each instance's master and place, and each signal net's pins, before the edits
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return [dict create insts $insts nets $nets]
}

proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc eco_changed_nets {before} {
  set block [ord::get_db_block]
  set insts [dict get $before insts]
  set nets [dict get $before nets]
  set changed {}
  set counts [dict create new 0 pins 0 cells 0 unrouted 0]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set reason ""
    if {![dict exists $nets $name]} {
      set reason new
    } elseif {[dict get $nets $name] ne [eco_net_pins $net]} {
      set reason pins
    } else {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $insts [$inst getName]] || [dict get $insts [$inst getName]] ne $now} {
          set reason cells
          break
        }
      }
    }
    if {$reason eq "" && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      set reason unrouted
    }
    if {$reason ne ""} {
      lappend changed $net
      dict incr counts $reason
    }
  }
  puts "eco: [llength $changed] nets to route again ([join [lmap {key value} $counts {string cat $value " " $key}] {, }])"
  return $changed
}

# Clears the changed nets' wires and writes the edited database, its DEF for the route's scratch
# session, and the list of nets to route. A wire that kept a branch to a pin that left its net would
# short to it, so each changed net is routed from nothing.
proc eco_write_edit {changed odb def nets_file} {
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    if {[$net getNonDefaultRule] ne "NULL"} {
      error "eco: [$net getName] has the non-default rule [[$net getNonDefaultRule] getName], which the ECO's route does not copy"
    }
  }
  write_db $odb
  write_def $def
  set file [open $nets_file w]
  foreach net $changed {
    puts $file [$net getName]
  }
  close $file
}

# FILL
# The fill cells as master and place, to count how many a step changed: the filler fills each gap
# from its left end, so a gap that the step left as it was gets the cells that it had
proc eco_fill_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend cells [list [$master getName] {*}[$inst getLocation]]
    }
  }
  return $cells
}

proc eco_report_fill {before} {
  set after [eco_fill_cells]
  set count [dict create]
  foreach cell $before {
    dict incr count $cell 1
  }
  foreach cell $after {
    dict incr count $cell -1
  }
  set gone 0
  set new 0
  dict for {cell balance} $count {
    if {$balance > 0} {
      incr gone $balance
    } elseif {$balance < 0} {
      incr new [expr {-$balance}]
    }
  }
  puts "eco: fill [llength $before] cells before, [llength $after] after, $gone gone and $new new"
}

# Writes the step's state for the driver (flow/scripts/eco_rounds.py)
proc eco_state {state} {
  set file [open $::env(ECO_STATE) w]
  puts $file $state
  close $file
  puts "eco state: $state"
}
