source flow/common/load.tcl
set ::annotate_budgets 1
source flow/common/report.tcl
source flow/common/report_clock.tcl
source flow/common/top_clock.tcl
set stage $::env(STAGE_DIR)
load_stage $stage/5_1_trunk.odb
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets that drive only buffers, the trunk among them, are estimated as Metal5, the trunk's
# layer. With the platform's mean clock wire the trunk read 0.7 ns slower than on its global
# route, and the balance below was off by that much.
set_wire_rc -clock -layer [lindex $::env(TRUNK_LAYERS) 0]

# LEGALIZATION
# The trunk buffers are locked where the trunk script put them, and the cells there make way
detailed_placement
check_placement -verbose

# LEAF TREES
# The taps and every clock gate's output get a tree of their own, and the fabric clock an ordinary
# one from its port. The kit's fanout limit of 8 holds on clock nets too, so no cluster and no
# buffer of a tree drives more than eight sinks.
set tap_nets {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match trunk_tap_* [$inst getName]]} {
    lappend tap_nets [[[$inst findITerm X] getNet] getName]
  } elseif {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    lappend gated_nets [[[$inst findITerm $::env(CLOCK_GATE_OUTPUT)] getNet] getName]
  }
}
set fabric_net [[[$block findBTerm $::env(FABRIC_CLOCK_PORT)] getNet] getName]
set tree_roots [join [concat $tap_nets $gated_nets $fabric_net]]
puts "tree roots: [llength $tap_nets] taps, [llength $gated_nets] clock gates and the fabric clock"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_roots -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# CLOCK OUTLIERS
# Before the fanout split below, which also takes a parent that a copy brings over the limit.
# A leaf cluster can take a register far from the rest: one leaf net of a gated branch reached a
# register 1.3 mm from its buffer, with 330 fF of wire and 232 ps of slew at its clock pin at the
# typical corner against sign-off's 150 (run r08). Each register more than three times
# CTS_CLUSTER_DIAMETER from its leaf buffer gets a copy of that buffer beside it, fed from the same
# parent net, so that it keeps the same number of stages. A cluster spans at most that diameter, so
# such a register was taken across the bank block or a gated branch's spread; at the diameter
# itself 130 registers counted, most of them ordinary cluster members, and at three times 29 groups.
set dbu [$block getDbUnitsPerMicron]
set outliers 0
foreach cell [get_cells clkbuf_*] {
  set inst [sta::sta_to_db_inst $cell]
  set output [$inst findITerm X]
  set net [$output getNet]
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match clkbuf_* [[$iterm getInst] getName]] || [[$iterm getInst] isDoNotTouch]} { set leaf 0; break }
    lappend sinks $iterm
  }
  if {!$leaf || [llength $sinks] < 2} continue
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set limit [expr {3 * $::env(CTS_CLUSTER_DIAMETER) * $dbu}]
  set far {}
  foreach iterm $sinks {
    set load [[$iterm getInst] getBBox]
    set x [expr {([$load xMin] + [$load xMax]) / 2}]
    set y [expr {([$load yMin] + [$load yMax]) / 2}]
    if {abs($x - $dx) + abs($y - $dy) > $limit} {
      lappend far [list $x $y $iterm]
    }
  }
  if {![llength $far]} continue
  set parent [[$inst findITerm A] getNet]
  # Far registers within CTS_CLUSTER_DIAMETER of each other share one copy. Where every register
  # is far, the buffer itself moves beside the first group: a leaf buffer midway between two bank
  # channels 1.3 mm apart drove both at 176 ps of slew at the typical corner (run r13).
  set move [expr {[llength $far] == [llength $sinks]}]
  set far [lsort -integer -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] x0 y0
    set group {}
    set rest {}
    foreach load $far {
      lassign $load x y
      if {abs($x - $x0) + abs($y - $y0) <= $limit && [llength $group] < $::env(CTS_CLUSTER_SIZE)} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    if {$move} {
      set move 0
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      puts "[get_full_name $cell]: moved beside [llength $group] of its registers"
      continue
    }
    set name clkbuf_outlier_$outliers
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block clknet_outlier_$outliers]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $copy_net
    set xs {}
    set ys {}
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $copy_net
      lappend xs $x
      lappend ys $y
    }
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
    puts "[get_full_name $cell]: [llength $group] far registers behind $name"
    incr outliers
  }
}
puts "clock outliers: $outliers copies"

# FANOUT
# The tree builder can give a tree's root more branches than the cluster size: two roots drove 16
# buffers against the kit's fanout limit of 8 (run r08). Such a net's loads are split by position
# into groups of at most CTS_CLUSTER_SIZE, each behind a buffer of its own at its centre, so every
# load keeps the same number of stages.
set split 0
foreach cell [get_cells clkbuf_*] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set count [llength $loads]
  if {$count <= $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  set placed {}
  foreach pin $loads {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
  }
  set xs [lmap load $placed {lindex $load 0}]
  set ys [lmap load $placed {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set placed [lsort -integer -index $axis $placed]
  set groups [expr {($count + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE)}]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [lmap load $group {lindex $load 2}] \
      -location [list $x $y] -buffer_name clkbuf_split -net_name clknet_split
    incr split
  }
  puts "[get_full_name $cell]: $count loads in $groups groups"
}
puts "fanout split buffers: $split"

# TREE BUFFERS OUT OF THE BANK BLOCK
# The tree builder sets a buffer at the middle of its sinks, which for sinks above and below the
# bank block falls in the register channel, and its nets then ran round the banks (5.6 ns to one
# leaf at the fast corner). A tree buffer in a bank or channel whose loads all lie outside moves to
# their centre, or when that is inside too, just past the block's nearest side or bottom edge. The
# pass repeats, so that the tree's upper levels follow their moved loads.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    lappend bank_boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend bank_boxes [$blockage getBBox]
  }
}
set block_left [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]]
set block_right [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMax}]]
set block_bottom [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc in_bank_block {x y} {
  foreach box $::bank_boxes {
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set moved 0
for {set pass 0} {$pass < 8} {incr pass} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {![in_bank_block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set load [[$iterm getInst] getBBox]
        lappend xs [expr {([$load xMin] + [$load xMax]) / 2}]
        lappend ys [expr {([$load yMin] + [$load yMax]) / 2}]
      }
    }
    if {![llength $xs] || [llength [lsearch -all -inline [lmap x $xs y $ys {in_bank_block $x $y}] 1]]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[in_bank_block $x $y]} {
      set sides [list [expr {$x - $block_left}] left [expr {$block_right - $x}] right [expr {$y - $block_bottom}] bottom]
      switch [lindex [lsort -real -stride 2 -index 0 $sides] 1] {
        left { set x [expr {$block_left - 2 * $row_height}] }
        right { set x [expr {$block_right + 2 * $row_height}] }
        bottom { set y [expr {$block_bottom - 2 * $row_height}] }
      }
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr changed
  }
  incr moved $changed
  if {!$changed} {
    break
  }
}
puts "tree buffers moved out of the bank block: $moved"
detailed_placement
estimate_parasitics -placement
report_top_clock_tree $stage/reports/5_cts_tree_unbalanced.txt

# BALANCE GROUPS
# The tree builder balances neither one tap against another nor a gated branch against the
# registers beside its gate. Each group of core sinks is therefore delayed as a whole at one pin:
# a register or bank tap at its buffer's input, a clock gate at its clock pin, and a station at
# the input of the buffer that drives its clock pin.
set pad_of_net {}
proc balance_pin {pin} {
  global pad_of_net
  set net [get_full_name [get_nets -of_objects $pin]]
  set visited {}
  while {![dict exists $pad_of_net $net]} {
    lappend visited $net
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    if {[get_property $cell ref_name] eq $::env(CLOCK_GATE_CELL)} {
      set pad [get_full_name [get_pins -of_objects $cell -filter "name == $::env(CLOCK_GATE_CLOCK)"]]
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match trunk_tap_* [get_full_name $cell]] || [string match trunk_station* [get_full_name $cell]]} {
      set pad [get_full_name $input]
      break
    }
    set net [get_full_name [get_nets -of_objects $input]]
  }
  if {[dict exists $pad_of_net $net]} {
    set pad [dict get $pad_of_net $net]
  }
  foreach net $visited {
    dict set pad_of_net $net $pad
  }
  return $pad
}

set group_of_pin {}
set bank_groups {}
set station_groups {}
dict for {pin corners} [dict get [::clock_arrival::latencies {}] $::env(CLOCK_PORT)] {
  set pad [balance_pin $pin]
  dict set group_of_pin [get_full_name $pin] $pad
  switch [[[$pin instance] cell] name] \
    $::env(SRAM) { dict set bank_groups $pad 1 } \
    $::env(STATION) { dict set station_groups $pad 1 }
}
puts "[dict size $group_of_pin] core sinks in [llength [lsort -unique [dict values $group_of_pin]]] groups"

# Mean slow-corner arrival of each group, a station's registers' mean latency included
proc group_means {} {
  global group_of_pin station_groups
  set station_latency [station_mean_latency slow]
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] $::env(CLOCK_PORT)] {
    set time [dict get $corners slow]
    set pad [dict get $group_of_pin [get_full_name $pin]]
    if {[dict exists $station_groups $pad]} {
      set time [expr {$time + $station_latency}]
    }
    dict lappend sums $pad $time
  }
  return [dict map {pad times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# BALANCE
# Every group is brought to the latest group's mean, and the banks to BANK_CLOCK_LEAD ahead of it,
# with one pad buffer per group and round. A pad adds about twice CLOCK_BALANCE_TOLERANCE, so a
# group stops once it is within that of its goal. The goal stays fixed, since a pad that overshoots
# would otherwise raise it for every other group.
set lead [expr {$::env(BANK_CLOCK_LEAD) * 1e-9}]
set tolerance [expr {$::env(CLOCK_BALANCE_TOLERANCE) * 1e-9}]
set dbu [$block getDbUnitsPerMicron]
set before [group_means]
set target 0.0
dict for {pad mean} $before {
  set target [expr {max($target, [dict exists $bank_groups $pad] ? $mean + $lead : $mean)}]
}
set pads {}
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set padded 0
  dict for {pad mean} [group_means] {
    set goal [expr {[dict exists $bank_groups $pad] ? $target - $lead : $target}]
    if {$goal - $mean <= $tolerance} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pad]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins [get_pins $pad] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_pad -net_name clock_pad_net
    dict incr pads $pad
    incr padded
  }
  puts [format "balance round %d: target %.3f ns, %d groups padded" $round [expr {1e9 * $target}] $padded]
  if {!$padded} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
if {$padded} {
  error "the clock groups are not balanced after $::env(CLOCK_BALANCE_ROUNDS) rounds"
}

# BALANCE REPORT
set sinks_of {}
dict for {pin pad} $group_of_pin {
  dict incr sinks_of $pad
}
set report [open $stage/reports/5_cts_balance.txt w]
puts $report [format "target %.3f ns at the slow corner, station registers' mean latency %.3f ns" \
  [expr {1e9 * $target}] [expr {1e9 * [station_mean_latency slow]}]]
puts $report [format "%-48s %6s %8s %5s %8s" group sinks before pads after]
dict for {pad mean} [group_means] {
  puts $report [format "%-48s %6d %8.3f %5d %8.3f" $pad [dict get $sinks_of $pad] [expr {1e9 * [dict get $before $pad]}] \
    [expr {[dict exists $pads $pad] ? [dict get $pads $pad] : 0}] [expr {1e9 * $mean}]]
}
puts $report "[tcl::mathop::+ 0 {*}[dict values $pads]] pad buffers of $::env(CLOCK_PAD_CELL)"
close $report
puts [read [open $stage/reports/5_cts_balance.txt]]

# TRUNK RULE
# The trunk routes at double width and double spacing on the trunk's layers and at the kit's own
# figures on the others. A tap's net leads into its leaf tree and keeps the default rule. Later
# repairs leave the trunk and the pads alone.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set factor [expr {[$layer getName] in $::env(TRUNK_LAYERS) ? 2.0 : 1.0}]
  lappend widths [$layer getName] [expr {$factor * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  lappend spacings [$layer getName] [expr {$factor * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name trunk -width $widths -spacing $spacings
set trunk_nets {}
foreach cell [get_cells trunk_*] {
  if {[string match trunk_tap_* [get_full_name $cell]]} {
    continue
  }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  assign_ndr -ndr trunk -net [get_full_name $net]
  lappend trunk_nets $net
}
set_dont_touch [get_cells {trunk_* clock_pad*}]
set_dont_touch $trunk_nets
puts "trunk rule: width $widths, spacing $spacings on [llength $trunk_nets] nets"
estimate_parasitics -placement
report_top_clock_tree $stage/reports/5_cts_tree_before_repair.txt

# BUDGETS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which the SDC finds once the tree
# stands
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_timing_summary slow $stage/reports/5_cts_timing_slow.txt
report_timing_summary fast $stage/reports/5_cts_timing_fast.txt
report_hold_summary $stage/reports/5_cts_hold.txt
report_top_clock_tree $stage/reports/5_cts_tree.txt
report_added_cells clkbuf $stage/reports/5_cts_clock_buffers.txt
report_added_cells trunk $stage/reports/5_cts_trunk_buffers.txt
report_added_cells clock_pad $stage/reports/5_cts_pad_buffers.txt
report_hold_cells $stage/reports/5_cts_hold_buffers.txt
report_design_area

write_db $stage/5_cts.odb
