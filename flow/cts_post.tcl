# Clock tree completion and timing repair

source $::env(FLOW_SCRIPTS)/supplies.tcl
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

# Take out the first buffer below each clock gate whose branch has two levels of buffers, and drive
# the second level from an ICGx5. The tree builder puts a buffer at the root of every gated net, so
# the 23 CPort table entries, with 66 flip-flops each, arrived 30 to 40 ps after every other sink of
# core_clk and set its skew.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set output [[$buffer findITerm Y] getNet]
  set below {}
  set two_levels 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend below $iterm
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set two_levels 1
      }
    }
  }
  if {!$two_levels} {
    continue
  }
  foreach iterm $below {
    $iterm disconnect
    $iterm connect $gated
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $inst swapMaster $gate_master
  incr bypassed
}
puts "cts: $bypassed clock gates drive their branch without a root buffer"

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
  connect_supplies $buffer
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

# Find the flip-flop and macro clock pins below a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Hang a clock gate one level higher in the tree when its sinks arrive more than 25 ps after the
# mean of their clock. A gate sits at a leaf of the tree with two buffer levels below it, so the
# 23 CPort table entries reached 366 ps against a mean of 316 ps, which alone set core_clk's skew.
set raised 0
set clock_of {}
set mean_of {}
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  set latencies {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set clock_of [get_full_name $pin] $clock
    lappend latencies [get_property $pin arrival_max_rise]
  }
  dict set mean_of $clock [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set latest 0.0
  set clock ""
  foreach sink [clock_sinks [[$inst findITerm GCLK] getNet]] {
    set pin [get_pins $sink]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    if {$clock eq "" && [dict exists $clock_of [get_full_name $pin]]} {
      set clock [dict get $clock_of [get_full_name $pin]]
    }
  }
  set clock_pin [$inst findITerm CLK]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$clock eq "" || $latest <= [dict get $mean_of $clock] + 25.0 || $driver eq ""
      || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent
  incr raised
}
puts "cts: $raised clock gates hung one level higher"
estimate_parasitics -placement

# Pad a leaf whose sinks arrive more than 30 ps before the mean of their clock with one BUFx4 ahead
# of its buffer. On r06's placement one synchronizer stage of the transmit FIFO sat 18 ps before
# every other core_clk sink.
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set padded {}
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  set latencies {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    lappend latencies [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property $pin arrival_max_rise] >= $mean - 30.0} {
      continue
    }
    set sink [sta::sta_to_db_pin $pin]
    set leaf ""
    foreach iterm [[$sink getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || [lsearch -exact $padded $leaf] >= 0} {
      continue
    }
    set input [$leaf findITerm A]
    set parent [$input getNet]
    set pad [odb::dbInst_create $block $pad_master clkpad_[llength $padded]]
    $pad setLocation {*}[$leaf getLocation]
    $pad setPlacementStatus PLACED
    connect_supplies $pad
    set pad_net [odb::dbNet_create $block clknet_pad_[llength $padded]]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $parent
    [$pad findITerm Y] connect $pad_net
    $input disconnect
    $input connect $pad_net
    lappend padded $leaf
    puts "cts: [$leaf getName] padded, its sink [get_full_name $pin] arrived at [format %.1f [get_property $pin arrival_max_rise]] ps"
  }
}
global_connect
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
