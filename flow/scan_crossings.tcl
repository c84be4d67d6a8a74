# Scan shift paths across the clock tree

# Find the clock gate above a clock net, or the clock port where none is
proc scan_clock_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
}

# Find the scan flop whose SI a net reaches, directly or through the buffers and
# inverters that repair put on the net
proc scan_next_flop {net depth} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend buffers $inst
    }
  }
  if {$depth < 12} {
    foreach buffer $buffers {
      set found [scan_next_flop [[$buffer getFirstOutput] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Follow each chain from scan_in through SI and QN, count the shift paths whose two
# flops hang on different clock drivers, and on different clock gates, and add up the
# distance from flop to flop
proc scan_crossings {label} {
  set block [ord::get_db_block]
  set paths 0
  set flops 0
  set leaf_crossings 0
  set gate_crossings 0
  set gates [dict create]
  set length_sum 0.0
  set long_hops 0
  set dbu [$block getDbUnitsPerMicron]
  for {set chain 0} {$chain < 32} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    set length 0
    while {[set flop [scan_next_flop $net 0]] ne ""} {
      set clock [[$flop findITerm CLK] getNet]
      if {![dict exists $gates [$clock getName]]} {
        dict set gates [$clock getName] [scan_clock_gate $clock]
      }
      lassign [$flop getLocation] x y
      if {$previous ne ""} {
        set hop [expr {(abs($x - [dict get $previous x]) + abs($y - [dict get $previous y])) / double($dbu)}]
        set length_sum [expr {$length_sum + $hop}]
        if {$hop > 10} {
          incr long_hops
        }
        incr paths
        if {[$clock getName] ne [dict get $previous net]} {
          incr leaf_crossings
        }
        if {[dict get $gates [$clock getName]] ne [dict get $previous gate]} {
          incr gate_crossings
        }
      }
      set previous [dict create net [$clock getName] gate [dict get $gates [$clock getName]] x $x y $y]
      incr length
      if {$length > 100000} {
        error "scan_crossings: chain $chain does not end"
      }
      set net [[$flop findITerm QN] getNet]
    }
    if {$length == 0} {
      error "scan_crossings: chain $chain reaches no flop"
    }
    incr flops $length
  }
  puts [format "scan: %s, %d flops on the chains, %d shift paths, %d change clock driver, %d change clock gate,\
    %.0f um from flop to flop, %d hops over 10 um" $label $flops $paths $leaf_crossings $gate_crossings $length_sum $long_hops]
  return [list $paths $leaf_crossings $gate_crossings $flops [expr {round($length_sum)}] $long_hops]
}
