# Clock tree with one lane 0 leaf delayed

read_db $::env(TREE_ODB)
source [file join [file dirname [info script]] detour.tcl]

# Delay the clock of lane 0's aligned flag, an ungated rx_clk0 register, as a detour in the leaf would
detour {^g_lane_rx\\?\[0\\?\]\.u_lane_rx\.aligned} CLK 8 clock_detour

write_db $::env(BAD_ODB)
