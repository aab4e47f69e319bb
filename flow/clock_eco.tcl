# Clock tree ECO on the routed block

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_IN_ODB)

# Extract the routed wires and read the constraints of the func mode
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ECO_OUT_ODB)]_before.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Report the insertion delay of each functional clock at its register and macro clock pins
proc clock_summary {stage} {
  set means {}
  foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
    set latencies {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      lappend latencies [get_property $pin arrival_max_rise]
      set ::clock_of([get_full_name $pin]) $clock
    }
    set minimum [tcl::mathfunc::min {*}$latencies]
    set maximum [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set means $clock $mean
    puts [format "eco: %-6s %-8s min %6.1f  mean %6.1f  max %6.1f  skew %5.1f" $stage $clock $minimum $mean \
      $maximum [expr {$maximum - $minimum}]]
  }
  puts "eco: $stage, worst setup and hold"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  return $means
}
set means [clock_summary before]

# Swap a clock gate and every buffer below it to SLVT where its sinks arrive more than 25 ps after
# the mean of their clock. The cells keep their footprint and pins, so the routing stands. On r06 the
# 23 CPort table entries arrived up to 52 ps after core_clk's mean, on extracted wires, and set a
# skew of 84.4 ps.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set swaps {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set latest 0.0
  set clock ""
  set branch [list $inst]
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match BUF* [[$sink getMaster] getName]]} {
        lappend branch $sink
        lappend pending [[$sink findITerm Y] getNet]
        continue
      }
      set pin [get_pins "[$sink getName]/[[$iterm getMTerm] getName]"]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      if {$clock eq "" && [info exists ::clock_of([get_full_name $pin])]} {
        set clock $::clock_of([get_full_name $pin])
      }
    }
  }
  if {$clock eq "" || $latest <= [dict get $means $clock] + 25.0} {
    continue
  }
  foreach cell $branch {
    set name [[$cell getMaster] getName]
    set faster [$db findMaster [regsub {_(L|R)$} $name _SL]]
    if {$faster ne "NULL" && [$faster getName] ne $name} {
      $cell swapMaster $faster
      lappend swaps [$cell getName] [$faster getName]
      incr swapped
    }
  }
}
puts "eco: $swapped clock gates and buffers swapped to SLVT"
clock_summary after

# Write the swaps as a list, which flow/eco_apply.tcl makes on the routed database as read.
# Extraction rewrites the wires of the session's database: written after it, r06 lost 8 M2 wires
# in its GDS and broke about 27,000 routing rules.
set file [open $::env(ECO_SWAPS) w]
puts $file $swaps
close $file
