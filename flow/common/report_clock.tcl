# Worst hold slack and its total negative slack at each corner
proc report_hold_summary {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out [format "%-5s hold wns %.3f tns %.3f" $corner \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  close $out
  report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > [file rootname $file]_paths.txt
  puts [read [open $file]]
}

# Clock arrival at every register and bank clock pin, by kind of sink, at each corner. The bank
# clock pins are also given against the flops' mean, where a lead is negative.
proc report_clock_tree {file} {
  set out [open $file w]
  set sinks [dict get [::clock_arrival::latencies {}] core_clk]
  set macros [::clock_arrival::macros]
  foreach corner {slow fast} {
    set groups {}
    dict for {pin corners} $sinks {
      set kind [expr {[[[$pin instance] cell] name] in $macros ? "bank" : "register"}]
      dict lappend groups $kind [expr {1e9 * [dict get $corners $corner]}]
    }
    set all [concat {*}[dict values $groups]]
    set register_mean [expr {[tcl::mathop::+ {*}[dict get $groups register]] / [llength [dict get $groups register]]}]
    puts $out "corner $corner"
    dict for {kind times} $groups {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "  %-8s pins %5d  min %.3f  mean %.3f  max %.3f ns" $kind [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
    set banks [dict get $groups bank]
    puts $out [format "  bank lead on the register mean %.3f to %.3f ns" \
      [expr {[tcl::mathfunc::min {*}$banks] - $register_mean}] [expr {[tcl::mathfunc::max {*}$banks] - $register_mean}]]
    puts $out [format "  skew over every sink %.3f ns" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  close $out
  puts [read [open $file]]
}

# Count and area of the cells that a repair step named with this prefix, against all standard cells
# without fill
proc report_added_cells {prefix file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $inst_area}]
    if {[string match ${prefix}* [$inst getName]]} {
      incr count
      set area [expr {$area + $inst_area}]
    }
  }
  set out [open $file w]
  puts $out [format "%s cells %d area %.0f um2 of %.0f um2 (%.1f%%)" $prefix $count $area $cell_area \
    [expr {100 * $area / $cell_area}]]
  close $out
  puts [read [open $file]]
}

# HOLD REPAIR CELLS
# Every stage that inserts hold cells names them from flow/common/hold_cells.txt, which
# check-hold-buffers reads as well
proc hold_cell_patterns {} {
  if {![info exists ::hold_cell_patterns]} {
    set ::hold_cell_patterns {}
    set file [open flow/common/hold_cells.txt]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*([^#\s]\S*)} $line -> pattern]} {
        lappend ::hold_cell_patterns $pattern
      }
    }
    close $file
    if {![llength $::hold_cell_patterns]} {
      error "flow/common/hold_cells.txt holds no pattern"
    }
  }
  return $::hold_cell_patterns
}

proc is_hold_cell {name} {
  foreach pattern [hold_cell_patterns] {
    if {[regexp "^(?:$pattern)\$" $name]} {
      return 1
    }
  }
  return 0
}

# A name that no pattern matches would escape the count, so it stops the stage
proc hold_cell_name {prefix index} {
  set name ${prefix}_$index
  if {![is_hold_cell $name]} {
    error "hold cell name $name matches no pattern of flow/common/hold_cells.txt"
  }
  return $name
}

proc report_hold_cells {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $inst_area}]
    if {[is_hold_cell [$inst getName]]} {
      incr count
      set area [expr {$area + $inst_area}]
    }
  }
  set out [open $file w]
  puts $out [format "hold repair cells %d area %.0f um2 of %.0f um2 (%.1f%%)" $count $area $cell_area \
    [expr {100 * $area / $cell_area}]]
  close $out
  puts [read [open $file]]
}
