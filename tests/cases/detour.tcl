# Buffer chain in front of one pin

# Put count BUFx2 in series in front of a pin of the last instance whose name matches pattern
proc detour {pattern pin_name count prefix} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set target NULL
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set target $inst
    }
  }
  if {$target eq "NULL"} {
    error "damage: no instance matches $pattern"
  }

  set pin [$target findITerm $pin_name]
  set net [$pin getNet]
  $pin disconnect
  lassign [$target getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $buffer "${prefix}_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    [$inst findITerm Y] connect $net
  }
  $pin connect $net
  puts "damage: [$target getName] $pin_name reached through $count more buffers"
}
