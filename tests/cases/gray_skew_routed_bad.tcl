# Routed Gray bus with one bit delayed by a buffer chain

read_db $::env(ROUTED_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Find the first stage of lane 2's pointer bit 1
set stage NULL
foreach inst [$block getInsts] {
  if {[regexp {^g_lane_rx\\?\[2\\?\]\.u_lane_rx\.u_write_sync\.g_bit\\?\[1\\?\]\.u_sync\.first_stage} [$inst getName]]} {
    set stage $inst
  }
}
if {$stage eq "NULL"} {
  error "damage: no first stage of lane 2 bit 1"
}

# Put 40 buffers in series in front of its D pin, as a detour through a congested channel would
set data_pin [$stage findITerm D]
set net [$data_pin getNet]
$data_pin disconnect
lassign [$stage getLocation] x y
for {set index 0} {$index < 40} {incr index} {
  set inst [odb::dbInst_create $block $buffer "gray_detour_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block "gray_detour_net_$index"]
  [$inst findITerm Y] connect $net
}
$data_pin connect $net
puts "damage: [$stage getName] D reached through 40 more buffers"

write_db $::env(BAD_ODB)
