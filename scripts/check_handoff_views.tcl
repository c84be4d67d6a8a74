# Hand-off abstract and timing views check

set platform $::env(FLOW_HOME)/platforms/asap7
set handoff_dir $::env(HANDOFF_DIR)
set top bromo_rte

# Read the kit's technology and the block's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $handoff_dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "check_views: FAIL, no macro $top in $handoff_dir/$top.lef"
  exit 1
}

# List the abstract's signal pins
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
puts "check_views: LEF macro $top, [format %.3f [expr {[$master getWidth] / 1000.0}]] by [format %.3f [expr {[$master getHeight] / 1000.0}]] um, [llength $lef_pins] signal pins, supplies [lsort $supplies]"

# Hold each corner's timing view to the abstract's pins
set failed 0
foreach corner {ss tt ff} {
  set library [read_liberty $handoff_dir/${top}_$corner.lib]
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$cell eq ""} {
    puts "check_views: FAIL, no cell $top in ${top}_$corner.lib"
    set failed 1
    continue
  }
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    if {![regexp {^(\S+)\[\d+\]$} $name] && [llength [get_lib_pins -quiet ${top}_$corner/$top/${name}\[*\]]]} continue
    lappend lib_pins $name
  }
  set lib_pins [lsort $lib_pins]
  if {$lib_pins ne $lef_pins} {
    puts "check_views: FAIL, ${top}_$corner.lib has [llength $lib_pins] pins against [llength $lef_pins] in the LEF"
    set failed 1
    continue
  }
  puts "check_views: ${top}_$corner.lib loads, its [llength $lib_pins] pins match the LEF"
}
exit $failed
