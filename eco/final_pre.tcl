# Final report setup of the ECO: release 1.1's own setup, then the ECO's setup repair.
#
# Each line of $ECO_SWAPS names an instance and the master that it takes. A swap only changes the
# threshold voltage of a cell: the new master must have the old one's size and pins, so the routed
# wires stay as they are. A # starts a comment, on a line of its own or after a swap.
source $::env(ECO_FLOW_FINAL_PRE)

set ::eco_swap_file [open $::env(ECO_SWAPS)]
set ::eco_swap_lines [split [read $::eco_swap_file] \n]
close $::eco_swap_file
set ::eco_swaps 0
foreach ::eco_line $::eco_swap_lines {
  set ::eco_line [string trim [lindex [split $::eco_line #] 0]]
  if {$::eco_line eq ""} {
    continue
  }
  if {[llength $::eco_line] != 2} {
    error "eco: $::env(ECO_SWAPS): a swap line needs an instance and a master: $::eco_line"
  }
  lassign $::eco_line ::eco_name ::eco_master_name
  set ::eco_inst [[ord::get_db_block] findInst $::eco_name]
  set ::eco_master [[ord::get_db] findMaster $::eco_master_name]
  if {$::eco_inst eq "NULL" || $::eco_master eq "NULL"} {
    error "eco: no instance $::eco_name or no master $::eco_master_name"
  }
  set ::eco_old [$::eco_inst getMaster]
  if {[$::eco_old getWidth] != [$::eco_master getWidth] || [$::eco_old getHeight] != [$::eco_master getHeight]
      || [lsort [lmap term [$::eco_old getMTerms] {$term getName}]] ne [lsort [lmap term [$::eco_master getMTerms] {$term getName}]]} {
    error "eco: $::eco_master_name is not a twin of [$::eco_old getName] in size and pins"
  }
  $::eco_inst swapMaster $::eco_master
  incr ::eco_swaps
  puts "eco: $::eco_name swapped from [$::eco_old getName] to $::eco_master_name"
}
puts "eco: $::eco_swaps cells swapped"
