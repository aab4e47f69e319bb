# Routed Gray bus with one bit delayed by a buffer chain

read_db $::env(ROUTED_ODB)
source [file join [file dirname [info script]] detour.tcl]

# Delay the first stage of lane 2's pointer bit 1, as a detour through a congested channel would
detour {^g_lane_rx\\?\[2\\?\]\.u_lane_rx\.u_write_sync\.g_bit\\?\[1\\?\]\.u_sync\.first_stage} D 40 gray_detour

write_db $::env(BAD_ODB)
