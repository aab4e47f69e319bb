# Vt swaps on the routed database

read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each listed cell to its listed master
set file [open $::env(ECO_SWAPS)]
set swaps [read $file]
close $file
set count 0
foreach {name master} $swaps {
  set inst [$block findInst $name]
  set swapped [$db findMaster $master]
  if {$inst eq "NULL" || $swapped eq "NULL"} {
    error "eco: cannot swap $name to $master"
  }
  $inst swapMaster $swapped
  incr count
}
puts "eco: $count cells swapped on the routed database"

write_db $::env(ECO_OUT_ODB)
