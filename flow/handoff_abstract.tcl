# Bromo-RTE abstract, LVS netlist and pin table

source flow/setup.tcl
read_db $build_dir/final/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Write the abstract
set lef $handoff_dir/$top.lef
write_abstract_lef $lef
puts "handoff: $lef"

# Collect the M9 straps of each supply net from the layout
set straps [dict create]
foreach net_name {VDD VSS} {
  dict set straps $net_name {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Collect the M9 port shapes of each supply pin from the abstract
set handle [open $lef]
set pin ""
set layer ""
set ports [dict create VDD {} VSS {}]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$pin in {VDD VSS} && $layer eq "M9" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    dict lappend ports $pin [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
}
close $handle

# Fail unless every strap is a port of its pin, because the top joins the block only there
foreach net_name {VDD VSS} {
  set missing 0
  foreach strap [dict get $straps $net_name] {
    if {$strap ni [dict get $ports $net_name]} {
      incr missing
    }
  }
  set count [llength [dict get $straps $net_name]]
  puts "handoff: $net_name has $count M9 straps, [llength [dict get $ports $net_name]] M9 port shapes in the abstract, $missing straps missing"
  if {$missing || !$count} {
    error "handoff: the abstract lacks $missing of the $count M9 straps of $net_name"
  }
}

# Write the netlist with supply pins for LVS
write_verilog -include_pwr_gnd $handoff_dir/${top}_lvs.v
puts "handoff: $handoff_dir/${top}_lvs.v"

# Name the interface of each port by its prefix
set interfaces {
  ack_ ACK/config
  app_ append
  dreq_ {DMA request}
  drsp_ {DMA response}
  seg_ segment
  cpl_ completion
  clk clock
  rst_n reset
  scan_ scan
}
proc interface_of {name} {
  foreach {prefix interface} $::interfaces {
    if {[string first $prefix $name] == 0} {
      return $interface
    }
  }
  error "handoff: pin $name belongs to no interface"
}

# Find each signal pin's side, layer and centre
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "handoff: pin $name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list \
    left [expr {$x - [$die xMin]}] \
    right [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] \
    top [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set along [expr {$side in {left right} ? $y : $x}]
  lappend rows [list $side $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] [interface_of $name]]
}

# Write the table side by side, each side in order along its edge
set table $handoff_dir/${top}_pins.tsv
set handle [open $table w]
puts $handle [join {pin direction interface side layer x_um y_um} "\t"]
set count 0
foreach side {left top right bottom} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side along name direction layer x y interface
    puts $handle [join [list $name $direction $interface $side $layer $x $y] "\t"]
    incr count
  }
}
foreach net_name {VDD VSS} {
  set interface [expr {$net_name eq "VDD" ? "power" : "ground"}]
  puts $handle [join [list $net_name inout $interface face M9 - -] "\t"]
}
close $handle
puts "handoff: $table with $count signal pins and the two supplies"
