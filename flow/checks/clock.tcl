source flow/common/load.tcl
set corner $::env(CHECK_CORNER)
set clock $::env(CHECK_CLOCK)
set database $::env(CHECK_DB)
set arrivals_file $::env(CHECK_ARRIVALS)
set report_file $::env(CHECK_REPORT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set lead_limit $::env(BANK_LEAD_LIMIT)
file delete $report_file $arrivals_file
if {![file exists $database]} {
  error "no database $database"
}

# ONE CORNER
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# PARASITICS
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef [corner_spef $spef $corner]
  set parasitics "extracted from $spef, capacitance scaled by [corner_scale $corner]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Early and late arrival in ns of an edge at a pin, by default the edge that clocks the register
proc pin_arrival {pin clock {edge ""}} {
  set vertex [lindex [$pin vertices] 0]
  if {$edge eq ""} {
    set edge [::clock_arrival::active_edge $vertex]
  }
  set times {}
  foreach side {min max} {
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      if {[lindex $key 0] eq $clock} {
        lappend found [expr {1e9 * $time}]
      }
    }
    if {![llength $found]} {
      error "no $side arrival of $clock at [get_full_name $pin]"
    }
    lappend times [tcl::mathfunc::$side {*}$found]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SINKS
# Register clock pins as the port budgets count them, which leaves out clock gates. A macro that
# is not the bank is a hardened block: its clock pin stands for the registers behind it.
set all_sinks [::clock_arrival::latencies {}]
if {![dict exists $all_sinks $clock]} {
  error "$clock reaches no register"
}
set blocks [lsearch -all -inline -not -exact [::clock_arrival::macros] $::env(SRAM)]
set sinks {}
set kinds {}
foreach pin [dict keys [dict get $all_sinks $clock]] {
  set name [get_full_name $pin]
  set master [get_property [$pin instance] ref_name]
  dict set sinks $name $pin
  dict set kinds $name [expr {$master eq $::env(SRAM) ? "bank" : $master in $blocks ? "block" : "register"}]
}

# TREE PRESENCE
# A built tree drives eight sinks a net at most. Before it is built, a clock gate or the clock port
# drives hundreds of registers unbuffered, and their arrival would be that one net's delay.
set loads {}
dict for {name pin} $sinks {
  dict incr loads [get_full_name [get_nets -of_objects $pin]]
}
lassign [lsort -stride 2 -index 1 -integer -decreasing $loads] widest_net widest
if {$widest > 32} {
  error "$widest_net drives $widest clock pins: the clock tree is not built"
}

# ARRIVALS
set early {}
set late {}
dict for {name pin} $sinks {
  lassign [pin_arrival $pin $clock] pin_early pin_late
  dict set early $name $pin_early
  dict set late $name $pin_late
}
set middle [dict map {name time} $early {expr {($time + [dict get $late $name]) / 2}}]

# DRIVE AT THE CLOCK PORT
# The SDC's driving cell at the clock port adds its delay to every sink here. A level that places
# this block has its own driver at the block's clock pin instead, so the table records that delay,
# taken at the port net's earliest load, for the level above to take off.
set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
set port_net [get_nets $port]
set port_loads [get_pins -of_objects $port_net -filter "direction == input"]
set drive_early [tcl::mathfunc::min {*}[lmap pin $port_loads {lindex [pin_arrival $pin $clock rise] 0}]]
set drive_late [tcl::mathfunc::min {*}[lmap pin $port_loads {lindex [pin_arrival $pin $clock rise] 1}]]

# BANK PARTNERS
# Each bank is held to the registers that drive its inputs or capture its outputs
set register_of {}
dict for {name kind} $kinds {
  if {$kind eq "register"} {
    dict set register_of [get_full_name [[dict get $sinks $name] instance]] $name
  }
}
set partner_mean {}
dict for {name kind} $kinds {
  if {$kind ne "bank"} continue
  set bank [[dict get $sinks $name] instance]
  set inputs {}
  foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
    if {[get_full_name $pin] ne $name} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $bank -filter "direction == output"]
  set partners {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set start [get_full_name $pin]
    if {[dict exists $kinds $start] && [dict get $kinds $start] eq "register"} {
      dict set partners $start 1
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set owner [get_full_name [$pin instance]]
    if {[dict exists $register_of $owner]} {
      dict set partners [dict get $register_of $owner] 1
    }
  }
  if {![dict size $partners]} {
    error "$name exchanges data with no register"
  }
  dict set partner_mean $name [mean [lmap partner [dict keys $partners] {dict get $middle $partner}]]
  dict set partner_count $name [dict size $partners]
}

# BLOCK TABLES
# A hardened block's clock pin is replaced by the registers and banks in its own table, each moved
# by this level's arrival at the pin less the block's own drive
set tables [expr {[info exists ::env(CHECK_BLOCK_TABLES)] ? $::env(CHECK_BLOCK_TABLES) : ""}]
dict for {name kind} [dict filter $kinds value block] {
  set instance [get_full_name [[dict get $sinks $name] instance]]
  set master [get_property [[dict get $sinks $name] instance] ref_name]
  set entry [lsearch -inline -glob $tables $master=*]
  if {$entry eq ""} {
    error "no arrival table for $master, whose pin $name is a clock sink"
  }
  set table_file [string range $entry [string length $master=] end]_$corner.arrivals
  if {![file exists $table_file]} {
    error "no arrival table $table_file for $instance"
  }
  set table [open $table_file]
  set header {}
  set rows {}
  foreach line [split [string trim [read $table]] \n] {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      clock - corner - port {
        dict set header [lindex $fields 0] [lindex $fields 1]
      }
      drive {
        dict set header drive [lrange $fields 1 2]
      }
      pin {
      }
      default {
        lappend rows $fields
      }
    }
  }
  close $table
  foreach key {clock corner port drive} {
    if {![dict exists $header $key]} {
      error "$table_file has no $key line"
    }
  }
  if {[dict get $header corner] ne $corner || [dict get $header clock] ne $clock ||
      "$instance/[dict get $header port]" ne $name} {
    error "$table_file is for [dict get $header clock] at [dict get $header port], corner [dict get $header corner]"
  }
  if {![llength $rows]} {
    error "$table_file holds no arrivals"
  }
  lassign [dict get $header drive] block_drive_early block_drive_late
  set shift_early [expr {[dict get $early $name] - $block_drive_early}]
  set shift_late [expr {[dict get $late $name] - $block_drive_late}]
  set shift [expr {($shift_early + $shift_late) / 2}]
  foreach fields $rows {
    lassign $fields row_pin row_kind row_early row_late row_partner_mean row_partners
    set row_name $instance/$row_pin
    dict set kinds $row_name $row_kind
    dict set early $row_name [expr {$row_early + $shift_early}]
    dict set late $row_name [expr {$row_late + $shift_late}]
    dict set middle $row_name [expr {($row_early + $row_late) / 2 + $shift}]
    if {$row_kind eq "bank"} {
      dict set partner_mean $row_name [expr {$row_partner_mean + $shift}]
      dict set partner_count $row_name $row_partners
    }
  }
  dict unset kinds $name
  dict unset early $name
  dict unset late $name
  dict unset middle $name
}

# ARRIVAL TABLE
set table [open $arrivals_file w]
puts $table "clock $clock"
puts $table "corner $corner"
puts $table "port $port"
puts $table [format "drive %.4f %.4f" $drive_early $drive_late]
puts $table "pin kind early_ns late_ns partner_mean_ns partners"
foreach name [lsort [dict keys $kinds]] {
  set kind [dict get $kinds $name]
  set line [format "%s %s %.4f %.4f" $name $kind [dict get $early $name] [dict get $late $name]]
  if {$kind eq "bank"} {
    append line [format " %.4f %d" [dict get $partner_mean $name] [dict get $partner_count $name]]
  }
  puts $table $line
}
close $table

# SUMMARY
set lines {}
set failed 0
lappend lines "$clock at $corner, $::env(DESIGN) from $database, parasitics $parasitics"
lappend lines "arrivals count from the clock port $port and are midway between early and late"
lappend lines [format "%-9s %6s %8s %8s %8s %8s" sinks pins min mean max spread]
set groups {}
dict for {name kind} $kinds {
  dict lappend groups $kind [dict get $middle $name]
}
dict set groups all [dict values $middle]
foreach kind {register bank all} {
  if {![dict exists $groups $kind]} {
    error "no $kind clock pin found"
  }
  set times [dict get $groups $kind]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend lines [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f" $kind [llength $times] $low [mean $times] $high \
    [expr {$high - $low}]]
}

# INSERTION
set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $late] 0]
set insertion [dict get $late $latest]
set verdict [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
lappend lines [format "insertion %.3f ns (late) at %s, limit %.2f: %s" $insertion $latest $insertion_limit $verdict]
incr failed [expr {$verdict ne "pass"}]

# SKEW
set ranked [lsort -stride 2 -index 1 -real -increasing $middle]
set earliest [lindex $ranked 0]
set last [lindex $ranked end-1]
set skew [expr {[dict get $middle $last] - [dict get $middle $earliest]}]
set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
lappend lines [format "skew %.3f ns from %s to %s, limit %.2f: %s" $skew $earliest $last $skew_limit $verdict]
incr failed [expr {$verdict ne "pass"}]

# BANK LEAD
# A lead is the partners' mean less the bank's arrival, so a bank behind its registers has a negative lead
foreach name [lsort [dict keys [dict filter $kinds value bank]]] {
  set lead [expr {[dict get $partner_mean $name] - [dict get $middle $name]}]
  set verdict [expr {$lead <= $lead_limit ? "pass" : "FAIL"}]
  lappend lines [format "bank %s at %.3f, %d registers at %.3f: lead %.3f ns, limit %.2f: %s" $name \
    [dict get $middle $name] [dict get $partner_count $name] [dict get $partner_mean $name] $lead $lead_limit $verdict]
  incr failed [expr {$verdict ne "pass"}]
}

lappend lines "per-pin arrivals: $arrivals_file"
lappend lines "CLOCK [expr {$failed ? "FAIL" : "PASS"}] ($::env(DESIGN), $corner)"
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
