# One round of the closure ECO, on the database that the round is given (flow/scripts/eco_rounds.py
# runs the rounds). The round reads the extraction of that database, which a session of its own
# wrote (flow/common/eco_extract.tcl): the extraction rewrites each wire in its own order without
# the router's minimum-area patches, and a database written after it read 7,730 Min_Area markers on
# Metal2 at sign-off (run r17), so no session that writes a database extracts.
source flow/common/load.tcl
set ::annotate_budgets 1
source flow/common/report.tcl
source flow/common/report_clock.tcl
source flow/common/hold_patch.tcl
source flow/common/eco_nets.tcl
source flow/common/budget_ends.tcl
set stage $::env(STAGE_DIR)
set round $::env(ECO_ROUND)

# Pins over the transition limit in force, as report_check_types gives them: {pin limit slew}
proc eco_slew_violators {} {
  tee -variable found -quiet {report_check_types -max_slew -violators -digits 4}
  set pins {}
  foreach {- pin limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $found] {
    lappend pins [list $pin $limit $slew]
  }
  return $pins
}

# Count of the pins over the transition limit in force, and the ten worst, in the log
proc eco_slew_census {when} {
  set pins [lsort -real -decreasing -index 2 [eco_slew_violators]]
  puts [format "eco round %s: %s, %d pins over the transition limit" $::round $when [llength $pins]]
  foreach entry [lrange $pins 0 9] {
    puts [format "eco round %s:   %s %.3f ns" $::round [lindex $entry 0] [lindex $entry 2]]
  }
}

# The point of a placement row nearest to a location, off every block. A block's output pin lies on
# its edge, and the rows stop short of the block's channel: the buffer for u_station3/cfg_rdata[30]
# lay 36 um from the nearest row, and the legalization found no place for it (first ECO round of
# run r39).
proc eco_row_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {$x * $dbu}]
  set py [expr {$y * $dbu}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rx [expr {min(max($px, [$box xMin]), [$box xMax])}]
    set ry [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set inside 0
    foreach macro $macros {
      if {$rx >= [$macro xMin] && $rx <= [$macro xMax] && $ry >= [$macro yMin] && $ry <= [$macro yMax]} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    set distance [expr {hypot($rx - $px, $ry - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $rx $ry]
    }
  }
  if {$best eq ""} {
    error "eco: no placement row off the blocks"
  }
  return [list [expr {[lindex $best 1] / $dbu}] [expr {[lindex $best 2] / $dbu}]]
}

proc eco_slews_left {round limit} {
  set block [ord::get_db_block]
  set design_limit $::env(REPAIR_MAX_SLEW)
  set_max_transition $limit [current_design]
  set pins [eco_slew_violators]
  set_max_transition $design_limit [current_design]
  set done {}
  set added 0
  foreach entry $pins {
    lassign $entry name limit_read slew
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set port [sta::find_port $name]
      if {$port eq "NULL"} {
        error "eco round $round: no pin or port $name in the transition report"
      }
      set pin [sta::get_port_pin $port]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [sta::is_clock $pin]} {
      puts "eco round $round: $name [format %.3f $slew] ns left, on no net or on a clock net"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set driver [lmap port [get_ports -quiet -of_objects $net -filter "direction == input"] {sta::get_port_pin $port}]
    }
    if {[llength $driver] != 1} {
      puts "eco round $round: $name [format %.3f $slew] ns left, its net has [llength $driver] drivers"
      continue
    }
    set driver_name [get_full_name $driver]
    if {[dict exists $done $driver_name]} continue
    dict set done $driver_name 1
    set inst NULL
    if {![$driver is_top_level_port]} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    }
    if {$inst ne "NULL" && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]
        && [regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> kind size]} {
      set swapped 0
      foreach stronger {2 4 8 16} {
        set master [[ord::get_db] findMaster $kind$stronger]
        if {$stronger > $size && $master ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $kind$stronger] < 0} {
          $inst swapMaster $master
          puts "eco round $round: [$inst getName] $kind$size -> $kind$stronger for [format %.3f $slew] ns at $name"
          set swapped 1
          break
        }
      }
      if {$swapped} continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      puts "eco round $round: $name [format %.3f $slew] ns left, its net has no cell loads to buffer"
      continue
    }
    set buffer_name eco_slew_${round}_$added
    set location [pin_location $driver]
    if {![llength $location]} {
      set location [pin_location [lindex $loads 0]]
    }
    set location [eco_row_point {*}$location]
    insert_buffer -load_pins $loads -buffer_cell $::env(ECO_SLEWS_LEFT) -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location $location
    incr added
    puts "eco round $round: $buffer_name ($::env(ECO_SLEWS_LEFT)) after $driver_name for [format %.3f $slew] ns at $name"
  }
  puts "eco round $round: slews left over [format %.3f $limit] ns: [llength $pins] pins, [dict size $done] drivers, $added buffers"
}
load_stage $::env(ECO_IN)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $::env(CLOCK_LAYERS) 0]-[lindex $::env(CLOCK_LAYERS) end]

# SHIFT HOLD PINS
# The shift session lists the pins under the target in that mode, and each gets its cell here,
# judged against functional setup
set file [open $stage/reports/6_4_eco_shift_pins.txt]
set shift_names [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] ""]
close $file

# EXTRACTED TIMING
read_corner_spefs $::env(ECO_SPEF)
refresh_budgets $::env(SDC_FUNC)
report_hold_summary $stage/reports/6_4_eco_hold_$round.txt

# JUDGEMENT ONLY
# After a last round that mended something, its routes are judged once more and what is left is
# written down: the last round of r14's station left a 352.7 fF load that no round had judged.
if {[info exists ::env(ECO_JUDGE)] && $::env(ECO_JUDGE)} {
  report_worst_slack -max
  if {$::env(REPAIR_MAX_SLEW) ne ""} {
    set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
  }
  eco_slew_census "judged"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/reports/6_4_eco_electrical_last.txt
  puts [read [open $stage/reports/6_4_eco_electrical_last.txt]]
  if {[budget_ends_apply]} {
    budget_early_pins func $::env(ECO_HOLD_TARGET) $stage/reports/6_4_eco_budget_last.txt
  }
  eco_state judged
  exit
}

# HOLD PINS
# At the top the early ends of the station output budgets come first (flow/common/budget_ends.tcl),
# so that the fast corner's candidates below see the early arcs as well
set budget_pins {}
if {[budget_ends_apply]} {
  set budget_pins [budget_early_pins func $::env(ECO_HOLD_TARGET) $stage/reports/6_4_eco_budget_$round.txt]
}
set chosen [hold_patch_candidates $::env(ECO_HOLD_TARGET)]
set known [lmap {pin cell} $chosen {get_full_name $pin}]
set budget_new {}
foreach pin $budget_pins {
  if {[get_full_name $pin] ni $known} {
    lappend budget_new $pin
  }
}
lappend chosen {*}[choose_patch_cells $budget_new]
set known [lmap {pin cell} $chosen {get_full_name $pin}]
set shift_pins {}
if {$round == 0} {
  foreach name $shift_names {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $name ni $known} {
      lappend shift_pins $pin
    }
  }
}
lappend chosen {*}[choose_patch_cells $shift_pins]
puts "eco round $round hold pins: [expr {[llength $chosen] / 2}], [llength $budget_new] of them from station budgets'\
  early ends only, [llength $shift_pins] from shift"

set fill [eco_fill_cells]
set before [eco_snapshot]
set masters [dict map {name record} [dict get $before insts] {lindex $record 0}]

# Antenna diodes stay off their nets while repair runs, since sign-off does not count them in the
# fanout limit of 8. Counted, they made 33 fanout misses at the top, whose sg13g2_buf_1 buffers
# drove up to 421 fF once routed and cost a setup path 0.3 ns (run r14). They are taken off before
# the incremental global route starts and put back after it ends, so that it takes their nets for
# unchanged and keeps their wires.
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(ANTENNA_CELL)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend diodes $iterm $net
      $iterm disconnect
    }
  }
}
global_route -start_incremental

# ELECTRICAL REPAIR
# On the extraction the margins are small: with the global route's, each round found nets over
# 80% of a limit on the new routes and routed the design again (run r13). The inputs held by
# case analysis are freed while repair runs, as at global route.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held $port $value
    unset_case_analysis $port
  }
}
# Repair builds each net's tree from its global route, and a net that antenna repair gave a diode
# after the last global route can have none that reaches its pins: RSZ-0074 stopped the top's
# round 1 (run r16). Such a round goes on without this repair; the loads left are mended below.
if {$::env(REPAIR_MAX_SLEW) ne ""} {
  set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
}
eco_slew_census "before electrical repair"
if {[catch {repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)} message]} {
  puts "eco round $round: electrical repair stopped: $message"
}
eco_slew_census "after electrical repair"
# SLEWS LEFT
# Repair judges each net on the extraction but builds its mend from its own estimate of the net's
# wire, and where that estimate stays under the limit it leaves the net as it is: r38's last round
# read no change to make while the sign-off extraction of the same routes gave 1.261 ns at one load.
# Each driver of a pin still over the repair's limit with its margin therefore takes the next
# stronger size of its kind; a driver without one (a bank, a station, a port, the strongest size or
# a cell under dont_touch) gets a buffer of the cell ECO_SLEWS_LEFT beside it that drives the net's
# loads. The next round's extraction judges the result. A level that leaves ECO_SLEWS_LEFT empty
# passes over this step.
if {[info exists ::env(ECO_SLEWS_LEFT)] && $::env(ECO_SLEWS_LEFT) ne "" && $::env(REPAIR_MAX_SLEW) ne ""} {
  eco_slews_left $round [expr {$::env(REPAIR_MAX_SLEW) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  eco_slew_census "after the slews left"
}
foreach {port value} $held {
  set_case_analysis $value $port
}

# LOADS LEFT
# A driver that repair leaves over its load limit gets the next stronger cell of its kind: an
# sg13g2_inv_1 that fed the enables of three clock gate copies in different bank channels drove
# 351.8 fF, and repair found it in every round without mending it (run r16)
tee -variable found -quiet {report_check_types -max_capacitance -violators}
foreach {- pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $found] {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL" || ![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> kind size]} continue
  foreach stronger {2 4 8 16} {
    set master [[ord::get_db] findMaster $kind$stronger]
    if {$stronger > $size && $master ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $kind$stronger] < 0} {
      $inst swapMaster $master
      puts "eco round $round: [$inst getName] $kind$size -> $kind$stronger for its load"
      break
    }
  }
}

# SETUP
# Each new detailed route moves untouched paths by up to 0.15 ns (trial run r15 at the top), so a
# setup miss on the extraction is mended here as well, judged by the next round's extraction. The
# resizer's setup repair legalizes the whole design, fill included, once it has resized a cell, and
# stopped the station's round on three bank-channel registers (run r30). Instead the cell with the
# longest delay on each path under the margin takes the next stronger size of its kind, and the
# legalization below seats it.
set setup_miss [expr {[worst_slack -max] < 0}]
set clock_cells {}
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set clock_cells [[$driver getInst] getName] 1
    }
  }
}
for {set pass 0} {$setup_miss && $pass < $::env(ECO_SETUP_PASSES) && [worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {incr pass} {
  set swapped {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
    set longest 0
    set choice ""
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        lassign $previous last_pin last_arrival
        set cell [get_cells -of_objects $pin]
        if {[get_full_name [get_cells -of_objects $last_pin]] eq [get_full_name $cell] && $arrival - $last_arrival > $longest} {
          set inst [sta::sta_to_db_inst $cell]
          if {![$inst isDoNotTouch] && ![dict exists $clock_cells [$inst getName]] && [regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> kind size]} {
            set longest [expr {$arrival - $last_arrival}]
            set choice [list $inst $kind $size]
          }
        }
      }
      set previous [list $pin $arrival]
    }
    if {$choice eq ""} continue
    lassign $choice inst kind size
    if {[lsearch -exact $swapped [$inst getName]] >= 0} continue
    foreach stronger {2 4 8 16} {
      set master [[ord::get_db] findMaster $kind$stronger]
      if {$stronger > $size && $master ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $kind$stronger] < 0} {
        $inst swapMaster $master
        puts "eco round $round: [$inst getName] $kind$size -> $kind$stronger for setup"
        lappend swapped [$inst getName]
        break
      }
    }
  }
  if {![llength $swapped]} break
}

# NOTHING TO MEND
# The round's database then stands as it was given, and the driver ends the rounds
set changed [expr {[llength $chosen] > 0 || [llength [$block getInsts]] != [dict size $masters]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    set changed 1
  }
}
if {!$changed} {
  puts "eco round $round: nothing to mend, the round's database stands"
  eco_state unchanged
  exit
}

# HOLD PATCHES
set patches [insert_hold_patches eco_hold_$round $chosen]
puts "eco_hold round $round: [llength $patches] cells"

# LEGALIZATION
# Only new and resized cells move, into sites that the fill around them leaves free
set moved [eco_moved_cells $before]
set lifted [eco_legalize $moved]
global_route -end_incremental
foreach {iterm net} $diodes {
  $iterm connect $net
}

# FILL
# The fill that the moved cells do not cover goes back, and decap and plain fill go into the gaps
# left, ahead of the route as in the first detailed route
set restored [eco_restore_fill $lifted $moved]
# The placer keeps its own picture of the rows from its last run, in which the fill put back is
# missing, and the filler then places cells over it. The check reads the rows afresh.
check_placement -verbose
place_decap_fill
check_placement -verbose
puts "eco round $round: [llength $lifted] fill cells taken out around [expr {[llength $moved] / 2}] cells, $restored put back"
eco_report_fill $fill $moved $::env(ECO_FILL_REPORT)

# ROUTES
# Only the changed nets are routed again, around every other wire as it stands
eco_write_edit [eco_changed_nets $before] $::env(ECO_OUT) $::env(ECO_DEF) $::env(ECO_NETS)
eco_state edited
