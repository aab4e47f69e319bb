# Synchronizer inputs in shift

# Each first synchronizer stage takes a Gray pointer or the transmit enable from another tree's
# domain at D. In shift scan_en selects SI at these scan flip-flops, so D is never captured, and
# the scan-shift check shifts every chain through them. With the shift clock balance the rx and
# tx trees arrive with core_clk's, and these hops would otherwise read as hold misses of up to
# 14 ps at FF that cannot occur.
set_false_path -hold -to [get_pins {*u_sync.first_stage*/D}]
