# Bromo-RTE clock tree and post-tree repair

source flow/setup.tcl
load_stage place
set block [ord::get_db_block]

# Price clock wires as M5, because the platform's estimate of 51 ohm/um is far above
# the layers that the tree is routed on
set_wire_rc -clock -layer M5

# Free the SLVT buffers for the tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $clock_buffers

# Take the memories' clock pins off the clock net, because the tree builder would give
# them a tree of their own, clocked far ahead of the registers
set clock_net [[$block findBTerm clk] getNet]
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_clock_pins $iterm
  }
}
foreach iterm $memory_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $memory_clock_pins] memory clock pins taken off the tree"

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew 30 -max_sink_slew 55 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts

# Collect the ungated tree inputs, where a memory may hang without a change of function
proc ungated_inputs {} {
  set inputs {}
  set nets [list $::clock_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
          lappend inputs $iterm
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  return $inputs
}

# Find the ungated tree input near a point whose arrival at SS is nearest a time
proc nearest_feed {inputs point_x point_y time} {
  set nearby {}
  foreach input $inputs {
    lassign [$input getAvgXY] found x y
    lappend nearby [list [expr {hypot($x - $point_x, $y - $point_y)}] $input]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $nearby] 0 29] {
    set input [lindex $candidate 1]
    set arrival [clock_arrival [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] ss]
    if {$arrival eq ""} continue
    set miss [expr {abs($arrival - $time)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $input]
    }
  }
  return $best
}

# Feed each memory buffer from the net that clocks its memory 25 ps ahead of the
# register mean, so that the memories' input hold needs fewer buffers
proc feed_memories {} {
  set lead 25.0
  set inputs [ungated_inputs]
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival clk ss] - $lead}]
  puts [format "cts: memory clock target %.1f ps at SS" $target]
  foreach iterm $::memory_clock_pins {
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set buffer_input [$buffer findITerm A]
    set stage_delay [expr {[clock_arrival [get_pins [[$iterm getInst] getName]/clk] ss] \
      - [clock_arrival [get_pins [$buffer getName]/A] ss]}]
    lassign [$buffer_input getAvgXY] found x y
    lassign [nearest_feed $inputs $x $y [expr {$target - $stage_delay}]] miss input
    set net [$input getNet]
    if {$net ne [$buffer_input getNet]} {
      $buffer_input disconnect
      $buffer_input connect $net
    }
    puts [format "cts: %s buffer %.1f ps, fed from %s, %.1f ps off" \
      [[$iterm getInst] getName] $stage_delay [$net getName] $miss]
  }
  estimate_parasitics -placement
}

# Give each memory clock pin a buffer of its own near the pin, because the pin's 25 fF
# would slow a shared net and every register behind it
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set memory_buffer BUFx8_ASAP7_75t_SL
set dbu [$block getDbUnitsPerMicron]
set inputs [ungated_inputs]
foreach iterm $memory_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set memory [[$iterm getInst] getName]
  $iterm connect [[lindex [nearest_feed $inputs $pin_x $pin_y 0] 1] getNet]
  insert_buffer -buffer_cell $memory_buffer -load_pins [get_pins $memory/clk] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clock_memory_buffer -net_name clock_memory_net
}
feed_memories
set_dont_use $clock_buffers

# Route the trunk from the port to its first branch at double width and spacing
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set net $clock_net
while {$net ne ""} {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set net ""
  if {[llength $loads] == 1} {
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    puts "cts: trunk continues on [$net getName]"
  }
}

# Count port budgets from the built tree
set ::clock_tree_built 1
source constraints/bromo_rte.sdc
estimate_parasitics -placement
puts [format "cts: before repair, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup, which the slow corner binds, and feed the memories again twice, because
# repair skews the tree and each move changes the buffer's own delay
repair_timing -setup
detailed_placement
feed_memories
feed_memories

# Repair hold with a margin, which the fast corner binds, and sum the new cells' area
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}

# Report the stage
estimate_parasitics -placement
set stage cts
source flow/clock_report.tcl
source flow/stage_report.tcl

# Save the stage
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
