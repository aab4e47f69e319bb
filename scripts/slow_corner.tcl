# Timing session of one mode at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE_NAME)] ? $::env(MODE_NAME) : "func"}]
if {$corner ni {slow fast}} {
  error "unknown corner $corner, not slow or fast"
}
if {$mode ni {func shift}} {
  error "unknown mode $mode, not func or shift"
}
set corner_label [dict get {slow "slow corner (SS)" fast "fast corner (FF)"} $corner]

# Read the corner's Liberty, the database and the mode's constraints
if {![info exists ::env(CHECK_LIBS)] || [llength $::env(CHECK_LIBS)] == 0} {
  error "no $corner-corner Liberty files given in CHECK_LIBS"
}
if {![file exists $::env(CHECK_ODB)]} {
  error "no database $::env(CHECK_ODB)"
}
source $platform/liberty_suppressions.tcl
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "$check_name: database $::env(CHECK_ODB), [llength [$block getInsts]] instances"
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
puts "$check_name: $mode mode at the $corner_label, constraints $::env(MODE_SDC)"

# Count the register clock pins on each net. Before clock tree synthesis one net carries
# thousands of them, after it no leaf carries more than a few dozen.
set clock_pins_on_net {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict incr clock_pins_on_net [get_full_name $net]
  }
}
set widest_clock_net ""
set widest_clock_fanout 0
dict for {net count} $clock_pins_on_net {
  if {$count > $widest_clock_fanout} {
    set widest_clock_net $net
    set widest_clock_fanout $count
  }
}
set clock_tree_built [expr {$widest_clock_fanout <= 200}]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts "$check_name: clock tree present (widest leaf $widest_clock_fanout sinks), clocks propagated"
} else {
  puts "$check_name: no clock tree ($widest_clock_net drives $widest_clock_fanout register clock pins), clocks ideal"
}

# Find out whether the signal nets are routed or only have global route guides
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}

# Read the flow's SPEF when one is given. A named SPEF that is missing stops the check rather
# than falling back to estimates. The flow extracts one RC corner, so the same SPEF serves both
# library corners.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? [string trim $::env(CHECK_SPEF)] : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "no SPEF $spef"
  }
  if {!$routed} {
    error "SPEF $spef given for $::env(CHECK_ODB), which has no routed wires"
  }
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(CHECK_OUT)/${check_name}_$corner.spef
  write_spef $spef
  read_spef $spef

  # Remove the capacitance summary that extraction leaves in the working folder
  file delete [$block getName].totCap
  set parasitics "extracted from routing"
} elseif {$guided} {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$check_name: parasitics $parasitics"
