# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set chain_count 32

# Tell a buffer or an inverter by its Liberty function
proc scan_is_repeater {inst} {
  set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$lib_cell eq ""} {
    return 0
  }
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

# Remove a tie, buffer or inverter whose output no longer drives anything
proc scan_remove_dead_driver {net} {
  if {[$net getBTermCount] > 0 || [$net getITermCount] > 1} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![string match *TIE* [[$inst getMaster] getType]] && ![scan_is_repeater $inst]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dead_driver $input
  }
}

# Split placed loads into compact groups of at most fanout
# Each cut halves the group count across the wider side of the loads' bounding box.
proc scan_cluster {loads fanout} {
  set count [llength $loads]
  if {$count <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {($groups / 2) * $fanout}]
  return [concat [scan_cluster [lrange $sorted 0 [expr {$cut - 1}]] $fanout] [scan_cluster [lrange $sorted $cut end] $fanout]]
}

# Find the slice stripes from the placed macros
# Each macro sits two levels below its slice (memory wrapper, then macro), so the
# path above those levels names the stripe that holds it.
set stripes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set slice [regsub {[./][^./]+[./][^./]+$} [$inst getName] ""]
  set box [$inst getBBox]
  if {[dict exists $stripes $slice]} {
    lassign [dict get $stripes $slice] west east
    dict set stripes $slice [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}] $slice]
  } else {
    dict set stripes $slice [list [$box xMin] [$box xMax] $slice]
  }
}
if {[dict size $stripes] == 0} {
  error "scan_stitch: no placed macros to find the stripes by"
}
set stripes [lsort -integer -index 0 [dict values $stripes]]

# Check that the stripes do not overlap
set boundaries {}
for {set index 1} {$index < [llength $stripes]} {incr index} {
  lassign [lindex $stripes [expr {$index - 1}]] west_start west_end west_name
  lassign [lindex $stripes $index] east_start east_end east_name
  if {$east_start < $west_end} {
    error "scan_stitch: stripes $west_name and $east_name overlap in x"
  }
  lappend boundaries $east_start
}
foreach stripe $stripes {
  lassign $stripe west east name
  puts [format "scan_stitch: stripe %s from %.2f to %.2f um" $name [expr {double($west) / $units}] [expr {double($east) / $units}]]
}

# Collect the scan flops with their placed centres
set flops {}
set strays {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    lappend strays "[$inst getName] ([$master getName])"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $x $y $inst $x]
}
if {[llength $strays]} {
  foreach stray [lrange $strays 0 19] {
    puts "scan_stitch: not a scan flop: $stray"
  }
  error "scan_stitch: [llength $strays] flip-flops are not scan flops; source scan_swap.tcl first"
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
  error "scan_stitch: only $flop_count scan flops for $chain_count chains"
}

# Once the clock tree is built, order by the cell that drives each flop's clock, so
# that the flops of one leaf follow each other and a shift path seldom crosses from
# one branch of the tree to another, where skew calls for hold buffers. Each leaf
# takes its driver's place, and its flops keep their order by place within it. A flop
# still joins the stripe where it stands, so that no chain enters a stripe twice.
set scan_order [expr {[info exists ::scan_order] ? $::scan_order : "place"}]
if {$scan_order eq "clock"} {
  set leaf_numbers [dict create]
  set keyed {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 0 $flops]] {
    lassign $flop x y inst
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: the clock of [$inst getName] has no driver"
    }
    set leaf [[$driver getInst] getName]
    if {![dict exists $leaf_numbers $leaf]} {
      dict set leaf_numbers $leaf [dict size $leaf_numbers]
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set number [expr {[dict get $leaf_numbers $leaf] % 1000}]
    lappend keyed [list [expr {$leaf_x * 1000 + $number}] [expr {$leaf_y * 1000 + $number}] $inst $x]
  }
  set flops $keyed
  puts "scan_stitch: ordering by the clock tree, [dict size $leaf_numbers] clock drivers"
}

# Order the scan ports west to east by the x of scan_in
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  lappend ports [list [[$scan_in getBBox] xMin] $chain]
}
set port_order {}
foreach entry [lsort -integer -index 0 $ports] {
  lappend port_order [lindex $entry 1]
}

# Cut the flops, sorted by x, into balanced chains
# Stripes are x intervals, so a chain cut from the sorted list enters each stripe
# once. Within each stripe a chain runs north up its western half and back south
# down its eastern half, so both of its ends lie near the scan pins on the south edge.
set flops [lsort -integer -index 0 $flops]
set base_length [expr {$flop_count / $chain_count}]
set longer_chains [expr {$flop_count % $chain_count}]
set start 0
set chains {}
for {set rank 0} {$rank < $chain_count} {incr rank} {
  set length [expr {$base_length + ($rank < $longer_chains)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set portions {}
  foreach flop $members {
    set stripe 0
    foreach boundary $boundaries {
      if {[lindex $flop 3] >= $boundary} {
        incr stripe
      }
    }
    dict lappend portions $stripe $flop
  }

  set order {}
  dict for {stripe portion} $portions {
    set half [expr {([llength $portion] + 1) / 2}]
    set north [lsort -integer -index 1 [lrange $portion 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $portion $half end]]
    foreach flop [concat $north $south] {
      lappend order [lindex $flop 2]
    }
  }
  lappend chains [list [lindex $port_order $rank] [dict keys $portions] $order]
}

# Undo an earlier stitch, so that a second run orders the chains by the latest placement
# Nets are kept by name, since removing one dead repeater can take a listed net with it.
set stitched_nets {}
foreach flop $flops {
  set scan_input [[lindex $flop 2] findITerm SI]
  if {[$scan_input getNet] ne "NULL"} {
    lappend stitched_nets [[$scan_input getNet] getName]
    $scan_input disconnect
  }
}
foreach name [lsort -unique $stitched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    scan_remove_dead_driver $net
  }
}
if {[llength $stitched_nets]} {
  puts "scan_stitch: [llength $stitched_nets] SI pins of an earlier stitch disconnected"
}

# Stitch each chain from scan_in through SI and QN to scan_out
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
foreach chain_entry $chains {
  lassign $chain_entry chain stripe_list order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $net
    }
  }

  # Find what drives scan_out behind its port buffers and repair inverters
  # Stop at a net with other loads, because timing-driven placement can hang logic on a
  # repeater behind scan_out, and moving that repeater's input would change the logic.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  set sink ""
  set driver [$old_net getFirstOutput]
  while {$driver ne "NULL" && [scan_is_repeater [$driver getInst]]
         && [$old_net getITermCount] + [$old_net getBTermCount] == 2} {
    set sink [[$driver getInst] findITerm A]
    set old_net [$sink getNet]
    set driver [$old_net getFirstOutput]
  }
  if {$driver ne "NULL"} {
    set driver_master [[$driver getInst] getMaster]
    if {![string match *TIE* [$driver_master getType]] && ![string match SDFH* [$driver_master getName]]
        && ![scan_is_repeater [$driver getInst]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName], neither a tie nor a chain"
    }
  }

  # Give scan_out its own buffer where it sits on the tie net
  if {$sink eq ""} {
    $scan_out disconnect
    if {[$old_net getName] eq [$scan_out getName]} {
      $old_net rename "scan_out_tie_$chain"
    }
    set port_net [odb::dbNet_create $block [$scan_out getName]]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
    set pin_box [$scan_out getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    set sink [$buffer findITerm A]
  }

  # Drive scan_out from the last flop and drop the tie. Placement keeps the port
  # buffer dont_touch, so lift that for the new connection.
  set kept [[$sink getInst] isDoNotTouch]
  [$sink getInst] setDoNotTouch 0
  $sink disconnect
  $sink connect $net
  [$sink getInst] setDoNotTouch $kept
  scan_remove_dead_driver $old_net
}

# Keep the scan_en tree of the first stitch when only the chains are ordered again
if {$scan_order eq "clock"} {
  set tree_summary "kept from the first stitch"
} else {

  # Take down the repeaters that placement hung on scan_en
  # Timing-driven placement buffers the net its own way, with inverter pairs and small
  # buffers that later repairs resize and rebuffer, and such a tree reached 342 ps of slew
  # at SE pins against their 320 ps limit once routed. The stitch therefore always builds
  # the tree below, and marks it dont_touch to keep it through later repairs.
  set leaf_fanout 16
  set trunk_fanout 6
  set leaf_master [$db findMaster BUFx6f_ASAP7_75t_R]
  set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
  set scan_enable_net [[$block findBTerm scan_en] getNet]
  set sinks {}
  set repeaters {}
  set nets [list [list $scan_enable_net 0]]
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net parity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![scan_is_repeater $inst]} {
          if {$parity} {
            error "scan_stitch: [$inst getName] gets scan_en inverted"
          }
          lappend sinks $iterm
          continue
        }
        set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        lappend next [list [[$inst getFirstOutput] getNet] [expr {($parity + [get_property $lib_cell is_inverter]) % 2}]]
        lappend repeaters $inst
      }
    }
    set nets $next
  }
  foreach inst $repeaters {
    $inst setDoNotTouch 0
    [[$inst getFirstOutput] getNet] setDoNotTouch 0
  }
  foreach inst $repeaters {
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "scan_stitch: scan_en had [llength $repeaters] repeaters, [llength $sinks] pins"

  # Buffer scan_en as a placed tree
  set loads {}
  foreach iterm $sinks {
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $scan_enable_net
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $x $y $iterm]
  }
  set tree_loads [llength $loads]
  set level 0
  set tree_buffers 0
  set tree_parts {}
  if {$tree_loads <= $leaf_fanout} {
    set loads {}
  }
  while {[llength $loads] > 1} {
    set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
    set fanout [expr {$level == 0 ? $leaf_fanout : $trunk_fanout}]
    set drivers {}
    set index 0
    foreach group [scan_cluster $loads $fanout] {
      set name "scan_en_tree_${level}_${index}"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set x_sum 0
      set y_sum 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $net
        incr x_sum $x
        incr y_sum $y
      }
      set x [expr {$x_sum / [llength $group]}]
      set y [expr {$y_sum / [llength $group]}]
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree_parts $buffer $net
      lappend drivers [list $x $y [$buffer findITerm A]]
      incr index
      incr tree_buffers
    }
    set loads $drivers
    incr level
  }
  foreach load $loads {
    [lindex $load 2] connect $scan_enable_net
  }
  foreach part $tree_parts {
    $part setDoNotTouch 1
  }
  if {$tree_buffers > 0} {
    set tree_summary "$tree_loads pins through $tree_buffers new buffers in $level levels"
  } else {
    set tree_summary "left unbuffered, $tree_loads loads on [$scan_enable_net getName]"
  }
  puts "scan_stitch: scan_en $tree_summary"
}

# Write the chain report
set report_folder [expr {[info exists ::build_dir] ? $::build_dir : "."}]
set report_path [file join $report_folder reports scan_chains.rpt]
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "scan chains: $chain_count, scan flops: $flop_count, stripes: [llength $stripes]"
puts $report "scan_en tree: $tree_summary"
puts $report "every SDFH output is QN, so a chain of odd length inverts the pattern"
puts $report "each chain lists its flops in shift order with their placed x and y in um"
puts $report ""
puts $report [format "%-6s %-8s %-7s %s" chain length parity stripes]
set lengths {}
foreach chain_entry [lsort -integer -index 0 $chains] {
  lassign $chain_entry chain stripe_list order
  set length [llength $order]
  lappend lengths $length
  set parity [expr {$length % 2 ? "odd" : "even"}]
  puts $report [format "%-6d %-8d %-7s %s" $chain $length $parity [join $stripe_list ,]]
}
foreach chain_entry [lsort -integer -index 0 $chains] {
  lassign $chain_entry chain stripe_list order
  puts $report ""
  puts $report "chain $chain order: scan_in\[$chain\]"
  set position 0
  foreach inst $order {
    set box [$inst getBBox]
    puts $report [format "  %d %s %.2f %.2f" $position [$inst getName] [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
    incr position
  }
  puts $report "  scan_out\[$chain\]"
}
close $report
puts "scan_stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, report in $report_path"
