# Scan chain with one flip-flop bypassed

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Find the scan flip-flop whose SI a net reaches, through buffers
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master] || [string match DLL* $master]} {
      set output [expr {[string match DLL* $master] ? "Q" : "Y"}]
      set found [next_stage [[$inst findITerm $output] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Walk 100 stages into chain 3, then feed the next stage from this one's SI, so the chain is
# one flip-flop short of what the stitch report says
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set stage 1} {$stage <= 100} {incr stage} {
  set inst [next_stage $net]
  if {$inst eq "NULL"} {
    error "damage: chain 3 ends after [expr {$stage - 1}] stages"
  }
  set net [[$inst findITerm QN] getNet]
}
set next [next_stage $net]
set bypass [[$inst findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $bypass
puts "damage: [$next getName] SI now taken from [$bypass getName], bypassing [$inst getName]"

write_db $::env(BAD_ODB)
