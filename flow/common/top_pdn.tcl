source flow/common/load.tcl
set stage $::env(STAGE_DIR)
load_stage $stage/2_5_channels.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH AND OFFSET
# The TopMetal1 strap pairs are centred on every channel between stations, since the rails of the
# north margin over the stations reach the grid only there. The pitch is the nearest to
# GRID_STRAP_PITCH that divides the channel pitch of the placed stations: with 72 um and stations
# 1,459 um apart, the far channels held no pair and the north margin over station 3 dropped 18% of
# VSS (run r13).
set stations {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(STATION)} {
    lappend stations [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set stations [lsort -integer -index 0 $stations]
set centres {}
foreach left [lrange $stations 0 end-1] right [lrange $stations 1 end] {
  lappend centres [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}
set channel_pitch [expr {double([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set pitch_dbu [expr {$channel_pitch / round($channel_pitch / ($::env(GRID_STRAP_PITCH) * $dbu))}]
set strap_pitch [expr {round($pitch_dbu / $grid) * $grid / double($dbu)}]
set pair_width [expr {2 * $::env(GRID_STRAP_WIDTH) + $::env(GRID_STRAP_SPACING)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set channel_centre [expr {double([lindex $centres 0]) / $dbu}]
set strap_offset [expr {fmod($channel_centre - $pair_width / 2 - $core_left, $strap_pitch)}]
set strap_offset [expr {round($strap_offset * $dbu / $grid) * $grid / double($dbu)}]
foreach centre $centres {
  set off [expr {fmod(double($centre) / $dbu - $pair_width / 2 - $core_left - $strap_offset, $strap_pitch)}]
  set off [expr {min($off, $strap_pitch - $off)}]
  if {$off > 1.0} {
    error "the strap pairs miss the channel at x [format %.2f [expr {double($centre) / $dbu}]] um by $off um"
  }
}
puts "strap pitch [format %.3f $strap_pitch] um, offset [format %.3f $strap_offset] um"

# NORTH MARGIN
# TopMetal1 is closed over each station's north margin. Strap stubs there would meet no TopMetal2
# bar, and the rails there reach the grid through the straps in the channels.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set die_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(STATION)} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMax] [$box xMax] $die_top
  }
}

# TOP GRID
# TopMetal1 straps stop at the stations, whose own straps stand in for them. The TopMetal2 bars
# cross the whole die and land on both; at 10 um wide they keep more than 5 um apart.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $::env(GRID_STRAP_WIDTH) -spacing $::env(GRID_STRAP_SPACING) \
  -pitch $strap_pitch -offset [format %.3f $strap_offset] -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(GRID_BAR_WIDTH) -spacing $::env(GRID_BAR_SPACING) \
  -pitch $::env(GRID_BAR_PITCH) -offset $::env(GRID_BAR_OFFSET) -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# STATION GRID
# A station's supply pins are its TopMetal1 straps, reached from the TopMetal2 bars above
define_pdn_grid -name stations -macro -cells $::env(STATION) -voltage_domains CORE
add_pdn_connect -grid stations -layers {TopMetal1 TopMetal2}

# BANK GRID
# Local Metal5 stripes cross the banks' upright Metal4 supply bars and join the TopMetal1 straps
define_pdn_grid -name banks -macro -cells $::env(SRAM) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $::env(BANK_STRIPE_WIDTH) -spacing $::env(BANK_STRIPE_SPACING) \
  -pitch $::env(BANK_STRIPE_PITCH) -offset $::env(BANK_STRIPE_OFFSET)
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# SUPPLY SHAPES
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      lappend shapes [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# TRUNK BAND
# The clock trunk runs east on Metal5 between the strip and the stations, so no supply shape may
# touch Metal5 there
set band_bottom [expr {round($::env(STRIP_HEIGHT) * $dbu)}]
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(STATION)} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set intrusions 0
foreach shape $shapes {
  lassign $shape layers x0 y0 x1 y1
  if {"Metal5" in $layers && $y0 < $band_top && $y1 > $band_bottom} {
    incr intrusions
  }
}
puts "trunk band y [expr {$band_bottom / $dbu}] to [expr {$band_top / $dbu}] um: $intrusions Metal5 supply shapes"
if {$intrusions} {
  error "supply shapes on Metal5 in the trunk band"
}

# TOPMETAL2 SPACING
# A TopMetal2 line wider than 5 um keeps 5 um to a neighbour that runs beside it for more than 50 um
set bars {}
foreach shape $shapes {
  lassign $shape layers x0 y0 x1 y1
  if {$layers eq "TopMetal2"} {
    lappend bars [lrange $shape 1 end]
  }
}
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
set close_pairs 0
for {set i 0} {$i < [llength $bars]} {incr i} {
  lassign [lindex $bars $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $bars]} {incr j} {
    lassign [lindex $bars $j] bx0 by0 bx1 by1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} continue
    set beside_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set beside_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {-$beside_x}]
    set gap_y [expr {-$beside_y}]
    if {($beside_x > $run && $gap_y > 0 && $gap_y < $wide) || ($beside_y > $run && $gap_x > 0 && $gap_x < $wide)} {
      incr close_pairs
    }
  }
}
puts "TopMetal2: [llength $bars] lines, $close_pairs wide pairs closer than 5 um"
if {$close_pairs} {
  error "wide TopMetal2 lines closer than 5 um over more than 50 um"
}

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage/3_pdn.odb
