# Setup repair of the ECO, applied by eco/final_pre.tcl in the final stage.
#
# The ECO raises core_clk's mean register arrival at SS, from which the port budgets count: the
# router routes every signal net again, and the shift clock balance puts two buffer inputs on the
# root net, which delays the half of the tree below it. Setup at SS then falls on the expected
# stream's data ports, whose paths each carry two HB4 delay cells from hold repair and whose capture
# flip-flops sit on the other half. Each port path that the ECO brought below release 1.1's worst
# setup at SS (+31.3 ps) takes the LVT twin of its second delay cell, which keeps size, pins and
# wires. Port, setup at SS through the cell before and after the swap, and hold at FF through it
# after, each timed before the run with sign-off's parasitics: hold5972 on release 1.2's final
# database, the others on release 1.3's of run r21 (block worst setup at SS +28.0 -> +31.8 ps,
# axis_exp_tdata[30]; worst hold at FF unchanged; the ports are not timed in shift).
#
# cell    twin                  port                 setup SS (ps)   hold FF (ps)
hold5972  HB4xp67_ASAP7_75t_L   # axis_exp_tdata[42]   +28.4 -> +59.7   +40.7
hold5980  HB4xp67_ASAP7_75t_L   # axis_exp_tdata[50]   +28.0 -> +58.3   +42.6
hold5966  HB4xp67_ASAP7_75t_L   # axis_exp_tdata[54]   +29.0 -> +57.8   +42.6
hold5962  HB4xp67_ASAP7_75t_L   # axis_exp_tdata[45]   +29.3 -> +59.6   +42.3
hold5970  HB4xp67_ASAP7_75t_L   # axis_exp_tdata[43]   +29.4 -> +59.9   +42.3
hold5976  HB4xp67_ASAP7_75t_L   # axis_exp_tdata[57]   +29.5 -> +58.2   +42.9
hold5940  HB4xp67_ASAP7_75t_L   # axis_exp_tdata[31]   +30.2 -> +59.6   +41.9
hold5958  HB4xp67_ASAP7_75t_L   # axis_exp_tdata[44]   +31.0 -> +61.0   +41.4
