# Clock insertion delay and skew at every sink

set check_name clock-tree
source [file join [file dirname [info script]] slow_corner.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set trees {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}

if {!$clock_tree_built} {
  puts "clock-tree: FAIL, $::env(CHECK_ODB) has no clock tree: $widest_clock_net drives\
    $widest_clock_fanout register clock pins. Run this check after clock tree synthesis."
  exit 1
}

# Every clock is held to the limits. In func each tree carries its own clock. In shift scan_clk
# reaches all six trees, the rx and tx trees through the clock muxes, and is held to them over all
# of its sinks: its latest insertion and its spread from the earliest sink to the latest.
if {$mode eq "func"} {
  set clocks $trees
} else {
  set clocks {scan_clk}
}

# Count the clock gates that stop the rising edge. With scan_en held at 1 by case analysis, the
# timer disables the gates' unconditional CLK to GCLK arc, so in shift the edge would reach no gated
# leaf. The case on scan_en is then lifted, since it steers only the scan muxes and the gates'
# enables, and the clock path is the same either way.
set gate_inputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] \
  -filter "name == CLK"]
sta::worst_slack_cmd max
set stopped 0
foreach pin $gate_inputs {
  set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == GCLK"]
  if {[get_property $pin arrival_max_rise] > -1e30 && [get_property $output arrival_max_rise] < -1e30} {
    incr stopped
  }
}
if {$stopped && $mode eq "shift"} {
  puts "clock-tree: note: the rising edge stops at $stopped of [llength $gate_inputs] clock gates with scan_en\
    held at 1 (CLK to GCLK disabled by constant), so the case on scan_en is lifted"
  unset_case_analysis [get_ports scan_en]
} elseif {$stopped} {
  puts "clock-tree: FAIL, the rising edge stops at $stopped of [llength $gate_inputs] clock gates in $mode"
  exit 2
}

# Tell whether a clock net lies behind a clock gate, through buffers and inverters
proc behind_gate {net} {
  global gated_net
  if {[info exists gated_net($net)]} {
    return $gated_net($net)
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set gated [behind_gate [$input getNet]]
        }
      }
    }
  }
  set gated_net($net) $gated
  return $gated
}

# Name the tree that a clock net belongs to, by walking up through buffers, inverters and clock
# gates to the clock mux at the root of an rx or tx tree, or to the core_clk port
proc tree_of {net} {
  global tree_net
  if {[info exists tree_net($net)]} {
    return $tree_net($net)
  }
  set tree ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^g_rx_reset\\?\[(\d)\\?\]\.u_rx_clock_mux\.u_mux$} $name -> lane]} {
      set tree rx_clk$lane
    } elseif {$name eq "u_tx_clock_mux.u_mux"} {
      set tree tx_clk
    } elseif {[regexp {^(BUF|HB|CKINV|INV|ICG)} $master]} {
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "clock cell $name ($master) has no clock input net"
      }
      set tree [tree_of [$input getNet]]
    } else {
      error "clock net [$net getName] is driven by $name ($master), which is no tree cell"
    }
  }
  if {$tree eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        set tree core_clk
      }
    }
  }
  if {$tree eq ""} {
    error "clock net [$net getName] leads to no clock mux and no core_clk port"
  }
  set tree_net($net) $tree
  return $tree
}

# Collect the sinks of each clock by tree: register, latch and macro clock pins, and clock-gate
# inputs. In func every sink must lie on its own clock's tree.
set sinks {}
set strays 0
foreach clock_name $clocks {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    puts "clock-tree: FAIL, the $mode constraints define no clock $clock_name"
    exit 2
  }
  set clock_sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set kind macro
    } elseif {[behind_gate [$iterm getNet]]} {
      set kind gated
    } else {
      set kind register
    }
    lappend clock_sinks [list $pin $kind]
  }
  foreach pin $gate_inputs {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock_name] >= 0} {
      lappend clock_sinks [list $pin gate_input]
    }
  }
  foreach sink $clock_sinks {
    lassign $sink pin kind
    set tree [tree_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$mode eq "func" && $tree ne $clock_name} {
      if {$strays < 10} {
        puts "clock-tree: $clock_name sink [get_full_name $pin] lies on the $tree tree"
      }
      incr strays
    }
    dict lappend sinks $tree [list $clock_name {*}$sink]
  }
}
if {$strays} {
  puts "clock-tree: FAIL, $strays sinks lie on another clock's tree"
  exit 2
}

# Read the late rise arrival at each sink; the clock gates' own inputs are listed but kept out
# of the skew, since they sit one gate level above the registers that they drive
set sink_file [open $::env(CHECK_OUT)/clock_tree_sinks_${mode}_$corner.csv w]
puts $sink_file "mode,corner,clock,tree,pin,cell,kind,insertion_ps"
set rows {}
set all_leaves {}
set misses 0
foreach tree $trees {
  if {![dict exists $sinks $tree]} {
    puts "clock-tree: FAIL, no sink of [join $clocks {, }] lies on the $tree tree"
    exit 2
  }
  set leaf_insertions {}
  set kinds {}
  set latest ""
  set earliest ""
  foreach sink [dict get $sinks $tree] {
    lassign $sink clock_name pin kind
    set insertion [get_property $pin arrival_max_rise]
    if {![string is double -strict $insertion] || abs($insertion) > 1e6} {
      puts "clock-tree: FAIL, no clock arrival at [get_full_name $pin]"
      exit 2
    }
    puts $sink_file [format "%s,%s,%s,%s,%s,%s,%s,%.1f" $mode $corner $clock_name $tree [get_full_name $pin] \
      [get_property [get_cells -of_objects $pin] ref_name] $kind $insertion]
    dict lappend kinds $kind $insertion
    if {$kind eq "gate_input"} {
      continue
    }
    lappend leaf_insertions $insertion
    if {$latest eq "" || $insertion > [lindex $latest 0]} {
      set latest [list $insertion [get_full_name $pin]]
    }
    if {$earliest eq "" || $insertion < [lindex $earliest 0]} {
      set earliest [list $insertion [get_full_name $pin]]
    }
  }
  if {[llength $leaf_insertions] == 0} {
    puts "clock-tree: FAIL, the $tree tree reaches no register"
    exit 2
  }
  lappend all_leaves {*}$leaf_insertions
  set maximum [lindex $latest 0]
  set skew [expr {$maximum - [lindex $earliest 0]}]
  if {$maximum <= $insertion_limit && $skew <= $skew_limit} {
    set result pass
  } else {
    set result FAIL
    incr misses
  }

  # Report each kind of sink, then the extremes
  puts "clock-tree: [expr {$mode eq "func" ? $tree : "scan_clk on the $tree tree"}]"
  foreach kind {register gated macro gate_input} {
    if {[dict exists $kinds $kind]} {
      set values [lsort -real [dict get $kinds $kind]]
      puts [format "clock-tree:   %-10s %6d sinks, %6.1f to %6.1f ps" $kind [llength $values] \
        [lindex $values 0] [lindex $values end]]
    }
  }
  puts [format "clock-tree:   latest   %6.1f ps at %s" {*}$latest]
  puts [format "clock-tree:   earliest %6.1f ps at %s" {*}$earliest]
  set macro_count [expr {[dict exists $kinds macro] ? [llength [dict get $kinds macro]] : 0}]
  set gated_count [expr {[dict exists $kinds gated] ? [llength [dict get $kinds gated]] : 0}]
  lappend rows [list $tree [llength $leaf_insertions] $gated_count $macro_count [lindex $earliest 0] \
    $maximum $skew $result]
}
close $sink_file

# In shift, scan_clk over all of its sinks on the six trees: its insertion and skew
if {$mode eq "shift"} {
  set all_leaves [lsort -real $all_leaves]
  set low [lindex $all_leaves 0]
  set high [lindex $all_leaves end]
  if {$high <= $insertion_limit && $high - $low <= $skew_limit} {
    set result pass
  } else {
    set result FAIL
    incr misses
  }
  lappend rows [list "all trees" [llength $all_leaves] "" "" $low $high [expr {$high - $low}] $result]
}

# Print and write the table
set table_file [open $::env(CHECK_OUT)/clock_tree_${mode}_$corner.csv w]
puts $table_file "mode,corner,clock,tree,sinks,gated_sinks,macro_sinks,min_insertion_ps,max_insertion_ps,skew_ps,insertion_limit_ps,skew_limit_ps,parasitics,result"
puts ""
if {$mode eq "func"} {
  puts "Clock insertion and skew, func mode, $corner_label, late rise arrivals, parasitics $parasitics"
  puts [format "%-9s %6s %6s %6s %9s %9s %9s  %s" Clock Sinks Gated Macros "Min (ps)" "Max (ps)" "Skew (ps)" Result]
} else {
  puts "scan_clk insertion and skew on each tree, shift mode, $corner_label, late rise arrivals, parasitics $parasitics"
  puts [format "%-9s %6s %6s %6s %9s %9s %9s  %s" Tree Sinks Gated Macros "Min (ps)" "Max (ps)" "Skew (ps)" Result]
}
foreach row $rows {
  lassign $row tree count gated_count macro_count low high skew result
  puts [format "%-9s %6d %6s %6s %9.1f %9.1f %9.1f  %s" $tree $count $gated_count $macro_count $low $high $skew $result]
  set clock_name [expr {$mode eq "func" ? $tree : "scan_clk"}]
  set limits [format "%.0f,%.0f" $insertion_limit $skew_limit]
  puts $table_file [format "%s,%s,%s,%s,%d,%s,%s,%.1f,%.1f,%.1f,%s,%s,%s" $mode $corner $clock_name $tree $count \
    $gated_count $macro_count $low $high $skew $limits $parasitics $result]
}
close $table_file
if {$mode eq "func"} {
  puts "Limits: insertion $insertion_limit ps, skew $skew_limit ps, over register, latch and macro clock pins"
} else {
  puts "Limits: insertion $insertion_limit ps, skew $skew_limit ps, over register, latch and macro clock pins,\
    on each tree and over all trees"
}
puts "Clock-gate inputs are listed above and in the sink table, not counted in the skew"
puts "clock-tree: every sink in $::env(CHECK_OUT)/clock_tree_sinks_${mode}_$corner.csv"

if {$misses} {
  if {$mode eq "func"} {
    puts "clock-tree: FAIL at the $corner corner, $misses of [llength $rows] clocks miss their limits"
  } else {
    puts "clock-tree: FAIL at the $corner corner, scan_clk misses its limits on $misses of [llength $rows] rows\
      (six trees and all trees)"
  }
  exit 1
}
if {$mode eq "func"} {
  puts "clock-tree: pass at the $corner corner, all [llength $rows] clocks within limits"
} else {
  puts "clock-tree: pass at the $corner corner, scan_clk within limits on all [llength $trees] trees and over all trees"
}
