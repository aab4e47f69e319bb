# Scan chain stitching

source $::env(FLOW_SCRIPTS)/supplies.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band_height [expr {40 * 0.27}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Order by placement unless the clock tree has been built
if {![info exists ::scan_order]} {
  set ::scan_order placement
}
set scan_order $::scan_order
puts "scan: stitching in $scan_order order"

# Find the pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# List the input pins on a net
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Name the root of the clock tree that a net belongs to: a port or a clock mux, through gates and buffers
proc clock_root {net} {
  upvar #0 clock_roots root_of
  set start $net
  while {![info exists root_of($net)]} {
    if {[llength [$net getBTerms]]} {
      set root_of($net) [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match *clock_mux.u_mux [$inst getName]]} {
      set root_of($net) [$inst getName]
    } elseif {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by [$inst getName] ($master_name)"
    }
  }
  set root_of($start) $root_of($net)
  return $root_of($net)
}

# Find or make the net on an output pin
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Take the chains of placement apart again once the clock tree is built. Placement may have
# buffered a scan net, so every buffer and lockup latch left without a load is removed with its
# output net, back to the flip-flop that drives the chain.
if {$scan_order eq "tree"} {
  set scan_nets {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend scan_nets [$si getNet]
      }
      $si disconnect
    }
  }
  set removed 0
  set latches 0

  # Walk the nets in the order of their flip-flops in the database. Sorted as Tcl handles, which are
  # addresses, the nets and cells were destroyed in another order in each run, and the cells made
  # next took their free slots in another order too (r09, r10). A net taken out on the way back
  # from an earlier one is skipped.
  set net_names [dict create]
  foreach net $scan_nets {
    dict set net_names [$net getName] 1
  }
  foreach name [dict keys $net_names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    while {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        break
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match scan_lockup_* [$inst getName]]} {
        set input [[$inst findITerm D] getNet]
        incr latches
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        set input [[$inst findITerm A] getNet]
        incr removed
      } else {
        break
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input eq "NULL"} {
        break
      }
      set net $input
    }
  }
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      error "scan: [$inst getName] still drives a load after the chains were taken apart"
    }
  }
  puts "scan: chains of placement taken apart, $latches lockup latches and $removed buffers removed"
}

# Serpentine position of a point in bands of 40 rows
proc serpentine {x y} {
  set band [expr {int($y / ($::scan_band_height * $::scan_dbu))}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}
set ::scan_band_height $band_height
set ::scan_dbu $dbu

# Group the scan flip-flops by clock tree. At placement they run serpentine through the bands. With
# the tree built they run leaf by leaf, the leaves serpentine by their centres, so that neighbours
# in a chain share a leaf buffer and only one hop a leaf sees the skew between two leaves.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set centre {}
if {$scan_order eq "tree"} {
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $centre $leaf]} {
      dict set centre $leaf {0 0 0}
    }
    lassign [dict get $centre $leaf] sum_x sum_y count
    dict set centre $leaf [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
}
set domains {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  if {$scan_order eq "tree"} {
    lassign [dict get $centre [[[$inst findITerm CLK] getNet] getName]] sum_x sum_y count
    set key [serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend key [[[$inst findITerm CLK] getNet] getName] $x $y
  } else {
    set key [concat [serpentine $x $y] {{} 0 0}]
  }
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] [list {*}$key $inst]
}
set leaves 0
set ordered {}
foreach root [lsort -dictionary [dict keys $domains]] {
  set members [dict get $domains $root]
  foreach index {4 3 2 1 0} {
    set members [lsort -index $index [expr {$index == 2 ? "-ascii" : "-integer"}] $members]
  }
  puts "scan: [format %6d [llength $members]] flip-flops on the tree of $root"
  set previous_leaf ""
  foreach member $members {
    lappend ordered [list $root [lindex $member 5]]
    if {[lindex $member 2] ne $previous_leaf} {
      incr leaves
      set previous_leaf [lindex $member 2]
    }
  }
}
if {$scan_order eq "tree"} {
  puts "scan: flip-flops ordered leaf by leaf over $leaves leaf nets"
}

# Cut into chains of equal length. A cut never falls exactly between two trees, so that every
# pair of neighbouring trees is joined by one lockup latch. A chain ends on a flip-flop with a
# synchronous reset, so that scan_out is known after reset in func, and never on a synchronizer's
# first stage. Another end trades places with the nearest such flip-flop of its tree before it.
set length [expr {int(ceil([llength $ordered] / double($chain_count)))}]
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {$chain * $length}]
  if {[lindex $ordered $cut 0] ne [lindex $ordered [expr {$cut - 1}] 0]} {
    incr cut -1
  }
  lappend cuts $cut
}
lappend cuts [llength $ordered]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  set last [expr {[llength $members] - 1}]
  set end_root [lindex $members $last 0]
  set found 0
  for {set index $last} {$index > 0 && [lindex $members $index 0] eq $end_root} {incr index -1} {
    set name [[lindex $members $index 1] getName]
    if {[string match {*$_SDFF*} $name] && ![string match *first_stage* $name]} {
      set found 1
      break
    }
  }
  if {!$found} {
    set index $last
    if {[string match *first_stage* [[lindex $members $index 1] getName]]} {
      error "scan: chain $chain would end on a synchronizer's first stage"
    }
    puts "scan: chain $chain ends on a flip-flop without a reset"
  }
  if {$index != $last} {
    set end [lindex $members $last]
    lset members $last [lindex $members $index]
    lset members $index $end
  }
  lappend chains $members
}

# Make a buffer at a port's pin, for the detailed placement after stitching to legalize
proc port_buffer {bterm {master_name BUFx2_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set name [string map {\[ _ \] {}} [$bterm getName]]_buffer
  while {[$block findInst $name] ne "NULL"} {
    append name _1
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  connect_supplies $buffer
  return $buffer
}

# Hand a chain's end to its scan_out port through an output buffer. The port buffers of placement
# skip most scan outputs, which the RTL ties low, so the buffer is added here where it is missing.
proc connect_scan_out {bterm net} {
  set port_net [$bterm getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [driver_of $port_net]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
    return
  }
  set buffer [port_buffer $bterm]
  [$buffer findITerm A] connect $net
  set name [string map {\[ _ \] {}} [$bterm getName]]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_port]
  [$buffer findITerm Y] connect $output
  $bterm disconnect
  $bterm connect $output
  puts "scan: [$bterm getName] driven through [$buffer getName]"
}

# Take a chain's start from its scan_in port, after the port's buffer. Stitching again after the
# tree removes a port buffer that was left without loads (scan_in[0] in r06), so there the buffer
# is added where it is missing, as connect_scan_out does for the outputs.
proc scan_in_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  foreach load [loads_of $net] {
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      return [output_net [$load getInst] Y]
    }
  }
  # At placement the flow's port buffering follows, so only the tree order adds one
  if {$::scan_order ne "tree"} {
    return $net
  }
  # Take each chain's input through a delay cell. The shift budget gives scan_in no hold time
  # against the tree's mean arrival, and in r07 the BUFx2 here left +2.5 ps at FF, 12.5 ps less than
  # global route had estimated.
  set buffer [port_buffer $bterm HB4xp67_ASAP7_75t_L]
  [$buffer findITerm A] connect $net
  puts "scan: [$bterm getName] received through [$buffer getName]"
  return [output_net $buffer Y]
}

# Stitch QN to SI, with a DLLx1 lockup latch where a chain passes to another clock tree. The latch
# is open while the launching clock is low, so the next tree captures a value that is held for
# half a period. It stands beside the last flip-flop of the tree that clocks it, since hung on a
# leaf after the tree is built and placed beside the next tree, one latch's clock arrived 130 ps
# after every other sink of core_clk.
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [scan_in_net [$block findBTerm "scan_in\[$chain\]"]]
  set previous_root ""
  set previous_inst ""
  foreach member $members {
    lassign $member root inst
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      connect_supplies $latch
      set previous_net [output_net $latch Q]
      incr lockups
      puts "scan: chain $chain passes from $previous_root to $root through [$latch getName]"
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [output_net $inst QN]
    set previous_root $root
    set previous_inst $inst
  }
  connect_scan_out [$block findBTerm "scan_out\[$chain\]"] $previous_net
  puts "scan: chain $chain has [llength $members] flip-flops, ends on [[lindex $members end 1] getName]"
}

# Remove the tie cells that drove the unstitched scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

global_connect
puts "scan: $chain_count chains stitched with $lockups lockup latches"
