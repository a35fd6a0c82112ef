# Station insertion as the station's timing view carries it, in seconds: the max_clock_tree_path
# arc of its clock pin. A view written before the station's tree is built carries zero.
proc station_view_latency {corner} {
  set file [open $::env(VIEWS)/$::env(STATION)_$corner.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$::env(CLOCK_PORT)\") \{" $text]
  if {$start < 0} {
    error "the $corner view has no pin $::env(CLOCK_PORT)"
  }
  set arc [string first "timing_type : max_clock_tree_path;" $text $start]
  if {$arc < 0 || ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "the $corner view carries no clock insertion on $::env(CLOCK_PORT)"
  }
  if {$template ne "scalar"} {
    error "the $corner view gives the station insertion as a table ($template), where one value is read"
  }
  return [expr {$values * 1e-9}]
}

# Mean clock latency of the station's registers from its clock pin, in seconds, as the station's
# views record it beside each Liberty view. The station's port budgets count from that mean, and
# the top's from the mean of its own registers, so the two means must meet for the budgets to add
# up. The view's max_clock_tree_path is the latest register instead: balanced to it, the top's
# registers came 0.65 ns after the stations' on average in flat timing (run r08).
proc station_mean_latency {corner} {
  set name $::env(VIEWS)/$::env(STATION)_${corner}_clock.txt
  if {![file exists $name]} {
    error "$name is missing: the station's views carry no mean register latency"
  }
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp {mean_register_latency_ns\s+([-0-9.eE+]+)} $text -> value]} {
    error "$name gives no mean_register_latency_ns"
  }
  return [expr {$value * 1e-9}]
}

# Core clock arrival at every top register, bank clock pin and station clock pin, and the station
# registers' mean latency on top of its pin, at each corner. Skew is over all of them; the spread
# inside the station is the station's own (check-clock measures both levels flat).
proc report_top_clock_tree {file} {
  set sinks [::clock_arrival::latencies {}]
  set out [open $file w]
  set listing [open [file rootname $file]_pins.txt w]
  foreach corner {slow fast} {
    set station_latency [station_mean_latency $corner]
    puts $out "corner $corner, station registers' mean latency [format %.3f [expr {1e9 * $station_latency}]] ns,\
      latest [format %.3f [expr {1e9 * [station_view_latency $corner]}]] ns in the view"
    dict for {clock pins} $sinks {
      set groups {}
      set stations {}
      dict for {pin corners} $pins {
        set cell [[$pin instance] cell]
        set time [expr {1e9 * [dict get $corners $corner]}]
        switch [$cell name] \
          $::env(STATION) { set kind station } \
          $::env(SRAM) { set kind bank } \
          default { set kind register }
        if {$kind eq "station"} {
          lappend stations [get_full_name $pin] $time
          set time [expr {$time + 1e9 * $station_latency}]
        }
        dict lappend groups $kind $time
        puts $listing [format "%-5s %-8s %-8s %7.3f %s" $corner $clock $kind $time [get_full_name $pin]]
      }
      set all [concat {*}[dict values $groups]]
      puts $out "  clock $clock"
      dict for {kind times} $groups {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "    %-8s pins %5d  min %.3f  mean %.3f  max %.3f ns" $kind [llength $times] \
          [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
      }
      foreach {pin time} $stations {
        puts $out [format "    %-24s pin %.3f ns, with its registers' mean %.3f ns" $pin $time \
          [expr {$time + 1e9 * $station_latency}]]
      }
      puts $out [format "    skew over every sink %.3f ns" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
  }
  close $listing
  close $out
  puts [read [open $file]]
}
