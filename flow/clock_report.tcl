# Bromo-RTE clock report

set report_dir $build_dir/reports
file mkdir $report_dir
set clock_port_net [[[ord::get_db_block] findBTerm clk] getNet]

# Collect the register and memory clock pins
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match {fakeram*} [get_property $cell ref_name]]} {
    lappend register_pins $pin
  }
}
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]

# Walk the tree level by level from the clock port
set tree_levels {}
set nets [list $clock_port_net]
while {[llength $nets]} {
  set cells {}
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[[$inst getMaster] isBlock] || $output eq "NULL"} continue
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        lappend cells "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  if {[llength $cells]} {
    lappend tree_levels $cells
  }
  set nets $next
}

set handle [open $report_dir/${stage}_clock.rpt w]

# Report insertion at each level of the tree at SS
puts $handle "Insertion at SS by tree level, at the cells' inputs (ps)"
puts $handle [format "%-6s %6s %8s %8s %8s" level cells min mean max]
set level 0
foreach cells $tree_levels {
  set times {}
  foreach pin $cells {
    set time [clock_arrival [get_pins $pin] ss]
    if {$time ne ""} {
      lappend times $time
    }
  }
  incr level
  if {![llength $times]} continue
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $handle [format "%-6d %6d %8.1f %8.1f %8.1f" $level [llength $cells] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Report the sinks at each corner: registers, memories and skew counting both
puts $handle ""
puts $handle "Insertion at the sinks (ps)"
puts $handle [format "%-7s %9s %9s %9s %9s %9s %12s %7s" corner reg_min reg_mean reg_max mem_min mem_max mem_vs_mean skew]
foreach scene {ss ff tt} {
  set register_times {}
  foreach pin $register_pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend register_times $time
    }
  }
  set memory_times {}
  foreach pin $memory_pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend memory_times $time
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  set register_min [tcl::mathfunc::min {*}$register_times]
  set register_max [tcl::mathfunc::max {*}$register_times]
  set memory_min [tcl::mathfunc::min {*}$memory_times]
  set memory_max [tcl::mathfunc::max {*}$memory_times]
  set memory_offset [expr {[tcl::mathop::+ {*}$memory_times] / [llength $memory_times] - $register_mean}]
  set skew [expr {max($register_max, $memory_max) - min($register_min, $memory_min)}]
  puts $handle [format "%-7s %9.1f %9.1f %9.1f %9.1f %9.1f %12.1f %7.1f" $scene $register_min $register_mean \
    $register_max $memory_min $memory_max $memory_offset $skew]
  puts [format "clock: %s insertion %.1f to %.1f ps (memories %.1f to %.1f, %.1f from the register mean), skew %.1f ps" \
    $scene [expr {min($register_min, $memory_min)}] [expr {max($register_max, $memory_max)}] \
    $memory_min $memory_max $memory_offset $skew]
}

# Report the worst clock pin slew over the corners
set worst_slew 0.0
foreach pin [concat $register_pins $memory_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts $handle ""
puts $handle [format "Worst clock pin slew over the corners: %.1f ps" $worst_slew]
puts [format "clock: worst clock pin slew %.1f ps" $worst_slew]
close $handle
