source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/report_clock.tcl
source flow/common/bank_column.tcl
set stage $::env(STAGE_DIR)
load_stage $stage/4_place.odb
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)

# CHANNEL CLOCK GATES
# A bank channel is reached from its east end only. A tree that branched over the banks left
# buffers in the neighbouring channel once legalized, and its wires detoured round a bank when
# routed (0.37 ns on one leaf net at the fast corner). A clock gate with registers in several
# channels is therefore cloned, one copy per channel at that channel's east end, each driving
# the registers of its channel. The copies share the gate's clock and enable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates [lmap gate [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {sta::sta_to_db_inst $gate}]
foreach gate $gates {
  set output [[$gate findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]
  foreach box $channels {
    set loads {}
    foreach iterm [$output getITerms] {
      set cell [[$iterm getInst] getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {[$iterm isInputSignal] && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set name "[$gate getName]_channel[lsearch $channels $box]"
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block ${name}_clock]
    [$copy findITerm $::env(CLOCK_GATE_OUTPUT)] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {[$box xMax] - [$gate_master getWidth]}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $copy setPlacementStatus PLACED
    puts "$name drives [llength $loads] registers"
  }

  # A gate left without loads goes; one with loads elsewhere moves to the middle of their spread
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    foreach iterm [$gate getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $output
    odb::dbInst_destroy $gate
    continue
  }
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
}

detailed_placement

# CLOCK TREE
# The kit's Liberty allows a fanout of 8 on every net, clock nets included, so no cluster and
# no buffer of the tree drives more than eight sinks
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets
set_propagated_clock [all_clocks]

# CHANNEL TREES
# A bank channel is reached from its east end, and its clock wires come out longer on the global
# route than the tree builder's estimate. With sg13g2_buf_8 a channel register of bank 0 took its
# clock 0.47 ns after the registers' mean at the fast corner on the global route, and 45 link input
# paths then needed hold cells in a channel with no room left for them (run r30). The trees under
# the channel gate copies, which run about one cycle in six, and the buffer that drives each copy's
# clock take CHANNEL_CLOCK_BUFFER instead.
set channel_buffer [[ord::get_db] findMaster $::env(CHANNEL_CLOCK_BUFFER)]
set resized 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL) || ![string match *_channel* [$gate getName]]} {
    continue
  }
  set driver [[[$gate findITerm $::env(CLOCK_GATE_CLOCK)] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match $::env(BUFFER_PATTERN) [[[$driver getInst] getMaster] getName]] &&
      [[$driver getInst] getMaster] ne $channel_buffer} {
    [$driver getInst] swapMaster $channel_buffer
    incr resized
  }
  set nets [list [[$gate findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match $::env(BUFFER_PATTERN) [[$inst getMaster] getName]]} {
        continue
      }
      if {[$inst getMaster] ne $channel_buffer} {
        $inst swapMaster $channel_buffer
        incr resized
      }
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
puts "channel tree buffers set to $::env(CHANNEL_CLOCK_BUFFER): $resized"

# CLOCK ZONES
# No clock net joins two bank channels, or a channel and the core below the banks, since such a net
# is routed round the banks' east end and the estimate would not see it (flow/common/bank_column.tcl).
# The leads below then work from estimates that the routed clock follows.
clock_zones

# ELECTRICAL REPAIR
# The gate copies load their enable and test_mode nets from far apart. test_mode is a constant
# under case analysis, which repair passes over, so it is released here. Repair before the tree
# would buffer the gated clock nets, and the tree builder then leaves them as they are.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_electrical
clear_bank_column
detailed_placement
estimate_parasitics -placement

# BANK CLOCK LEAD
# The tree builder pads the bank clock pins with delay buffers up to the clock gates' insertion,
# which left the banks behind their registers. The buffer that drives each bank clock net takes
# its input further up that padding instead, so that the banks lead the registers' mean arrival
# at the slow corner by at most BANK_CLOCK_LEAD. That eases hold at the bank inputs and adds the
# same time to the read path. The bypassed buffers are removed.
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set mean [expr {[tcl::mathop::+ {*}[lmap corners [dict values $registers] {dict get $corners slow}]] / [dict size $registers]}]
set earliest [expr {$mean - $::env(BANK_CLOCK_LEAD) * 1e-9}]
set bank_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"] -filter "name == A_CLK"]
set drivers [lsort -unique [lmap pin $bank_pins {
  get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}]]
foreach driver $drivers {
  set bank_arrival [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "name == A_CLK"] {
    dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow
  }]]
  set input [get_pins -of_objects [get_cells -of_objects [get_pins $driver]] -filter "direction == input"]
  set input_arrival [dict get [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise] core_clk slow]
  set source ""
  while {1} {
    set upstream [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {$upstream eq "" || ![string match $::env(BUFFER_PATTERN) [get_property [get_cells -of_objects $upstream] ref_name]]} {
      break
    }
    set upstream_input [get_pins -of_objects [get_cells -of_objects $upstream] -filter "direction == input"]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$upstream_input vertices] 0] rise] core_clk slow]
    if {$bank_arrival - ($input_arrival - $arrival) < $earliest} {
      break
    }
    set source [get_nets -of_objects $upstream_input]
    set input $upstream_input
  }
  if {$source ne ""} {
    set iterm [sta::sta_to_db_pin [get_pins -of_objects [get_cells -of_objects [get_pins $driver]] -filter "direction == input"]]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $source]
    puts "bank clock driver $driver now fed from [get_full_name $source]"
  }
}
# CHANNEL GATE LEAD
# The tree builder pads each gate to the others' mean at its estimate, and a channel's registers,
# whose clock wires run the channel from its east end, came last: 0.22 ns after the registers' mean
# at this stage and 0.56 ns once routed, over the port-register skew of 0.5 ns (run r31). Each
# channel gate copy takes its clock further up that padding, while its registers' mean still lands
# no more than CHANNEL_CLOCK_LEAD before the registers' mean at the slow corner.
set earliest [expr {$mean - $::env(CHANNEL_CLOCK_LEAD) * 1e-9}]
set register_pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL) || ![string match *_channel* [$gate getName]]} {
    continue
  }
  set members {}
  set nets [list [[$gate findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match $::env(BUFFER_PATTERN) [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        dict set members [$inst getName] 1
      }
    }
  }
  set arrivals {}
  dict for {pin corners} $register_pins {
    if {[dict exists $members [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend arrivals [dict get $corners slow]
    }
  }
  if {![llength $arrivals]} continue
  set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set input ""
  set clock_iterm [$gate findITerm $::env(CLOCK_GATE_CLOCK)]
  foreach pin [get_pins -of_objects [get_nets [[$clock_iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $clock_iterm} {
      set input $pin
    }
  }
  if {$input eq ""} {
    error "no timing pin for [$gate getName]'s clock"
  }
  set input_arrival [dict get [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise] core_clk slow]
  set source ""
  set step $input
  while {1} {
    set upstream [get_pins -of_objects [get_nets -of_objects $step] -filter "direction == output"]
    if {$upstream eq "" || ![string match $::env(BUFFER_PATTERN) [get_property [get_cells -of_objects $upstream] ref_name]]} {
      break
    }
    set upstream_input [get_pins -of_objects [get_cells -of_objects $upstream] -filter "direction == input"]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$upstream_input vertices] 0] rise] core_clk slow]
    if {$group_mean - ($input_arrival - $arrival) < $earliest} {
      break
    }
    set source [get_nets -of_objects $upstream_input]
    set step $upstream_input
  }
  if {$source ne ""} {
    set iterm [$gate findITerm $::env(CLOCK_GATE_CLOCK)]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $source]
    puts "channel gate [$gate getName] now fed from [get_full_name $source]"
  }
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match $::env(BUFFER_PATTERN) [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
# The leads above may have joined a channel's clock to a net of another zone
if {[clock_zones]} {
  clear_bank_column
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_clock_tree $stage/reports/5_cts_tree_before_repair.txt

# BUDGETS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which the SDC finds once the tree
# stands
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# TIMING REPAIR
set instances_before [llength [[ord::get_db_block] getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
clear_bank_column
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_timing_summary slow $stage/reports/5_cts_timing_slow.txt
report_timing_summary fast $stage/reports/5_cts_timing_fast.txt
report_hold_summary $stage/reports/5_cts_hold.txt
report_clock_tree $stage/reports/5_cts_tree.txt
report_added_cells clkbuf $stage/reports/5_cts_clock_buffers.txt
report_hold_cells $stage/reports/5_cts_hold_buffers.txt
report_design_area

write_db $stage/5_cts.odb
