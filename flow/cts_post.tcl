# Clock tree completion and timing repair

set block [ord::get_db_block]

# Find the buffers of the tree below a net, through buffers only
proc tree_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $inst
        lappend pending $output
      }
    }
  }
  return $found
}

# Tell whether a buffer drives flip-flop clock pins
proc drives_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Take the delay buffers out again. The tree builder pads the free branches and the clock gates to
# the latency that it assumes below the gates, and on this block that added 170 ps to every sink
# against gated and free branches that arrive within about 40 ps of each other without it.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "cts: [llength $delay_buffers] delay buffers taken out"

# Hang each SRAM on the register tree through a buffer of its own, beside the nearest leaf buffer
# and fed from the same net, so that the macro arrives just ahead of the flip-flops around it and
# its 50 ps input hold is eased. Hung straight on a tree net, two macros of 25 fF each slowed a
# whole branch by 100 ps, and fed from a net further up they led by far more than 40 ps.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaves_of {}
set index 0
dict for {name net_name} $::sram_clock_nets {
  if {![dict exists $leaves_of $net_name]} {
    set leaves {}
    foreach inst [tree_buffers [$block findNet $net_name]] {
      if {[drives_registers $inst]} {
        lappend leaves $inst
      }
    }
    dict set leaves_of $net_name $leaves
  }
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach inst [dict get $leaves_of $net_name] {
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer of $net_name for $name"
  }
  set leaf [lindex $best 1]
  set parent [[$leaf findITerm A] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block clknet_sram_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  puts [format "cts: %-60s on %s beside %s" $name [$parent getName] [$leaf getName]]
  incr index
}
global_connect

# Stitch the chains again, leaf by leaf. Stitched by placement, about 7,100 of the 12,214 scan
# inputs took hold buffers in r05, most for the skew between the two leaves of a hop.
set ::scan_order tree
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Read the constraints again with the tree in place, so that port budgets count from the mean
# clock arrival at the registers. Each budget counts from the register whose arrival is nearest
# the mean, so the wires are estimated first: chosen without them, that register was about 20 ps
# early, and at the tree of r05 the flow saw +12.3 ps where the constraints read on estimated
# wires gave -7.5 ps on the stream inputs. A second read_sdc in this session stops on ORD-2018.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# No functional clock times a scan input: scan_en is 0 in func, and in shift only scan_clk runs.
# With both modes in one SDC, a lockup latch's borrowed time otherwise reaches the next tree's
# scan input under the one-period crossing limit, and repair chases 830 ps that never occur.
set_false_path -from [get_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}] -to [get_pins */SI]
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Free the delay cells for hold repair. The platform bars every *xp* cell, HB*xp67 among them, so
# a hop that lacks 30 ps takes a string of BUFx2 where one delay cell would do.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  report_clock_latency -clocks $clock -digits 1
}
