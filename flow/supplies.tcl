# Supply pins of the cells that the flow's hook scripts create

# Connect a new cell's VDD and VSS pins at once, in the order the cells are made. Left to
# global_connect, the 8 scan_in buffers and 5 lockup latches made after the tree reached the supply
# nets in another pin order in each of two runs from one commit (r07, r08), and detailed routing
# then differed between the runs.
proc connect_supplies {inst} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set iterm [$inst findITerm $name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      error "supplies: [$inst getName] has no $name pin or the block no $name net"
    }
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
}
