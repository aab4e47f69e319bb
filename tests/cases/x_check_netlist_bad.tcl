# Netlist whose reg_ack flip-flop never loads a known value

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Find the reg_ack flip-flop of the register port
set flop NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_reg_port\.reg_ack\$} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
  }
}
if {$flop eq "NULL"} {
  error "damage: no reg_ack flip-flop in u_reg_port"
}

# Feed its D from its own QN, so that it only toggles the state that it powers up with, as a
# flip-flop left out of the reset would
set data_pin [$flop findITerm D]
set output_net [[$flop findITerm QN] getNet]
$data_pin disconnect
$data_pin connect $output_net
puts "damage: [$flop getName] D now taken from its own QN ([$output_net getName])"

write_db $::env(BAD_ODB)
