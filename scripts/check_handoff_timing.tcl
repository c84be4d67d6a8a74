# Hand-off timing view check

source flow/setup.tcl
set corner $::env(CORNER)
set side $::env(HANDOFF_TIMING_SIDE)
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
file mkdir $check_dir
set clock_sdc $check_dir/timing_${corner}_clock.sdc
set budget_sdc $check_dir/timing_${corner}_budgets.sdc
set inside_sdc $check_dir/timing_${corner}_inside.sdc
set interfaces {ack ack_* app app_* dreq dreq_* drsp drsp_* seg seg_* cpl cpl_* rst_n rst_n}

proc fail {message} {
  puts "check_timing: FAIL, $message"
  exit 1
}

if {$side ni {flat view}} {
  fail "HANDOFF_TIMING_SIDE must be flat or view, not '$side'"
}

# Find the worst slack and its port
proc worst_path {option ports delay} {
  set paths [find_timing_paths $option $ports -path_delay $delay -sort_by_slack \
    -group_path_count [llength $ports] -endpoint_path_count 1]
  if {![llength $paths]} {
    return {none none}
  }
  set worst [lindex $paths 0]
  set end [expr {$option eq "-from" ? "startpoint" : "endpoint"}]
  return [list [get_property $worst slack] [get_full_name [get_property $worst $end]]]
}

# Write each interface's figures and untimed ports
proc write_figures {file label} {
  set handle [open $file w]
  puts $handle [join {interface direction ports setup_ps setup_port hold_ps hold_port untimed} "\t"]
  foreach {name pattern} $::interfaces {
    foreach direction {input output} option {-from -to} {
      set ports [get_ports -quiet -filter "direction == $direction" $pattern]
      if {![llength $ports]} continue
      lassign [worst_path $option $ports max] setup setup_port
      lassign [worst_path $option $ports min] hold hold_port
      set untimed {}
      foreach port $ports {
        if {![llength [find_timing_paths $option $port -path_delay min_max -group_path_count 1]]} {
          lappend untimed [get_full_name $port]
        }
      }
      set untimed [lsort -dictionary $untimed]
      puts $handle [join [list $name $direction [llength $ports] $setup $setup_port $hold $hold_port [join $untimed ,]] "\t"]
      puts "check_timing: $label $name $direction, [llength $ports] ports, [llength $untimed] untimed, setup $setup at $setup_port, hold $hold at $hold_port"
    }
  }
  close $handle
}

if {$side eq "flat"} {

  # Read the routed layout and the corner's parasitics
  read_db $build_dir/final/$top.odb
  read_spef $build_dir/final/${top}_$corner.spef

  # Sort the hand-off constraints. Lines that name cells, pins or nets inside the
  # block apply to the flat timing alone, and the port budgets are counted anew
  # below. The rest apply to both, the global derates too, because the view's arcs
  # were written without them.
  set sdc $handoff_dir/${top}_func.sdc
  set handle [open $sdc]
  set clock_lines {}
  set inside_lines {}
  set budget_lines {}
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} continue
    if {[regexp {^set_(input|output)_delay } $line]} {
      lappend budget_lines $line
    } elseif {[regexp {get_(pins|cells|nets|lib_cells) } $line]} {
      lappend inside_lines $line
    } else {
      # Drop the driving cell's library, because the hand-off SDC names the slow
      # corner's and only one corner is loaded here
      lappend clock_lines [regsub {^(set_driving_cell .*)-library \S+ } $line {\1}]
    }
  }
  close $handle
  puts "check_timing: $sdc has [llength $clock_lines] lines for the view, [llength $inside_lines] for inside the block, [llength $budget_lines] port budgets"

  # Apply all but the budgets
  foreach {file lines} [list $clock_sdc $clock_lines $inside_sdc $inside_lines] {
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
    read_sdc $file
  }

  # Count each budget from the clock port instead of its reference pin, which the
  # view does not have: add the pin's late clock arrival at this corner to an
  # input's -max budget and the early one to its -min, and take the early one off
  # an output's -max and the late one off its -min. Both sessions then lose the
  # pessimism credit for the clock path that an output's register shares with the
  # reference pin.
  set arrivals {}
  set lines {}
  foreach line $budget_lines {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) (\[get_ports .*\])$} $line -> command value options ports]} {
      fail "cannot read the budget '$line' in $sdc"
    }
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> pin]} {
      if {[string match "*-clock_fall*" $options] || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
        fail "cannot count the budget '$line' from the clock port"
      }
      if {![dict exists $arrivals $pin]} {
        with_output_to_variable text {
          report_arrival -digits 4 [get_pins $pin]
        }
        if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
          fail "no arrival of $clock at the reference pin $pin"
        }
        dict set arrivals $pin [list $early $late]
        puts "check_timing: reference pin $pin, $clock arrives at $early ps early and $late ps late at $corner"
      }
      lassign [dict get $arrivals $pin] early late
      regsub {\s*-reference_pin \[get_pins \{[^\}]+\}\]} $options {} options
      set max [string match "* -max *" " $options "]
      set min [string match "* -min *" " $options "]
      set sides [expr {$max == $min ? {-max -min} : ($max ? "-max" : "-min")}]
      regsub -all { -(max|min)(?= )} " $options " {} options
      foreach limit $sides {
        if {$command eq "set_input_delay"} {
          set shift [expr {$limit eq "-max" ? $late : $early}]
        } else {
          set shift [expr {$limit eq "-max" ? -$early : -$late}]
        }
        lappend lines [format "%s %.4f %s %s %s" $command [expr {$value + $shift}] [string trim $options] $limit $ports]
      }
    } else {
      lappend lines $line
    }
  }
  set handle [open $budget_sdc w]
  puts $handle [join $lines "\n"]
  close $handle
  read_sdc $budget_sdc
  puts "check_timing: $budget_sdc has [llength $lines] port budgets against the clock port"

  # Report the flat timing
  write_figures $check_dir/timing_${corner}_flat.tsv "flat $corner"
  exit 0
}

# Read the abstract and the corner's timing view
set view $handoff_dir/${top}_$corner.lib
if {![file isfile $view]} {
  fail "no timing view $view"
}
read_lef $handoff_dir/$top.lef
if {[catch {read_liberty -corner $corner $view} message]} {
  fail "cannot read $view: $message"
}
set cell [get_lib_cells -quiet ${top}_$corner/$top]
if {$cell eq ""} {
  fail "no cell $top in $view"
}

# Write a top around the view, each pin on a port of its name
set directions {}
set bits {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_property $pin name]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> name index]} {
    dict lappend bits $name $index
  }
  dict set directions $name [get_property $pin direction]
}
set netlist $check_dir/timing_${corner}_top.v
set handle [open $netlist w]
puts $handle "module ${top}_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  }
  puts $handle "  $direction $range$name;"
}
puts $handle "  $top u_view ([join [lmap name [dict keys $directions] {string cat .$name ( $name )}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $netlist
if {[catch {link_design ${top}_top} message]} {
  fail "cannot link $view under a top: $message"
}
puts "check_timing: $view loads, [llength [get_lib_pins -of_objects $cell]] pins in [dict size $directions] ports of ${top}_top"

# Apply the same port constraints as the flat timing
read_sdc $clock_sdc
read_sdc $budget_sdc

# Report the timing through the view
write_figures $check_dir/timing_${corner}_view.tsv "view $corner"
