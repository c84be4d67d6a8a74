# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]

# Follow a port buffer to the net of the clock gate enables
while {[$scan_enable_net getITermCount] == 1} {
  set port_buffer [[lindex [$scan_enable_net getITerms] 0] getInst]
  set lib_cell [lindex [get_lib_cells -quiet */[[$port_buffer getMaster] getName]] 0]
  if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
    break
  }
  set scan_enable_net [[$port_buffer getFirstOutput] getNet]
}

# Collect the flip-flops
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend flops $inst
  }
}
puts "scan_swap: [llength $flops] flip-flops found"

# Pair each flop with the scan twin of its size and Vt
set swaps {}
set strays {}
set already_scan 0
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDFHx[1-4]_ASAP7_75t_} $master_name]} {
    incr already_scan
  } elseif {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> size vt]} {
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
      lappend strays "[$inst getName] ($master_name, no SDFHx${size}_ASAP7_75t_${vt} loaded)"
    } else {
      lappend swaps $inst $scan_master
    }
  } else {
    lappend strays "[$inst getName] ($master_name)"
  }
}

# Stop on flops without a scan twin
if {[llength $strays]} {
  foreach stray [lrange $strays 0 19] {
    puts "scan_swap: no scan twin for $stray"
  }
  error "scan_swap: [llength $strays] flip-flops have no scan twin"
}

# Replace each flop by its twin under the same name
# The masters differ in their pin lists, so dbInst swapMaster refuses them.
set swapped {}
foreach {inst scan_master} $swaps {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict incr swapped [$scan_master getName]
}

# Report the swap
dict for {master count} $swapped {
  puts "scan_swap: $count flops to $master"
}
puts "scan_swap: [expr {[llength $swaps] / 2}] swapped, $already_scan already scan flops, SE on [$scan_enable_net getName]"
