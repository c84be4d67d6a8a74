# Clock report per sink group

# Read a setting from the environment, because the session takes no arguments
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Note a miss, so that the session fails at its end
set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "  miss: $text"
}

# Format the insertion figures of a list of sinks
proc figures {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low $mean $high [expr {$high - $low}]]
}

proc measure {} {
  set layout [setting CLOCK_LAYOUT]
  set corner [setting CLOCK_CORNER]
  set mode [setting CLOCK_MODE func]
  set spef [setting CLOCK_SPEF]
  set report_dir [setting CLOCK_REPORT_DIR build/clockcheck]
  set handoff_dir [setting CLOCK_HANDOFF_DIR]
  set max_insertion [setting CLOCK_MAX_INSERTION_PS 380]
  set max_skew [setting CLOCK_MAX_SKEW_PS 60]
  set sdc_files {func constraints/bromo_rte.sdc shift constraints/bromo_rte_shift.sdc}
  if {$corner ni {SS FF}} {
    error "CLOCK_CORNER must be SS or FF, not '$corner'"
  }
  if {![dict exists $sdc_files $mode]} {
    error "CLOCK_MODE must be func or shift, not '$mode'"
  }
  if {$layout eq "" || ![file isfile $layout]} {
    error "no layout at CLOCK_LAYOUT '$layout'"
  }
  puts "clock_report: $layout at $corner in mode $mode"
  set_thread_count [setting CLOCK_THREADS 4]

  # Read the technology, the cells and the memories
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef

  # Read one corner only, since a second corner mixes latencies in one session
  set lib_dir $platform/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib

  # Read the layout
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_def $layout
  }
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  # Read the mode's constraints with the clock propagated
  set ::clock_tree_built 1
  read_sdc [dict get $sdc_files $mode]

  # Read the extracted parasitics, or estimate them on a layout without wires
  if {$spef ne ""} {
    if {![file isfile $spef]} {
      error "no parasitics at CLOCK_SPEF '$spef'"
    }
    read_spef $spef
    set parasitics "extracted, $spef"
  } elseif {$routed} {
    error "the layout is routed, so give its extracted parasitics for $corner in CLOCK_SPEF"
  } else {
    source $platform/setRC.tcl

    # Price clock wires as M5, as the tree is routed on M4 to M7 and the platform's
    # clock estimate of 51 ohm/um is far above those layers
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # Walk the tree from the clock pin through buffers, inverters and clock gates
  set clock_port [get_ports clk]
  set clock_bterm [$block findBTerm clk]
  if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
    error "no net on the clock pin"
  }
  set tree_pins {}
  set reached [dict create]
  set kinds [dict create]
  set seen [dict create]
  set frontier [list [list [get_nets [[$clock_bterm getNet] getName]] 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net parity
      set net_name [get_full_name $net]
      if {[dict exists $seen $net_name]} continue
      dict set seen $net_name 1
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        miss "the clock drives the output port [get_full_name $port]"
      }
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend tree_pins $pin
        if {[get_property $pin is_register_clock]} {
          dict set reached [get_full_name $pin] [list $pin $parity]
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![dict exists $kinds $master]} {
          set library_cell [lindex [get_lib_cells -quiet */$master] 0]
          set kind data
          if {$library_cell eq ""} {
            set kind unknown
          } elseif {[get_property $library_cell is_buffer]} {
            set kind buffer
          } elseif {[get_property $library_cell is_inverter]} {
            set kind inverter
          } elseif {[string match ICG* $master]} {
            set kind gate
          }
          dict set kinds $master $kind
        }
        set kind [dict get $kinds $master]
        if {$kind eq "data" || ($kind eq "gate" && [get_property $pin lib_pin_name] ne "CLK")} {
          miss "the clock reaches [get_full_name $pin] ($master), which is no clock pin"
          continue
        }
        if {$kind eq "unknown"} {
          miss "no Liberty cell for [get_full_name $cell] ($master)"
          continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend tree_pins $output
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne ""} {
            lappend next [list $output_net [expr {($parity + ($kind eq "inverter")) % 2}]]
          }
        }
      }
    }
    set frontier $next
  }
  puts "clock_report: [dict size $seen] tree nets, [llength $tree_pins] pins below the clock pin, [dict size $reached] sinks reached"

  # List every flip-flop and memory clock pin by its Liberty view, so that a pin
  # that is on no net still counts
  set expected {}
  set memory_pins [dict create]
  set masters [dict create]
  set macro_count 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $masters $master]} {
      set library_cell [lindex [get_lib_cells -quiet */$master] 0]
      set is_memory [expr {$library_cell ne "" && [get_property $library_cell is_memory]}]
      set clocked [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]
      dict set masters $master [list $is_memory $clocked]
    }
    lassign [dict get $masters $master] is_memory clocked
    if {$is_memory} {
      incr macro_count
      if {!$clocked} {
        miss "memory [get_full_name $cell] has no clock pin in its Liberty view"
      }
    }
    if {!$clocked} continue
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend expected $pin
      if {$is_memory} {
        dict set memory_pins [get_full_name $pin] 1
      }
    }
  }
  if {!$macro_count} {
    miss "no memories in the layout"
  }
  puts "clock_report: [llength $expected] flip-flop and memory clock pins, [dict size $memory_pins] of them on memories"

  # Hold every sink to the tree, with the clock's rising edge at its pin
  set sinks {}
  set expected_names [dict create]
  foreach pin $expected {
    set name [get_full_name $pin]
    dict set expected_names $name 1
    if {![dict exists $reached $name]} {
      miss "$name is not reached from clk"
    } elseif {[lindex [dict get $reached $name] 1]} {
      miss "$name gets an inverted clock"
    } else {
      lappend sinks $pin
    }
  }
  foreach name [dict keys $reached] {
    if {![dict exists $expected_names $name]} {
      miss "$name is a clock pin of no flip-flop or memory"
    }
  }

  # Read the slew at every pin of the tree
  set worst_slew 0.0
  set worst_pin ""
  set unread 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
      incr unread
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set slew_line [format "%-6s %7d %9.1f  %s" $mode [llength $tree_pins] $worst_slew $worst_pin]
  puts [format "clock_report: worst clock tree slew %.1f ps at %s in %s at %s" $worst_slew $worst_pin $mode $corner]
  if {$unread} {
    miss "$unread pins of the tree carry no slew in mode $mode"
  }

  # Append the shift mode's slew to the corner's table
  set table $report_dir/clock_report_$corner.txt
  if {$mode eq "shift"} {
    if {![file isfile $table]} {
      error "no table $table from the functional mode to add to"
    }
    set handle [open $table r]
    set text [read $handle]
    close $handle
    if {[string first "layout $layout," $text] < 0} {
      error "$table was written for another layout"
    }
    set handle [open $table a]
    puts $handle $slew_line
    if {[llength $::misses]} {
      puts $handle ""
      puts $handle "Misses in mode shift"
      foreach text $::misses {
        puts $handle "  $text"
      }
    }
    close $handle
    if {$handoff_dir ne ""} {
      file mkdir $handoff_dir
      file copy -force $table $handoff_dir/clock_report_$corner.txt
      puts "clock_report: hand-off copy in $handoff_dir/clock_report_$corner.txt"
    }
    return
  }

  # Read each sink's late arrival against the clock pin
  sta::redirect_string_begin
  report_arrival -digits 3 $clock_port
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> port_arrival]} {
    error "no arrival at the clock pin"
  }
  set times [dict create]
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      miss "no clock arrival at [get_full_name $pin]"
      continue
    }
    dict set times [get_full_name $pin] [expr {$arrival - $port_arrival}]
  }

  # Sort the sinks into groups by instance name
  set slices {}
  foreach name [dict keys $times] {
    if {[regexp {^g_slice\[(\d+)\]\.} $name -> index] && $index ni $slices} {
      lappend slices $index
    }
  }
  set group_names {}
  foreach index [lsort -integer $slices] {
    lappend group_names "slice $index memories" "slice $index registers"
  }
  lappend group_names "shared registers" "port registers"
  set groups [dict create]
  foreach name $group_names {
    dict set groups $name {}
  }
  set memory_times {}
  set register_times {}
  dict for {name time} $times {
    set is_macro [dict exists $memory_pins $name]
    if {[regexp {^g_slice\[(\d+)\]\.} $name -> index]} {
      set group [expr {$is_macro ? "slice $index memories" : "slice $index registers"}]
    } elseif {$is_macro} {
      set group "shared memories"
    } elseif {[regexp {^u_[a-z]+_port\.} $name]} {
      set group "port registers"
    } else {
      set group "shared registers"
    }
    if {![dict exists $groups $group]} {
      lappend group_names $group
    }
    dict lappend groups $group [list $name $time]
    if {$is_macro} {
      lappend memory_times $time
    } else {
      lappend register_times $time
    }
  }

  # Judge every group against the insertion limit
  set rows {}
  foreach group $group_names {
    set members [dict get $groups $group]
    if {![llength $members]} {
      miss "no sinks found in $group"
      lappend rows [format "%-22s %6d %8s %8s %8s %8s  FAIL" $group 0 - - - -]
      puts "FAIL $group: no sinks"
      continue
    }
    lassign [figures [lmap member $members {lindex $member 1}]] low mean high spread
    set result [expr {$high <= $max_insertion ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
      set over 0
      foreach member $members {
        if {[lindex $member 1] > $max_insertion} {
          incr over
        }
      }
      set latest [lindex [lsort -real -decreasing -index 1 $members] 0]
      miss [format "%s: %d sinks over %.0f ps, latest %s at %.1f ps" $group $over $max_insertion {*}$latest]
    }
    lappend rows [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f  %s" $group [llength $members] $low $mean $high $spread $result]
    puts [format "%s %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps" $result $group [llength $members] $low $high $mean]
  }

  # Judge the skew over all sinks, memories included
  if {![dict size $times]} {
    error "no clock arrival at any sink"
  }
  set all [lsort -real -index 1 [lmap {name time} $times {list $name $time}]]
  lassign [figures [dict values $times]] low mean high skew
  set insertion_ok [expr {$high <= $max_insertion}]
  set skew_ok [expr {$skew <= $max_skew}]
  set result [expr {$insertion_ok && $skew_ok ? "PASS" : "FAIL"}]
  if {!$skew_ok} {
    miss [format "skew %.1f ps over all sinks, limit %.0f ps, from %s to %s" $skew $max_skew \
      [lindex $all 0 0] [lindex $all end 0]]
  }
  lappend rows [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f  %s" "all sinks" [llength $all] $low $mean $high $skew $result]
  puts [format "%s all sinks: insertion %.1f to %.1f ps, skew %.1f ps against %.0f ps" $result $low $high $skew $max_skew]
  set lead ""
  if {[llength $memory_times] && [llength $register_times]} {
    set lead [expr {[lindex [figures $memory_times] 1] - [lindex [figures $register_times] 1]}]
  }

  # Write the corner's table
  file mkdir $report_dir
  set handle [open $table w]
  puts $handle "Clock report at $corner, layout $layout, parasitics $parasitics"
  puts $handle ""
  puts $handle [format "Insertion delay (ps) from the clk pin to each sink at the late arrival in mode func."]
  puts $handle [format "Limits: %.0f ps at every sink, %.0f ps of skew over all sinks." $max_insertion $max_skew]
  puts $handle ""
  puts $handle [format "%-22s %6s %8s %8s %8s %8s  %s" group sinks min mean max spread result]
  foreach row $rows {
    puts $handle $row
  }
  puts $handle ""
  if {$lead ne ""} {
    puts $handle [format "Memory mean against register mean: %+.1f ps" $lead]
  }
  puts $handle "Earliest sinks:"
  foreach entry [lrange $all 0 2] {
    puts $handle [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts $handle "Latest sinks:"
  foreach entry [lreverse [lrange $all end-2 end]] {
    puts $handle [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  if {[llength $::misses]} {
    puts $handle ""
    puts $handle "Misses in mode func"
    foreach text $::misses {
      puts $handle "  $text"
    }
  }
  puts $handle ""
  puts $handle "Clock tree slew (ps), reported without a limit"
  puts $handle [format "%-6s %7s %9s  %s" mode pins worst "worst pin"]
  puts $handle $slew_line
  close $handle
  puts "clock_report: table in $table"
  if {$handoff_dir ne ""} {
    file mkdir $handoff_dir
    file copy -force $table $handoff_dir/clock_report_$corner.txt
  }
}

# Measure, and fail on any miss or on anything that could not be read
if {[catch measure error]} {
  puts "FAIL clock_report: $error"
  exit 1
}
if {[llength $misses]} {
  puts "CLOCK FAIL: [llength $misses] misses at [setting CLOCK_CORNER] in mode [setting CLOCK_MODE func]"
  exit 1
}
puts "CLOCK PASS at [setting CLOCK_CORNER] in mode [setting CLOCK_MODE func]"
exit 0
