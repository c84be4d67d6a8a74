# Hand-off constraints check

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set_thread_count $::env(THREADS)

# Read the kit's technology, cells and memories at SS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Read the hand-off netlist and the mode's constraints
read_verilog $::env(HANDOFF_NETLIST)
link_design bromo_rte
puts "check_sdc: reading $sdc in mode $mode"
read_sdc $sdc

# Report the clock and the slack at ideal wires
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  puts "check_sdc: FAIL, no clock clk in $sdc"
  exit 1
}
if {![get_property $clock is_propagated]} {
  puts "check_sdc: FAIL, clk is not propagated in $sdc"
  exit 1
}
puts [format "check_sdc: %s clk period %s ps, propagated" $mode [get_property $clock period]]
puts [format "check_sdc: %s setup WNS %.1f ps, hold WNS %.1f ps at SS without parasitics" $mode \
  [sta::worst_slack -max] [sta::worst_slack -min]]
puts "check_sdc: $sdc loads"
