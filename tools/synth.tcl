# Bromo-RTE synthesis script

# Read the arguments: output folder and design description
lassign $argv output_dir design_file
set top bromo_rte
set netlist $output_dir/$top.v
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
puts "synth: $top into $output_dir"

# Take the RTL list from the design description
set handle [open $design_file]
set description [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list]} {
  error "synth: no file list in $design_file"
}
set rtl_files [regexp -all -inline {[^",\s]+} $file_list]
foreach rtl $rtl_files {
  if {![file exists $rtl]} { error "synth: missing RTL file $rtl" }
}

# Read the slow corner, LVT first, then RVT and the SLVT clock gate
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# Read the memories last, because the first library sets the time unit
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Read the layers and cell sizes for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
source $platform/setRC.tcl

# Bar cells without a scan twin, clock gates, latches and the kit's slivers
set_dont_use {*_ASAP7_75t_SL DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Read the RTL
read_rtl -top $top $rtl_files

# Keep every register by name, and store values uninverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain as in the functional mode
set_thread_count $::env(THREADS)
read_sdc -read_dir /opt/signoff constraints/bromo_rte.sdc

# Keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_SL" *]
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

# Build and write the netlist and its stages
synthesize -stages $output_dir/stages
report_results
report_cell_usage > $output_dir/cell_usage.rpt
report_checks -path_count 20 > $output_dir/paths.rpt
write_register_record $output_dir/registers.tsv
write_netlist $netlist
puts "synth: wrote $netlist"
