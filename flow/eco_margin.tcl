# Bromo-RTE margin ECO

source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc constraints/bromo_rte.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir
set started [clock seconds]

# Slack to reach at SS and FF, in ps, against the extraction that sign-off makes
set setup_margin 14
set hold_margin 14

# Extract the routed wires as sign-off does and read them for both corners. The
# router's own extraction reads the worst setup and hold paths 6 to 7 ps better
# than sign-off on the same layout, so the ECO times on the open extractor's result.
proc read_parasitics {name} {
  set def $::build_dir/$name.def
  set spef $::build_dir/$name.spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_init flow/extract_rc.tcl > $::build_dir/${name}_extract.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  file delete $def
}

# Read setup at SS, hold at FF and the limit counts, and print them
proc timing_state {label} {
  set state [dict create \
    setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
    hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] \
    hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]] \
    setup_under [llength [find_timing_paths -path_delay max -scene ss -slack_max $::setup_margin \
      -group_path_count 100000]] \
    hold_under [llength [find_timing_paths -path_delay min -scene ff -slack_max $::hold_margin \
      -group_path_count 100000]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  dict with state {
    puts [format "eco_margin: %s, setup WNS %.1f ps (TNS %.1f) at SS, hold WNS %.1f ps (TNS %.1f) at FF" \
      $label $setup_wns $setup_tns $hold_wns $hold_tns]
    puts "eco_margin: $label, $setup_under setup and $hold_under hold endpoints under the margins,\
      $slew slew, $capacitance capacitance and $fanout fanout violations"
  }
  return $state
}

# Write the three worst setup paths at SS and hold paths at FF
proc worst_paths {label} {
  report_checks -path_delay max -scene ss -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
    > $::report_dir/eco_margin_${label}_setup.rpt
  report_checks -path_delay min -scene ff -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
    > $::report_dir/eco_margin_${label}_hold.rpt
}

# Note each cell's master and place, fillers left out
proc cell_places {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Sort the cells into added, resized, moved and removed against a note of cell_places
proc cell_changes {cells} {
  set changes [dict create added {} resized {} moved {} removed {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      dict lappend changes resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $cells] {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Print the cells of release 1.0 that stand elsewhere than it has them
proc report_moved {label} {
  set moved [dict get [cell_changes $::start_cells] moved]
  puts "eco_margin: after $label, [llength $moved] cells of release 1.0 moved: [lrange $moved 0 9]"
}

# List a net's pins, as a key that changes when any connection does
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Find the same cell in the next faster threshold, which has the same footprint
proc faster_master {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return [[ord::get_db] findMaster $faster]
  }
  return NULL
}

# Swap the slowest logic cell of the worst setup path at SS to a faster threshold,
# until the path meets the margin. Repair leaves the port buffers alone, because they
# are dont_touch, and the worst path runs from rst_n through one of them.
proc swap_thresholds {limit} {
  set swapped {}
  for {set round 1} {$round <= $limit} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -scene ss -group_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $::setup_margin} break
    set chosen ""
    set chosen_delay -1.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$previous ne "" && $inst ne "NULL" && [sta::pin_direction $pin] eq "output"} {
        set master [$inst getMaster]
        if {![$master isSequential] && [faster_master $master] ne "NULL" && $arrival - $previous > $chosen_delay} {
          set chosen $inst
          set chosen_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$chosen eq ""} break
    set old [[$chosen getMaster] getName]
    set kept [$chosen isDoNotTouch]
    $chosen setDoNotTouch 0
    $chosen swapMaster [faster_master [$chosen getMaster]]
    $chosen setDoNotTouch $kept
    lappend swapped [$chosen getName]
    puts [format "eco_margin: %s %s to %s on a path of %.1f ps slack, its stage %.1f ps" \
      [$chosen getName] $old [[$chosen getMaster] getName] [get_property $path slack] $chosen_delay]
  }
  return $swapped
}

# List the clock tree's ungated leaf nets that clock only flops, with the place of each
# driver, in um. Leaves that also reach clock gates sit higher in the tree: a spare
# flop on one was clocked 100 ps before the other registers.
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_*_clk [[$driver getInst] getName]]} continue
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      if {[regexp {^S?DFF|^SDFH} [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      } else {
        incr others
      }
    }
    if {$flops == 0 || $others > 0} continue
    lassign [[$driver getInst] getLocation] x y
    lappend leaves $net [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
  }
  return $leaves
}

# Find the leaf net whose driver is nearest a point
proc nearest_clock_leaf {leaves x y} {
  set best NULL
  set best_distance 1e9
  foreach {net dx dy} $leaves {
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Count the standard cells in bins of 5 um, to find where the logic is
proc logic_bins {} {
  set bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lassign [$inst getLocation] x y
    dict incr bins "[expr {int($x / double($::dbu) / 5)}] [expr {int($y / double($::dbu) / 5)}]"
  }
  return $bins
}

# Count the cells of the bins around a point, in a square of 20 um
proc logic_near {bins x y} {
  set count 0
  set column [expr {int($x / 5)}]
  set row [expr {int($y / 5)}]
  for {set i -2} {$i < 2} {incr i} {
    for {set j -2} {$j < 2} {incr j} {
      set key "[expr {$column + $i}] [expr {$row + $j}]"
      if {[dict exists $bins $key]} {
        incr count [dict get $bins $key]
      }
    }
  }
  return $count
}

# List the macros' boxes, in um
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
  }
  return $boxes
}

# Tell whether a point keeps clear of every macro by a distance, in um
proc clear_of_macros {boxes x y clearance} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
      return 0
    }
  }
  return 1
}

# Time the released layout on sign-off's extraction
read_parasitics eco_margin_before
set before [timing_state before]
worst_paths before

# Take the fillers out, then note each cell's master and place and each net's pins
remove_fillers
set start_cells [cell_places]
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set connections [$net getName] [net_pins $net]
}
global_route -start_incremental

# Speed up the worst setup paths by threshold alone, which moves no cell
set swapped [swap_thresholds 40]
puts "eco_margin: [llength $swapped] cells swapped to a faster threshold"

# Repair what the swaps left, without moving cells or touching the clock tree. Cells
# keep their footprints, so that no cell of release 1.0 has to move.
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_placing_again -skip_cell_moves -skip_last_gasp \
    -match_cell_footprint
}

# Pad only the ends that miss the hold margin. Without -hold_missed_only the repair
# also pads ends that meet it narrowly, which once took 4,082 buffers for 46 ends.
# Release 1.0's cells are dont_touch meanwhile, because the repair otherwise upsizes
# 63 of its hold buffers, and 30 of them then move.
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_placing_again -skip_cell_moves
foreach inst $held {
  $inst setDoNotTouch 0
}
set repaired [timing_state repaired]

# Lay out spare islands on a 50 um grid over the core, each moved to the nearest
# place within 20 um that has logic around it, keeps 8 um clear of the macros and
# 30 um from the last island. The channels between facing macros are 13 um wide, so
# no island lands in one, where the macros' pins need the tracks.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pitch 50.0
set bins [logic_bins]
set macros [macro_boxes]
set islands {}
for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
  for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
    set best ""
    set best_distance 1e9
    for {set dx -20} {$dx <= 20} {incr dx 2} {
      for {set dy -20} {$dy <= 20} {incr dy 2} {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {$px < $core_x0 + 8 || $px > $core_x1 - 8 || $py < $core_y0 + 4 || $py > $core_y1 - 4} continue
        if {[logic_near $bins $px $py] < 60 || ![clear_of_macros $macros $px $py 8.0]} continue
        set crowded 0
        foreach other $islands {
          if {abs([lindex $other 0] - $px) + abs([lindex $other 1] - $py) < 30} {
            set crowded 1
          }
        }
        if {$crowded} continue
        set distance [expr {abs($dx) + abs($dy)}]
        if {$distance < $best_distance} {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      lappend islands $best
    } else {
      puts [format "eco_margin: no spare island near (%.0f, %.0f), which lies on macros or has no logic" $x $y]
    }
  }
}

# Build each island: a low tie and gates whose inputs it holds, outputs left open.
# The kit has no two-input multiplexer cell, so AO22 stands in for one.
# The flop's clock joins the nearest leaf of the clock tree, since a flop with a
# tied clock is an unclocked register to the timer.
set island_cells {
  inverter_0 INVx2 inverter_1 INVx2 buffer_0 BUFx2 buffer_1 BUFx2 nand_0 NAND2x1 nand_1 NAND2x1
  nor_0 NOR2x1 nor_1 NOR2x1 and AND2x2 or OR2x2 xor XOR2x1 mux AO22x1 flop SDFHx1
}
set leaves [clock_leaves]
set island 0
set handle [open $report_dir/eco_margin_spares.rpt w]
foreach place $islands {
  lassign $place x y
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] spare_${island}_tie]
  set low [odb::dbNet_create $block spare_${island}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {name cell} $island_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_R] spare_${island}_$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
      if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [nearest_clock_leaf $leaves $x $y]
      } else {
        $iterm connect $low
      }
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  puts $handle [format "spare_%d %.1f %.1f" $island $x $y]
  incr island
}
close $handle
puts "eco_margin: $island spare islands of [expr {[llength $island_cells] / 2}] cells and a tie each"

# Put back any cell of release 1.0 that the repair moved, since its cells keep their
# footprints, then legalize only the new cells with all of release 1.0's locked in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    puts "eco_margin: $name put back where release 1.0 has it"
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_moved "detailed placement"

# Collect the nets of changed cells and the nets whose pins changed, new nets among them
set changes [cell_changes $start_cells]
set touched [dict create]
set reshaped {}
foreach name [dict get $changes resized] {
  set old [lindex [dict get $start_cells $name] 0]
  set new [[[$block findInst $name] getMaster] getName]
  if {[regsub {_ASAP7_75t_S?[RL]$} $old {} ] ne [regsub {_ASAP7_75t_S?[RL]$} $new {}]} {
    lappend reshaped $name
  }
}
foreach name [concat [dict get $changes added] [dict get $changes moved] $reshaped] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
puts "eco_margin: [llength [dict get $changes added]] cells added,\
  [llength [dict get $changes resized]] resized, [llength [dict get $changes moved]] moved,\
  [llength [dict get $changes removed]] removed, [dict size $touched] nets touched"

# Destroy the touched nets' wires and route them again globally. A clock leaf that
# gained a spare flop keeps its wire and only gains a branch to it, so that the clock
# of release 1.0's registers on that leaf stays as it was.
set rerouted $touched
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
report_moved "global route"

# Route in detail, in up to three rounds. Where the router stops on a pin that it
# cannot reach (DRT-1231) or leaves violations, destroy the wires of the touched nets
# among those named, or of every net named if none was touched, and route again.
set drc_report $report_dir/eco_margin_drc.rpt
set clean 0
set markers 0
for {set round 1} {$round <= 3 && !$clean} {incr round} {
  file delete $drc_report
  set failed [catch {
    with_output_to_variable route_log {
      detailed_route -output_drc $drc_report -verbose 1
    }
  } message]
  puts $route_log
  set markers 0
  set named [dict create]
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set markers [regexp -all -line {^\s*violation type} $text]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      dict set named $name 1
    }
  }
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} "$route_log\n$message"] {
    set term [$block findITerm $pin]
    if {$term eq "NULL"} {
      set term [$block findBTerm $pin]
    }
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      dict set named [[$term getNet] getName] 1
    }
  }
  if {$failed} {
    puts "eco_margin: detailed route round $round stopped: $message"
  } else {
    puts "eco_margin: detailed route round $round left $markers violations"
  }
  set clean [expr {!$failed && $markers == 0}]
  if {$clean} continue
  set chosen [dict create]
  foreach name [dict keys $named] {
    if {[dict exists $touched $name]} {
      dict set chosen $name 1
    }
  }
  if {![dict size $chosen]} {
    set chosen $named
  }
  if {![dict size $chosen]} {
    error "eco_margin: detailed route round $round failed and names no net"
  }
  foreach name [dict keys $chosen] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    dict set rerouted $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_margin: wires of [dict size $chosen] of [dict size $named] named nets destroyed"
}
if {!$clean} {
  error "eco_margin: detailed route not clean after three rounds"
}
report_moved "detailed route"

# Fill the rows again and join the supply pins
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Write the final database, DEF and netlist
file mkdir $build_dir/final
write_db $build_dir/final/$top.odb
write_def $build_dir/final/$top.def
write_verilog $build_dir/final/$top.v

# Time the result on sign-off's extraction
read_parasitics eco_margin_after
set after [timing_state after]
worst_paths after

# List what changed since release 1.0
set changes [cell_changes $start_cells]
set handle [open $report_dir/eco_margin_changes.rpt w]
foreach kind {added resized moved removed} {
  foreach name [dict get $changes $kind] {
    puts $handle "$kind $name"
  }
}
foreach name [lsort [dict keys $rerouted]] {
  puts $handle "rerouted $name"
}
close $handle
set masters [dict create]
foreach name [dict get $changes added] {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
foreach master [lsort [dict keys $masters]] {
  puts "eco_margin: added [dict get $masters $master] $master"
}
set lines [list \
  [format "setup_wns_before_ps %.1f" [dict get $before setup_wns]] \
  [format "setup_wns_after_ps %.1f" [dict get $after setup_wns]] \
  [format "hold_wns_before_ps %.1f" [dict get $before hold_wns]] \
  [format "hold_wns_after_ps %.1f" [dict get $after hold_wns]] \
  "setup_under_margin_before [dict get $before setup_under]" \
  "setup_under_margin_after [dict get $after setup_under]" \
  "hold_under_margin_before [dict get $before hold_under]" \
  "hold_under_margin_after [dict get $after hold_under]" \
  "spare_islands $island" \
  "cells_swapped [llength $swapped]" \
  "cells_added [llength [dict get $changes added]]" \
  "cells_resized [llength [dict get $changes resized]]" \
  "cells_moved [llength [dict get $changes moved]]" \
  "cells_removed [llength [dict get $changes removed]]" \
  "nets_rerouted [dict size $rerouted]" \
  "router_violations $markers"]
set handle [open $report_dir/eco_margin.rpt w]
foreach line $lines {
  puts $handle $line
  puts "eco_margin: $line"
}
close $handle
puts "eco_margin: run time [expr {[clock seconds] - $started}] s"

# Fail under the 10 ps that the ECO must keep at SS and FF
if {[dict get $after setup_wns] < 10} {
  error [format "eco_margin: setup WNS %.1f ps at SS" [dict get $after setup_wns]]
}
if {[dict get $after hold_wns] < 10} {
  error [format "eco_margin: hold WNS %.1f ps at FF" [dict get $after hold_wns]]
}
