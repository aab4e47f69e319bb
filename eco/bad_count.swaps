# Setup repair of the ECO of release 1.2, applied by eco/final_pre.tcl in the final stage.
#
# Routing every signal net again raised core_clk's mean register arrival by 2.4 ps at SS, and the
# port budgets count from it, so setup at SS fell from +31.3 to +28.4 ps on axis_exp_tdata[42] to
# u_transport_compare.u_skid.skid_data[42], beyond the 2 ps that the ECO may lose. The second of
# the two HB4 delay cells that hold repair put on that port's path takes its LVT twin. Timed on
# the ECO's final database with its SPEF before the run: setup at SS on the path +28.4 -> +59.7 ps,
# hold at FF through the cell +47.2 -> +40.7 ps, and the block's worst setup at SS +29.6 ps
# (axis_exp_tdata[50] to skid_data[50]).
hold5972 HB4xp67_ASAP7_75t_L
