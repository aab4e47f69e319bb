# Leaf buffers of the core_clk tree that the shift clock balance leaves without a sink
#
# A mux's B1 pin was the only sink of two leaf nets, beside the tree builder's balancing load
# (clkload*). Those leaf buffers stay, so that the nets above them keep their load and the
# core_clk tree its timing, and the frozen check counts each as a clock tree cell removed. This
# lists them from the ECO's database and its listing of the muxes' old nets.

read_db $::env(LEAVES_ODB)
set block [ord::get_db_block]
set listing [open $::env(LEAVES_LISTING)]
set old_nets {}
foreach line [split [read $listing] "\n"] {
  if {[llength $line] == 6} {
    lappend old_nets [lindex $line 5]
  }
}
close $listing
if {![llength $old_nets]} {
  error "leaves: $::env(LEAVES_LISTING) lists no mux"
}
set out [open $::env(LEAVES_OUT) w]
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "leaves: no net $name in $::env(LEAVES_ODB)"
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      incr sinks
    }
  }
  if {$driver eq ""} {
    error "leaves: $name has no driver"
  }
  puts "leaves: $name, driven by [$driver getName], keeps $sinks sinks"
  if {$sinks == 0} {
    puts $out [$driver getName]
  }
}
close $out
