# Netlist in which lane 1 never shows its marker to deskew

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Find the head_marker flip-flop of lane 1
set flop NULL
foreach inst [$block getInsts] {
  if {[regexp {^g_lane_rx\\?\[1\\?\]\.u_lane_rx\.head_marker\$} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
  }
}
if {$flop eq "NULL"} {
  error "damage: no head_marker flip-flop in lane 1"
}

# Tie its D low through a new TIELO cell, so that deskew sees every lane but lane 1 reach its marker
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
if {$tie_master eq "NULL"} {
  error "damage: no TIELOx1_ASAP7_75t_L in the libraries"
}
set tie [odb::dbInst_create $block $tie_master damage_head_marker_tie]
set tie_net [odb::dbNet_create $block damage_head_marker_low]
[$tie findITerm L] connect $tie_net
set data_pin [$flop findITerm D]
set old_net [$data_pin getNet]
$data_pin disconnect
$data_pin connect $tie_net
puts "damage: [$flop getName] D now tied low by [$tie getName], was [$old_net getName]"

write_db $::env(BAD_ODB)
