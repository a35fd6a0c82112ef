set started [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clock $::env(FLAT_CLOCK)
set top $::env(FLAT_TOP)
set station $::env(FLAT_STATION)
set report_base $::env(FLAT_REPORT)
file delete $report_base.txt $report_base.summary $report_base.paths
sta::set_thread_count 4
set failures {}

# Messages of a step, held back from the log
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  if {$status} {
    error "$result\n$messages"
  }
  return $messages
}

proc warnings {messages} {
  return [regexp -all -inline -line {^Warning.*$} $messages]
}

proc nanoseconds {seconds} {
  return [expr {$seconds * 1e9}]
}

# INPUTS
foreach name {FLAT_TOP_NETLIST FLAT_STATION_NETLIST FLAT_SDC FLAT_BUDGETS} {
  if {![file exists $::env($name)]} {
    error "no file $::env($name)"
  }
}
set top_netlist $::env(FLAT_TOP_NETLIST)
set station_netlist $::env(FLAT_STATION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set station_spef $::env(FLAT_STATION_SPEF)
set sdc $::env(FLAT_SDC)
set budget_file $::env(FLAT_BUDGETS)

# BUDGETS
set budgets {}
foreach line [split [exec $::env(PYTHON) flow/checks/flat_budgets.py $budget_file $mode] \n] {
  lappend budgets [list [lindex $line 0] [lindex $line 1] [lindex $line 2] [lrange $line 3 end]]
}

# LIBERTY
# The kit's cells and banks only: the station is linked from its own netlist under each instance
foreach lib $::env(FLAT_LIBS) {
  if {![file exists $lib]} {
    error "no file $lib"
  }
  read_liberty $lib
}

# NETLISTS
set messages [captured {
  read_verilog $station_netlist
  read_verilog $top_netlist
  link_design $top
}]
foreach line [warnings $messages] {
  lappend failures "netlist: $line"
}
set stations [lsort [lmap cell [get_cells -filter "ref_name == $station" *] {get_full_name $cell}]]
if {![llength $stations]} {
  error "$top holds no instance of $station"
}
foreach instance $stations {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    error "$instance is linked as a black box, not from $station_netlist"
  }
}

# PARASITICS
# Each file is read with its capacitance scaled for the corner, as sign-off scales its extraction
proc corner_spef {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  set scale [dict get $::env(CORNER_CAPACITANCE) $::env(FLAT_CORNER)]
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
    error "$spef gives no capacitance unit of 1 PF"
  }
  set path $::env(FLAT_REPORT)_[file rootname [file tail $spef]].spef
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  return $path
}

# The top's file goes first, because OpenSTA starts a new network for every net it reads at the
# top and would drop a station's part read before it. Read after it, each station's part joins
# the top's net at the boundary pin.
set spef_messages ""
if {[file exists $top_spef]} {
  append spef_messages [captured {read_spef [corner_spef $top_spef]}]
  set top_spef_note $top_spef
} else {
  lappend failures "no top parasitics $top_spef"
  set top_spef_note "$top_spef (missing)"
}
if {[file exists $station_spef]} {
  set scaled [corner_spef $station_spef]
  foreach instance $stations {
    append spef_messages [captured {read_spef -path $instance $scaled}]
  }
  set station_spef_note "$station_spef, read under each instance"
  append station_spef_note ", capacitance scaled by [dict get $::env(CORNER_CAPACITANCE) $::env(FLAT_CORNER)]"
} else {
  lappend failures "no station parasitics $station_spef"
  set station_spef_note "$station_spef (missing)"
}
set spef_warnings [warnings $spef_messages]
if {[llength $spef_warnings]} {
  lappend failures "[llength $spef_warnings] SPEF lines not read, first: [lindex $spef_warnings 0]"
}

# ANNOTATION
# A driver whose net reaches no load, such as a clock tree's dummy load or an unread port, has
# no wire to extract and is left out
proc has_loads {name} {
  set pin [sta::get_port_pin_error driver $name]
  set found 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        set found 1
      }
    }
    $edges finish
  }
  return $found
}

set messages [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found [0-9]+ unannotated drivers} $messages]} {
  error "report_parasitic_annotation gave no count:\n$messages"
}
set section ""
set unannotated {}
set partial {}
foreach line [split $messages \n] {
  if {[regexp {^Found [0-9]+ (unannotated|partially)} $line -> section]} continue
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partially"} {
    lappend partial $name
  } elseif {[has_loads $name]} {
    lappend unannotated $name
  }
}
set annotation_note "[llength $unannotated] loaded drivers unannotated, [llength $partial] partly annotated"
if {[llength $unannotated] || [llength $partial]} {
  lappend failures $annotation_note
}
set unannotated_examples [lrange [concat $unannotated $partial] 0 9]

# CONSTRAINTS
set ::clock_tree_built 1
set messages [captured {read_sdc $sdc}]
foreach line [warnings $messages] {
  lappend failures "SDC: $line"
}
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::latencies] eq ""} {
  error "$sdc does not source the budget reference helper"
}
set period [nanoseconds [[sta::find_clock $clock] period]]

# SLACK
proc check_kind {end} {
  set role [$end check_role]
  if {[$end is_path_delay]} {
    return [expr {[$end min_max] eq "max" ? "max_delay" : "min_delay"}]
  } elseif {[string match *recovery* $role]} {
    return recovery
  } elseif {[string match *removal* $role]} {
    return removal
  }
  return [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
}

set kinds {setup hold recovery removal max_delay min_delay}
foreach kind $kinds {
  set worst($kind) ""
  set total($kind) 0.0
  set count($kind) 0
}
foreach end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
  set kind [check_kind $end]
  set slack [nanoseconds [$end slack]]
  if {$worst($kind) eq "" || $slack < $worst($kind)} {
    set worst($kind) $slack
  }
}
set violating [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
foreach end $violating {
  set slack [nanoseconds [$end slack]]
  if {$slack < 0} {
    set kind [check_kind $end]
    set total($kind) [expr {$total($kind) + $slack}]
    incr count($kind)
  }
}
set slack_lines [list [format "%-10s %9s %11s %10s" check wns_ns tns_ns violating]]
foreach kind $kinds {
  if {$worst($kind) eq ""} {
    lappend slack_lines [format "%-10s %9s %11s %10s" $kind - - -]
    continue
  }
  lappend slack_lines [format "%-10s %9.3f %11.3f %10d" $kind $worst($kind) $total($kind) $count($kind)]
  if {$count($kind)} {
    lappend failures [format "%s %.3f ns at %d endpoints" $kind $worst($kind) $count($kind)]
  }
}

# WORST PATHS
set path_lines [list [format "%9s %-10s %-60s %s" slack_ns check endpoint startpoint]]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 8 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 7] {
    # A path's pins run from its end back through the launching clock tree
    set start [$end pin]
    foreach pin [[$end path] pins] {
      if {[sta::is_clock $pin]} break
      set start $pin
    }
    lappend path_lines [format "%9.3f %-10s %-60s %s" [nanoseconds [$end slack]] [check_kind $end] \
      [get_full_name [$end pin]] [get_full_name $start]]
  }
}
sta::redirect_file_begin $report_base.paths
puts "Worst paths of $top in mode $mode at the $corner corner, each path group's first"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
sta::redirect_file_end

# CLOCK UNCERTAINTY
# OpenSTA has no query for it, so it is read from the worst path of the clock, where it was applied
foreach side {max min} {
  set text [captured {report_checks -path_delay $side -path_group $clock -format full -digits 6}]
  set uncertainty($side) 0.0
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value]} {
    set uncertainty($side) [expr {abs($value)}]
  }
}

# REFERENCE
# Mean clock arrival over each instance's registers. The banks are left out, as at_mean_arrival
# leaves out macros at the station's own level.
set register_latencies [::clock_arrival::latencies [list $::env(SRAM)]]
if {![dict exists $register_latencies $clock]} {
  error "$clock reaches no register"
}
set arrivals {}
dict for {pin corners} [dict get $register_latencies $clock] {
  set name [get_full_name $pin]
  set owner top
  foreach instance $stations {
    if {[string first $instance/ $name] == 0} {
      set owner $instance
    }
  }
  dict lappend arrivals $owner [nanoseconds [lindex [dict values $corners] 0]]
}
set reference_lines [list [format "%-12s %9s %9s %9s %9s" instance registers mean_ns earliest latest]]
foreach owner [concat $stations top] {
  if {![dict exists $arrivals $owner]} {
    error "no register of $owner is clocked by $clock"
  }
  set times [dict get $arrivals $owner]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set reference($owner) $mean
  lappend reference_lines [format "%-12s %9d %9.3f %9.3f %9.3f" $owner [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  lappend reference_lines "the top SDC's budgets count from [lindex [split $chosen ,] 1]"
}

# PORT TIMES
# OpenSTA fills in the required times of stored paths only on request
sta::find_requireds

# Latest and earliest arrival of the clock's data at the pins, with the tightest required times
proc pin_times {pins clock {transitions {rise fall}}} {
  set times [dict create arrival_max {} arrival_min {} required_max {} required_min {}]
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      if {$vertex eq "NULL"} continue
      foreach rf $transitions {
        foreach side {max min} {
          set paths [$vertex path_iterator $rf $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> path_clock] || $path_clock ne $clock} continue
            set arrival [nanoseconds [$path arrival]]
            set required [nanoseconds [$path required]]
            set other [expr {$side eq "max" ? "min" : "max"}]
            set old [dict get $times arrival_$side]
            dict set times arrival_$side [expr {$old eq "" ? $arrival : [tcl::mathfunc::$side $old $arrival]}]
            # A pin without a check downstream reports an infinite required time
            if {abs($required) < 1e6} {
              set old [dict get $times required_$side]
              dict set times required_$side [expr {$old eq "" ? $required : [tcl::mathfunc::$other $old $required]}]
            }
          }
          $paths finish
        }
      }
    }
  }
  return $times
}

proc find_budget {budgets port direction} {
  set bus [regsub {\[[0-9]+\]$} $port ""]
  foreach budget $budgets {
    lassign $budget kind low high names
    if {$kind ne $direction} continue
    foreach name $names {
      set pattern [string map {[ \\[ ] \\]} $name]
      if {[string match $pattern $port] || [string match $pattern $bus]} {
        return [list $low $high]
      }
    }
  }
  return {}
}

proc less {later earlier} {
  if {$later eq "" || $earlier eq ""} {
    return ""
  }
  return [expr {$later - $earlier}]
}

proc shown {value} {
  if {$value eq ""} {
    return -
  }
  return [format "%.3f" $value]
}

# PORTS
set groups {link_ xs_ cfg_ lnk_ sum_ scan_}
set rows {}
foreach instance $stations {
  set base $reference($instance)
  foreach hierarchical_pin [get_pins $instance/*] {
    set port [string range [get_full_name $hierarchical_pin] [string length $instance/] end]
    set direction [get_property $hierarchical_pin direction]
    set group other
    foreach prefix $groups {
      if {[string match $prefix* $port]} {
        set group $prefix
      }
    }

    # Station side of the boundary net: its loads for an input, its driver for an output
    set side_pins {}
    set net [get_nets -quiet $instance/$port]
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq $direction} {
          lappend side_pins $pin
        }
      }
    }
    set budget [find_budget $budgets $port $direction]
    set row [dict create instance $instance port $port direction $direction group $group \
      budget_min "" budget_max "" bound_max "" bound_min "" arrival_max "" arrival_min "" \
      required_max "" required_min "" outside_max "" outside_min "" inside_max "" inside_min "" status ""]
    if {[llength $budget]} {
      dict set row budget_min [lindex $budget 0]
      dict set row budget_max [lindex $budget 1]
    }

    set values [lsort -unique [lmap pin $side_pins {sta::pin_sim_logic_value $pin}]]
    if {[llength [lmap pin $side_pins {expr {[sta::is_clock $pin] ? 1 : [continue]}}]]} {
      set times [pin_times $side_pins $clock rise]
      dict set row arrival_max [less [dict get $times arrival_max] $base]
      dict set row arrival_min [less [dict get $times arrival_min] $base]
      dict set row status clock
    } elseif {[llength $values] == 1 && $values in {0 1}} {
      dict set row status constant_$values
    } elseif {$net eq ""} {
      dict set row status NO_NET
    } elseif {![llength $side_pins]} {
      dict set row status [expr {$direction eq "input" ? "unread" : "UNDRIVEN"}]
    } elseif {![llength $budget]} {
      # An asynchronous input has no budget, but every path through it must end at a set_max_delay bound
      set ends [find_timing_paths -through $side_pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
      set bounded [expr {[llength $ends] > 0}]
      foreach end $ends {
        if {![$end is_path_delay]} {
          set bounded 0
        }
      }
      dict set row status [expr {$bounded ? "async_bound" : "UNCOVERED"}]
    } else {
      lassign $budget low high
      if {$direction eq "input"} {
        set bound_max $high
        set bound_min $low
      } else {
        set bound_max [expr {$period - $uncertainty(max) - $high}]
        set bound_min [expr {$uncertainty(min) - $low}]
      }
      set times [pin_times $side_pins $clock]
      set arrival_max [less [dict get $times arrival_max] $base]
      set arrival_min [less [dict get $times arrival_min] $base]
      set required_max [less [dict get $times required_max] $base]
      set required_min [less [dict get $times required_min] $base]
      set driver_max [less $bound_max $arrival_max]
      set driver_min [less $arrival_min $bound_min]
      set receiver_max [less $required_max $bound_max]
      set receiver_min [less $bound_min $required_min]
      set driver [expr {$direction eq "input" ? "outside" : "inside"}]
      set receiver [expr {$direction eq "input" ? "inside" : "outside"}]
      dict set row bound_max $bound_max
      dict set row bound_min $bound_min
      dict set row arrival_max $arrival_max
      dict set row arrival_min $arrival_min
      dict set row required_max $required_max
      dict set row required_min $required_min
      dict set row ${driver}_max $driver_max
      dict set row ${driver}_min $driver_min
      dict set row ${receiver}_max $receiver_max
      dict set row ${receiver}_min $receiver_min
      set margins [lsearch -all -inline -not -exact [list $driver_max $driver_min $receiver_max $receiver_min] ""]
      if {[llength $margins] && [tcl::mathfunc::min {*}$margins] < 0} {
        dict set row status MISS
      } elseif {$arrival_max eq "" && $required_max eq ""} {
        dict set row status untimed
      } elseif {$arrival_max eq ""} {
        dict set row status ${driver}_untimed
      } elseif {$required_max eq ""} {
        dict set row status ${receiver}_untimed
      } else {
        dict set row status met
      }
    }
    lappend rows $row
  }
}

# PORT RESULTS
set misses [lmap row $rows {expr {[dict get $row status] eq "MISS" ? $row : [continue]}}]
set uncovered [lmap row $rows {expr {[dict get $row status] in {UNCOVERED NO_NET UNDRIVEN} ? $row : [continue]}}]
if {[llength $misses]} {
  lappend failures "[llength $misses] port bits outside their budgets"
}
if {[llength $uncovered]} {
  lappend failures "[llength $uncovered] port bits without a budget or a station net"
}

set columns {instance port direction budget_min budget_max bound_max bound_min arrival_max arrival_min
  required_max required_min outside_max outside_min inside_max inside_min status}
set titles {instance port dir bud_min bud_max bound_max bound_min arr_max arr_min req_max req_min
  out_max out_min in_max in_min status}
set row_format "%-11s %-18s %-6s %7s %7s %9s %9s %7s %7s %7s %7s %7s %7s %7s %7s %s"
proc table_line {format row columns} {
  set fields {}
  foreach column $columns {
    set value [dict get $row $column]
    if {$value eq "" || [string is double -strict $value]} {
      lappend fields [shown $value]
    } else {
      lappend fields $value
    }
  }
  return [format $format {*}$fields]
}
set port_lines [list [format $row_format {*}$titles]]
foreach row $rows {
  lappend port_lines [table_line $row_format $row $columns]
}

# GROUP SUMMARY
set group_format "%-11s %-6s %5s %6s %8s %8s %8s %8s"
set group_lines [list [format $group_format instance group bits misses out_max out_min in_max in_min]]
foreach instance $stations {
  foreach group [concat $groups other] {
    set members [lmap row $rows {expr {[dict get $row instance] eq $instance && [dict get $row group] eq $group ? $row : [continue]}}]
    if {![llength $members]} continue
    set worst_margins {}
    foreach column {outside_max outside_min inside_max inside_min} {
      set values [lsearch -all -inline -not -exact [lmap row $members {dict get $row $column}] ""]
      lappend worst_margins [shown [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]]
    }
    set group_misses [llength [lmap row $members {expr {[dict get $row status] in {MISS UNCOVERED NO_NET UNDRIVEN} ? 1 : [continue]}}]]
    lappend group_lines [format $group_format $instance $group [llength $members] $group_misses {*}$worst_margins]
  }
}

# REPORT
set header [list \
  "Flat timing of $top in mode $mode at the $corner corner" \
  "top netlist    $top_netlist" \
  "top SPEF       $top_spef_note" \
  "station        $station from $station_netlist under [join $stations {, }]" \
  "station SPEF   $station_spef_note" \
  "liberty        [join $::env(FLAT_LIBS) {, }]" \
  "SDC            $sdc" \
  "budgets        $budget_file, \[\[timing.port\]\] entries of mode $mode" \
  "annotation     $annotation_note" \
  [format "clock          %s, period %.4f ns, uncertainty %.3f ns setup and %.3f ns hold" $clock $period \
    $uncertainty(max) $uncertainty(min)]]
foreach example $unannotated_examples {
  lappend header "  unannotated: $example"
}

set result [expr {[llength $failures] ? "FLAT FAIL" : "FLAT PASS"}]
set result_line "$result ($mode, $corner)"
set seconds [expr {[clock seconds] - $started}]
set summary [concat $header {""} {"FLAT SLACK"} $slack_lines {""} {"REFERENCE (mean register clock arrival, banks left out)"} \
  $reference_lines {""} {"PORTS BY GROUP (worst margins in ns)"} $group_lines {""}]
lappend summary "[llength $rows] port bits over [llength $stations] instances: [llength $misses] outside budget, [llength $uncovered] without a budget or a station net"
foreach row [lrange [concat $misses $uncovered] 0 19] {
  lappend summary "  [dict get $row instance]/[dict get $row port] [dict get $row status]"
}
if {[llength $misses] + [llength $uncovered] > 20} {
  lappend summary "  and [expr {[llength $misses] + [llength $uncovered] - 20}] more in the table"
}
foreach failure $failures {
  lappend summary "failure: $failure"
}
lappend summary "report $report_base.txt, paths $report_base.paths, session $seconds s"
lappend summary $result_line

set notes {
  "Times are in ns from the instance's mean register clock arrival, taken at the station's own pins on"
  "the boundary net (its loads for an input, its driver for an output), so the boundary wire counts to"
  "the top. An input's bounds are its budget. An output's bounds are the period less the setup"
  "uncertainty less the budget's maximum, and the hold uncertainty less its minimum, as the station's"
  "output delays place them. The driving side's margins are bound less arrival (max) and arrival less"
  "bound (min), the receiving side's required less bound (max) and bound less required (min). Pin times"
  "carry no clock reconvergence credit, so the two sides can add up to less than the flat slack."
}
set full [concat [lrange $summary 0 end-1] {""} {"WORST PATHS"} $path_lines {""} {"PORT TABLE"} $notes $port_lines \
  {""} [list $result_line]]
set file [open $report_base.txt w]
puts $file [join $full \n]
close $file
set file [open $report_base.summary w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
exit [expr {[llength $failures] ? 1 : 0}]
