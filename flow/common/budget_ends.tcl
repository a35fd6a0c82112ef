# STATION BUDGET ENDS IN THE ECO
# Flat timing judges every station output at each corner and in each mode against both ends of its
# budget (flow/checks/flat_timing.tcl): the top's path after the pin must take a station output
# that settles as late as the late bound allows, and must also hold against one that changes as
# early as the early bound allows, the hold uncertainty less the budget's minimum after the
# instance's mean register clock arrival. The stages before the ECO annotate the late end only, at
# the slow corner (flow/scripts/budget_sdf.py), and the top's hold repair then saw each station's own
# clock-to-output arc, which is later than the early bound: u_station0/lnk_bx[4] met flat hold and
# missed its early bound by 0.008 ns at the slow corner in both modes (run r38).
#
# Each ECO session of a mode therefore annotates every station output's early arc at the slow and
# the fast corner so that it changes exactly at its early bound, and lists the data pins that a
# path from a station output reaches under the hold target, with the clock reconvergence credit off
# as flat timing takes it. The mean register clock arrival of an instance is taken as the midway
# latency of its clock pin plus its timing view's mean register latency at the corner. The early
# arcs stay annotated for the rest of the session, so the hold repair that follows sees them too.
# A station output without an arc from the rising clock, or without an output budget in the mode, is
# left as it is.

# Only the top has station instances; the station's own sessions pass over this step
proc budget_ends_apply {} {
  return [expr {[info exists ::env(STATION_BUDGET_SDF)] && $::env(STATION_BUDGET_SDF) ne ""}]
}

proc budget_ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Output budgets of the mode: {low high names} in the budget file's order, the first match binding
proc budget_outputs {mode} {
  set budgets {}
  set lines [exec $::env(PYTHON) flow/checks/flat_budgets.py signoff/$::env(STATION).toml $mode]
  foreach line [split $lines \n] {
    if {[lindex $line 0] eq "output"} {
      lappend budgets [list [lindex $line 1] [lindex $line 2] [lrange $line 3 end]]
    }
  }
  if {![llength $budgets]} {
    error "budget ends: no output budget holds in mode $mode"
  }
  return $budgets
}

proc budget_find_output {budgets port} {
  set bus [regsub {\[[0-9]+\]$} $port ""]
  foreach budget $budgets {
    lassign $budget low high names
    foreach name $names {
      set pattern [string map {[ \\[ ] \\]} $name]
      if {[string match $pattern $port] || [string match $pattern $bus]} {
        return [list $low $high]
      }
    }
  }
  return {}
}

# The hold uncertainty of core_clk, read from the worst hold path of the clock, where it was applied
proc budget_hold_uncertainty {} {
  sta::redirect_string_begin
  report_checks -path_delay min -path_group core_clk -format full -digits 6
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value]} {
    error "budget ends: no clock uncertainty on the worst core_clk hold path"
  }
  return [expr {abs($value)}]
}

# The view's mean register latency from the station's clock pin at a corner, in ns
proc budget_view_mean {corner} {
  set path $::env(VIEWS)/$::env(STATION)_${corner}_clock.txt
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^mean_register_latency_ns ([0-9.]+)} $text -> mean]} {
    error "budget ends: no mean register latency in $path"
  }
  return $mean
}

# Earliest arrival of core_clk data at a pin at a corner, in ns, or "" without one
proc budget_min_arrival {pin corner} {
  set earliest ""
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> path_corner path_clock]} continue
        if {$path_corner ne $corner || $path_clock ne "core_clk"} continue
        set arrival [budget_ns [$path arrival]]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
      $paths finish
    }
  }
  return $earliest
}

# Whether the view gives the output an arc from the rising clock, as the SDF's IOPATH names it; a
# scan_out leaves its lockup latch on the falling edge and keeps its own arc
proc budget_rising_arc {clock_pin pin} {
  foreach edge [get_timing_edges -from $clock_pin -to $pin] {
    foreach arc [$edge timing_arcs] {
      if {[$arc from_edge_name] eq "rise"} {
        return 1
      }
    }
  }
  return 0
}

proc budget_write_sdf {path instances delays} {
  set file [open $path w]
  puts $file "// Early station output arcs at their budgets' early bounds, written by flow/common/budget_ends.tcl"
  puts $file "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DIVIDER /)\n (TIMESCALE 1ns)"
  foreach instance $instances {
    puts $file " (CELL\n  (CELLTYPE \"$::env(STATION)\")\n  (INSTANCE $instance)\n  (DELAY\n   (ABSOLUTE"
    dict for {port delay} [dict get $delays $instance] {
      set value [format %.5f $delay]
      puts $file "    (IOPATH (posedge core_clk) $port (${value}::) (${value}::))"
    }
    puts $file "   )\n  )\n )"
  }
  puts $file ")"
  close $file
}

proc budget_read_sdf {path corner} {
  tee -variable messages -quiet [list read_sdf -scene $corner $path]
  if {[regexp {STA-[0-9]+} $messages]} {
    error "budget ends: $path: $messages"
  }
  budget_search
}

# The search fills in arrivals only on request, after each annotation and change of setting
proc budget_search {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# Annotates the early arcs of one mode at each corner and returns the data pins under the target,
# with a report of the early margins of every instance and corner in report_file
proc budget_early_pins {mode target report_file} {
  set budgets [budget_outputs $mode]
  set uncertainty [budget_hold_uncertainty]
  set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == $::env(STATION)"] {get_full_name $cell}]]
  if {![llength $instances]} {
    error "budget ends: no instance of $::env(STATION)"
  }
  set lines [list [format "Early ends of the station output budgets in mode %s, hold uncertainty %.3f ns, target %.3f ns" \
    $mode $uncertainty $target]]
  set found {}
  foreach corner {slow fast} {
    budget_search
    set mean [budget_view_mean $corner]
    # Each output's wanted arrival, its first annotated delay, and the arrival that delay gives
    set wanted {}
    set first {}
    foreach instance $instances {
      set clock_pin [get_pins $instance/core_clk]
      set clock_times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
      if {![dict exists $clock_times core_clk $corner]} {
        error "budget ends: no core_clk arrival at $instance/core_clk at the $corner corner"
      }
      set clock_mid [budget_ns [dict get $clock_times core_clk $corner]]
      set base [expr {$clock_mid + $mean}]
      dict set first $instance {}
      foreach pin [get_pins $instance/*] {
        if {[get_property $pin direction] ne "output"} continue
        set port [string range [get_full_name $pin] [string length $instance/] end]
        set budget [budget_find_output $budgets $port]
        if {![llength $budget] || ![budget_rising_arc $clock_pin $pin]} continue
        set target_time [expr {$base + $uncertainty - [lindex $budget 0]}]
        dict set wanted $instance $port $target_time
        dict set first $instance $port [expr {$target_time - $clock_mid}]
      }
    }
    set sdf $::env(STAGE_DIR)/station_budget_early_${mode}_$corner.sdf
    budget_write_sdf $sdf $instances $first
    budget_read_sdf $sdf $corner
    # The clock pin's early arrival and the early derate move the arrival off the wanted time by an
    # offset and a factor; a second delay from the two measured points meets it
    set second {}
    set measured {}
    dict for {instance ports} $wanted {
      dict set second $instance {}
      dict for {port target_time} $ports {
        dict set measured $instance $port [budget_min_arrival [get_pins $instance/$port] $corner]
      }
    }
    set probe {}
    dict for {instance ports} $first {
      dict for {port delay} $ports {
        dict set probe $instance $port [expr {$delay + 0.5}]
      }
    }
    budget_write_sdf $sdf $instances $probe
    budget_read_sdf $sdf $corner
    # A pin whose earliest arrival the annotated arc does not set (an earlier arc from an input
    # through the view) takes the offset and factor of its instance's other pins, and is listed
    set held_other {}
    dict for {instance ports} $wanted {
      set offsets {}
      set gains {}
      dict for {port target_time} $ports {
        set a0 [dict get $measured $instance $port]
        set a1 [budget_min_arrival [get_pins $instance/$port] $corner]
        set gain [expr {($a1 - $a0) / 0.5}]
        set d0 [dict get $first $instance $port]
        if {$gain > 0.9 && $gain < 1.1} {
          dict set second $instance $port [expr {$d0 + ($target_time - $a0) / $gain}]
          lappend offsets [expr {$a0 - $gain * $d0}]
          lappend gains $gain
        } else {
          dict set second $instance $port ""
          lappend held_other $instance/$port
        }
      }
      if {![llength $gains]} {
        error "budget ends: the annotated arcs move no output of $instance at the $corner corner"
      }
      set offset [lindex [lsort -real $offsets] [expr {[llength $offsets] / 2}]]
      set gain [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
      dict for {port target_time} $ports {
        if {[dict get $second $instance $port] eq ""} {
          dict set second $instance $port [expr {($target_time - $offset) / $gain}]
        }
      }
    }
    budget_write_sdf $sdf $instances $second
    budget_read_sdf $sdf $corner
    set worst_offset 0.0
    dict for {instance ports} $wanted {
      dict for {port target_time} $ports {
        if {"$instance/$port" in $held_other} continue
        set arrival [budget_min_arrival [get_pins $instance/$port] $corner]
        set offset [expr {abs($arrival - $target_time)}]
        set worst_offset [expr {max($worst_offset, $offset)}]
        if {$offset > 0.001} {
          error "budget ends: $instance/$port arrives at [format %.4f $arrival] ns, not at its early bound\
            [format %.4f $target_time] ns, at the $corner corner"
        }
      }
    }
    foreach name $held_other {
      lappend lines [format "%-5s %s: earliest arrival set by another arc of the view, annotated as its instance's other outputs" \
        $corner $name]
    }

    # Margins with the clock reconvergence credit off, as flat timing takes them
    set saved $::sta_crpr_enabled
    set ::sta_crpr_enabled 0
    budget_search
    foreach instance $instances {
      set pins [lmap port [dict keys [dict get $wanted $instance]] {get_pins $instance/$port}]
      set worst ""
      set under 0
      set misses 0
      foreach path_end [find_timing_paths -through $pins -path_delay min -scenes $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 1e6] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < $target} {
          incr under
          if {$slack < 0} {
            incr misses
          }
          set endpoint [get_property $path_end endpoint]
          if {![$endpoint is_top_level_port]} {
            dict set found [get_full_name $endpoint] 1
          }
        }
      }
      lappend lines [format "%-5s %-12s outputs %4d  worst early margin %8s ns  data pins under target %3d, under 0 %3d" \
        $corner $instance [llength $pins] [expr {$worst eq "" ? "-" : [format %.3f $worst]}] $under $misses]
    }
    set ::sta_crpr_enabled $saved
    budget_search
    lappend lines [format "%-5s annotated arcs within %.4f ns of their early bounds" $corner $worst_offset]
  }
  lappend lines "data pins under target in mode $mode: [dict size $found]"
  set file [open $report_file w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  return [lmap name [dict keys $found] {sta::find_pin $name}]
}
