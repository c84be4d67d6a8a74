# Bromo-RTE layout setup

# Locate the kit and the build folder
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(FLOW_BUILD)
set top bromo_rte
set_thread_count $::env(THREADS)

# Read the technology, the cells of three thresholds and the memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# Read the slow, fast and typical corners, or the one that CORNER names
set corners {ss ff tt}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
  }

  # Give every corner the memories' typical view
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# Set wire parasitics, and give the power layers a resistance
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147

# Bar SLVT, cells without a scan twin, clock gates, latches and slivers
set_dont_use {*_ASAP7_75t_SL DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Load a saved stage with its constraints and layers
proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_sdc constraints/bromo_rte.sdc
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# List the scan_en tree's repeaters from the port down, each with its output net
proc scan_enable_tree {} {
  set parts {}
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst getFirstOutput] getNet]
        lappend parts $inst $output
        lappend next $output
      }
    }
    set nets $next
  }
  return $parts
}

# Read the worst slew over the pins of a net
proc worst_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Upsize the scan_en tree's buffers whose nets pass a slew bound, by one size
proc upsize_scan_enable_tree {bound} {
  set count 0
  foreach {inst net} [scan_enable_tree] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [string match BUFx16f* $master] || [worst_net_slew $net] <= $bound} continue
    set larger [expr {[string match BUFx12f* $master] ? "BUFx16f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $larger]
    $inst setDoNotTouch $kept
    incr count
  }
  return $count
}

# Read the clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
