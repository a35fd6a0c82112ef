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
