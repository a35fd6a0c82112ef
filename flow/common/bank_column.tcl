# Repair and the tree builder set a new cell between its pins, which in the bank column can be
# over a bank, and the legalizer then drops it into the nearest channel. A channel is reached from
# its east end only, so a hold buffer that landed in a channel none of its pins reach came to
# drive 2 mm of wire round the banks. Such a cell moves just east of the column instead: one over
# a bank, unless it stands at the bank's pin edge, and one in a channel that holds none of the
# cells it connects to. A level without a bank column, such as the top, is left as it is.
proc clear_bank_column {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set banks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    $inst getBBox
  }]
  set keepouts {}
  set channels {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
      lappend channels $box
    } elseif {[llength [lsearch -all -inline -not [lmap bank $banks {overlaps $box $bank}] 0]]} {
      lappend keepouts $box
    }
  }
  if {![llength $keepouts]} {
    puts "no bank column"
    return
  }
  set column_edge [tcl::mathfunc::max {*}[lmap box $keepouts {$box xMax}]]

  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set stray 0
    foreach keepout $keepouts {
      if {[inside $x $y $keepout] && $y - [$keepout yMin] > 2 * $row_height} {
        set stray 1
      }
    }
    foreach channel $channels {
      if {[inside $x $y $channel] && ![reaches $inst $channel]} {
        set stray 1
      }
    }
    if {$stray} {
      $inst setLocation [expr {$column_edge + $row_height}] [$box yMin]
      incr moved
    }
  }
  puts "cells moved out of the bank column: $moved"
}

proc overlaps {box other} {
  expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}

proc inside {x y box} {
  expr {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]}
}

# Whether any other cell or bank on the cell's signal nets stands in the channel or at its pin edge
proc reaches {inst channel} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      set box [$peer getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[[$peer getMaster] isBlock] ? [$box yMin] : ([$box yMin] + [$box yMax]) / 2}]
      if {[inside $x $y $channel]} {
        return 1
      }
    }
  }
  return 0
}

# CLOCK ZONES
# The tree builder and the placement estimate draw straight wires across the banks, but a clock
# net that joins two channels is routed round the banks' east end. In the trial of run r32 one tree
# buffer in bank 2's channel drove the clock pins of banks 1 and 3: 384 um of span, 1,903 um
# routed, 0.405 pF against an estimate of 0.082 pF, 0.62 ns of slew at bank 3's clock pin, and the
# bank's hold time grew from 0.68 to 1.34 ns. Each channel with a bank on both sides is therefore a
# zone of its own, and the rest of the core west of the channels' east ends is one more. The core
# east of them joins every zone. A clock net keeps its driver and loads within one zone and the
# east: a buffer that drives loads in more zones keeps those of its own zone, or of its largest when
# it stands in the east, and each other zone's loads take a copy of the buffer with the same input.
# The copy stands just east of the column, at the middle of the channel or at the mean height of
# its loads in the open zone below the banks, so that its input net, wherever it comes from, and its
# own net, which runs straight into its zone, need no detour. Another driver, such as a clock gate
# or the port, gets a buffer of CLOCK_ZONE_BUFFER there instead. Returns the number of cells added
# or moved.
proc clock_zones {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    $inst getBBox
  }]
  set keepouts {}
  set channels {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
      lappend channels $box
    } elseif {[llength [lsearch -all -inline -not [lmap bank $banks {overlaps $box $bank}] 0]]} {
      lappend keepouts $box
    }
  }
  if {![llength $keepouts]} {
    puts "clock zones: no bank column"
    return 0
  }
  set column_edge [tcl::mathfunc::max {*}[lmap box $keepouts {$box xMax}]]
  set open_top [expr {[tcl::mathfunc::min {*}[lmap box $keepouts {$box yMin}]] - 2 * $dbu}]
  set east_edge [expr {[tcl::mathfunc::min {*}[lmap box $channels {$box xMax}]] - 20 * $dbu}]
  # A channel is closed when a bank's keepout lies along its south edge as well as its north edge
  set closed {}
  foreach channel $channels {
    foreach keepout $keepouts {
      if {abs([$keepout yMax] - [$channel yMin]) <= $dbu} {
        lappend closed $channel
        break
      }
    }
  }
  set zone_of {{x y} {
    upvar closed closed east_edge east_edge dbu dbu
    if {$x >= $east_edge} {
      return east
    }
    foreach channel $closed {
      # A bank's clock pin lies on its south edge, the north edge of the channel below it
      if {[$channel xMin] <= $x && [$channel yMin] <= $y && $y <= [$channel yMax] + $dbu} {
        return [lsearch $closed $channel]
      }
    }
    return open
  }}
  set buffer_master [[ord::get_db] findMaster $::env(CLOCK_ZONE_BUFFER)]
  if {![info exists ::clock_zone_count]} {
    set ::clock_zone_count 0
  }
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set groups {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set zone [apply $zone_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_zone $zone
      } elseif {[$iterm isInputSignal] && $zone ne "east"} {
        # The tree builder's dummy loads, buffers whose output is open, go before the tree is timed
        set output [[$iterm getInst] findITerm X]
        if {$output eq "NULL" || [$output getNet] ne "NULL"} {
          dict lappend groups $zone $iterm
        }
      }
    }
    if {$driver eq ""} {
      set driver_zone open
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set driver_zone [apply $zone_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set zones [dict keys $groups]
    if {$driver_zone ne "east" && $driver_zone ni $zones} {
      lappend zones $driver_zone
    }
    if {[llength $zones] < 2} {
      continue
    }
    set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    set clone [expr {$driver_inst ne "" && [string match $::env(BUFFER_PATTERN) [[$driver_inst getMaster] getName]]}]
    # A buffer with no load in its own zone moves east of the column instead, since a copy beside
    # it would load its input net as far, and that net may hang on a clock gate of weak drive
    if {$clone && $driver_zone ne "east" && ![dict exists $groups $driver_zone]} {
      lassign [$driver_inst getLocation] x y
      $driver_inst setLocation [expr {$column_edge + $dbu}] [expr {$driver_zone eq "open" ? min($y, $open_top) : $y}]
      puts "clock zones: [$driver_inst getName] moved east of the column, with loads in zones [dict keys $groups]"
      incr added
      set driver_zone east
      if {[dict size $groups] < 2} {
        continue
      }
    }
    # The driver keeps its own zone's loads, or the largest group when it stands in the east
    if {$driver_zone eq "east"} {
      set keep [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {zone loads} $groups {llength $loads}]] 0]
    } else {
      set keep $driver_zone
    }
    dict for {zone loads} $groups {
      if {$zone eq $keep} {
        continue
      }
      set x [expr {$column_edge + $dbu}]
      if {$zone eq "open"} {
        set ys [lmap iterm $loads {expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}}]
        set y [expr {min(round([tcl::mathop::+ {*}$ys] / double([llength $ys])), $open_top)}]
      } else {
        set channel [lindex $closed $zone]
        set y [expr {([$channel yMin] + [$channel yMax]) / 2}]
      }
      incr added
      while {[$block findInst clock_zone_[incr ::clock_zone_count]] ne "NULL"} {}
      set name clock_zone_$::clock_zone_count
      if {$clone} {
        set inst [odb::dbInst_create $block [$driver_inst getMaster] $name]
        set input [$driver_inst findITerm A]
        [$inst findITerm A] connect [$input getNet]
        set kind "copy of [$driver_inst getName]"
      } else {
        set inst [odb::dbInst_create $block $buffer_master $name]
        [$inst findITerm A] connect $net
        set kind "buffer on [$net getName]"
      }
      set output [odb::dbNet_create $block ${name}_clock]
      $output setSigType CLOCK
      [$inst findITerm X] connect $output
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts "clock zones: $name, $kind, drives [llength $loads] loads in zone $zone"
    }
  }
  puts "clock zones: $added cells added"
  return $added
}
