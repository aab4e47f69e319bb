# Plan of the shift clock balance: where each clock mux takes scan_clk from the core_clk tree
#
# scan_clk reaches the four rx trees and the tx tree through the B1 input of each clock mux. The
# tree builder hung each B1 on a leaf net of the core_clk tree, beside the registers, so that every
# rx and tx sink of scan_clk arrived a whole core_clk insertion plus its own tree's after the pin:
# on release 1.1, 356 to 407 ps at SS against 241.6 to 300.5 ps on the core_clk tree. The
# balance feeds each B1 from a new buffer on a net higher up the same branch of the core_clk tree,
# placed beside that net's load on the branch, so that the mux's tree arrives within the core_clk
# tree's window.
#
# This session reads the start database with its extracted wires, in the shift mode at the slow
# corner, and measures each tree's sinks. For each higher net in turn it then makes the change in
# memory on every mux at once and estimates the wires from placement, and predicts each tree's
# arrivals as the extracted ones moved by the estimated change. For each mux it chooses the net that
# leaves the smallest spread over all sinks of scan_clk, and then the one that centres the mux's
# tree in the core_clk tree's window. It writes one line a mux: the mux, the net, the load beside
# which the buffer goes, the buffer cell and the predicted arrivals.

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib $::env(PLAN_LIBS) {
  read_liberty $lib
}
read_db $::env(PLAN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
if {![file exists $::env(PLAN_SPEF)]} {
  error "plan: no SPEF $::env(PLAN_SPEF)"
}
read_spef $::env(PLAN_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PLAN_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# With scan_en held at 1 the timer disables the clock gates' CLK to GCLK arc, and the rising edge
# reaches no gated sink. The case steers only the scan muxes and the gates' enables, and the clock
# path is the same either way, so it is lifted, as in the clock-tree check.
unset_case_analysis [get_ports scan_en]
set buffer_master [$db findMaster $::env(PLAN_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "plan: no cell $::env(PLAN_BUFFER)"
}

# The clock muxes and the tree that each roots
set muxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_rx_reset\\?\[(\d)\\?\]\.u_rx_clock_mux\.u_mux$} $name -> lane]} {
    dict set muxes $name rx_clk$lane
  } elseif {$name eq "u_tx_clock_mux.u_mux"} {
    dict set muxes $name tx_clk
  }
}
if {[dict size $muxes] != 5} {
  error "plan: [dict size $muxes] clock muxes found, not 5"
}

# The driver of a net, or "" for a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The tree of a sink: the clock mux above it, through buffers, inverters and clock gates, or
# core_clk
proc tree_of {net} {
  global tree_net muxes
  if {[info exists tree_net($net)]} {
    return $tree_net($net)
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set tree core_clk
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $muxes [$inst getName]]} {
      set tree [dict get $muxes [$inst getName]]
    } elseif {[regexp {^(BUF|HB|CKINV|INV|ICG)} $master]} {
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      set tree [tree_of [$input getNet]]
    } else {
      error "plan: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  set tree_net($net) $tree
  return $tree
}

set sinks {}
foreach pin [all_registers -clock [get_clocks scan_clk] -clock_pins] {
  dict lappend sinks [tree_of [[sta::sta_to_db_pin $pin] getNet]] $pin
}

# Least, mean and greatest late rise arrival of each tree's sinks
proc windows {} {
  global sinks
  set result {}
  dict for {tree pins} $sinks {
    set values {}
    foreach pin $pins {
      lappend values [get_property $pin arrival_max_rise]
    }
    dict set result $tree [list [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  return $result
}

proc show {label result} {
  foreach tree {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
    puts [format "plan: %-22s %-8s min %6.1f  mean %6.1f  max %6.1f" $label $tree {*}[dict get $result $tree]]
  }
}

set extracted [windows]
show extracted $extracted

# The branch of each mux: the nets above its B1, each with its load on the branch, up to the port
set branches {}
dict for {name tree} $muxes {
  set pin [[$block findInst $name] findITerm B1]
  set chain {}
  set net [$pin getNet]
  set load [$pin getInst]
  while {1} {
    lappend chain [list $net $load]
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set load [$driver getInst]
    if {![string match BUF* [[$load getMaster] getName]]} {
      error "plan: the branch of $name passes [$load getName] ([[$load getMaster] getName]), no buffer"
    }
    set net [[$load findITerm A] getNet]
  }
  dict set branches $name $chain
  set names {}
  foreach link $chain {
    lappend names [[lindex $link 0] getName]
  }
  puts "plan: $name on [join $names { <- }]"
}

# Estimated wires from here on, clock wires on M5 as in the tree stage
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimated [windows]
show "estimated, as built" $estimated

# Try each level above the leaf: level 1 is the net above the leaf buffer, and the highest is the
# root buffer's output. The port's own net is left out, since a load there would delay the whole
# core_clk tree in func too.
set levels 0
dict for {name chain} $branches {
  set levels [expr {max($levels, [llength $chain] - 2)}]
}
# Hang the B1 pins of a group of muxes on one new buffer beside a load of a net, and take them back.
# Muxes that take the same net beside the same load share a buffer, so that the tree net carries one
# more input, not one for each mux.
proc make_change {names net load label} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master ${label}_buffer]
  $buffer setLocation {*}[$load getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${label}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pins {}
  foreach name $names {
    set pin [[$block findInst $name] findITerm B1]
    lappend pins $pin [$pin getNet]
    $pin disconnect
    $pin connect $output
  }
  return [list $names $pins $buffer $output]
}

proc undo_change {change} {
  lassign $change names pins buffer output
  foreach {pin old} $pins {
    $pin disconnect
    $pin connect $old
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Group muxes by the net and the load beside which their buffer goes: mux -> {net load}
proc make_changes {taps label} {
  set groups {}
  dict for {name tap} $taps {
    lassign $tap net load
    dict lappend groups "[$net getName] [$load getName]" $name
  }
  set made {}
  set index 0
  dict for {key names} $groups {
    incr index
    lassign [dict get $taps [lindex $names 0]] net load
    lappend made [make_change $names $net $load ${label}_$index]
  }
  return $made
}

# A tree's extracted arrivals moved by the estimated change
proc predict {result tree} {
  global estimated extracted
  set moved {}
  foreach now [dict get $result $tree] before [dict get $estimated $tree] base [dict get $extracted $tree] {
    lappend moved [expr {$base + $now - $before}]
  }
  return $moved
}

set predicted {}
set core_predicted {}
for {set level 1} {$level <= $levels} {incr level} {
  set taps {}
  dict for {name chain} $branches {
    if {$level < [llength $chain] - 1} {
      dict set taps $name [lindex $chain $level]
    }
  }
  set made [make_changes $taps plan_$level]
  estimate_parasitics -placement
  set result [windows]
  show "estimated, level $level" $result
  dict for {name tap} $taps {
    dict set predicted $name $level [predict $result [dict get $muxes $name]]
  }
  dict set core_predicted $level [predict $result core_clk]
  foreach change $made {
    undo_change $change
  }
}

# Each mux's choice, against the core_clk tree's window as predicted for the same level
set choices {}
dict for {name tree} $muxes {
  set best ""
  dict for {level moved} [dict get $predicted $name] {
    lassign [dict get $core_predicted $level] core_min core_mean core_max
    lassign $moved tree_min tree_mean tree_max
    set outside [expr {max(0.0, $tree_max - $core_max) + max(0.0, $core_min - $tree_min)}]
    set offset [expr {abs($tree_mean - $core_mean)}]
    puts [format "plan: %-42s level %d  predicted %6.1f to %6.1f (mean %6.1f), outside the core window %5.1f" \
      $name $level $tree_min $tree_max $tree_mean $outside]
    if {$best eq "" || $outside < [lindex $best 1] - 0.05 || ($outside < [lindex $best 1] + 0.05 && $offset < [lindex $best 2])} {
      set best [list $level $outside $offset $moved]
    }
  }
  set level [lindex $best 0]
  lassign [lindex [dict get $branches $name] $level] net load
  dict set choices $name [list $level $net $load]
  puts [format "plan: %-42s takes level %d, %s beside %s" $name $level [$net getName] [$load getName]]
}

# All the choices at once, estimated together, since muxes that share a net load it together
set taps {}
dict for {name choice} $choices {
  dict set taps $name [lrange $choice 1 2]
}
set made [make_changes $taps plan_chosen]
estimate_parasitics -placement
set result [windows]
show "estimated, as chosen" $result
set plan [open $::env(PLAN_OUT) w]
puts $plan "# mux tap_net beside buffer predicted_min_ps predicted_mean_ps predicted_max_ps"
puts $plan "# written by eco/scan_clock_plan.tcl from the start database and its SPEF, shift mode at the slow corner"
set all {}
foreach tree {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  set moved [predict $result $tree]
  lappend all {*}$moved
  puts [format "plan: predicted %-8s %6.1f to %6.1f ps, mean %6.1f" $tree [lindex $moved 0] [lindex $moved 2] [lindex $moved 1]]
}
dict for {name choice} $choices {
  lassign $choice level net load
  puts $plan [format "%s %s %s %s %.1f %.1f %.1f" $name [$net getName] [$load getName] [$buffer_master getName] \
    {*}[predict $result [dict get $muxes $name]]]
}
close $plan
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts [format "plan: predicted over all sinks of scan_clk %.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
puts "plan: wrote $::env(PLAN_OUT)"
