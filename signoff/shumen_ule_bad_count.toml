include = ["signoff/shumen_ule.limits.toml", "signoff/shumen_ule.power.toml"]
design = "$eco/design.json"
patience = 4

# the ECO's work folder, release 1.1's and the patched RTL
[vars]
work = "build/shumen_ule_bad_count"
base = "build/shumen_ule"
eco = "build/eco/bad_count"

[files]
synth = "$work/results/asap7/shumen_ule/base/1_2_yosys.v"
odb = "$work/results/asap7/shumen_ule/base/6_final.odb"
gds = "$work/results/asap7/shumen_ule/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clocks_func.sdc", "constraints/resets.sdc", "constraints/rmmi.sdc", "constraints/axis.sdc", "constraints/register_port.sdc", "constraints/crossings.sdc", "constraints/scan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks_shift.sdc", "constraints/resets.sdc", "constraints/scan.sdc", "constraints/ports_shift.sdc", "constraints/sync_shift.sdc"]

# port drive and load of the neighbouring logic
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan ports, budgeted against the test clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and the chains stitched after placement"

# scan hand-over between clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, transparent while their clock is low, placed by scan stitching wherever a chain passes from one clock tree to the next"

# byte 0 of a stream beat
[[allow]]
what = "unread_input"
names = ["axis_stim_tkeep[0]", "axis_exp_tkeep[0]"]
reason = "every beat carries byte 0, so tkeep[0] is 1 by the interface's rules and the block has no use for it; the port keeps the full AXI4-Stream width"

# register port request
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register port has no clock; reg_req is taken through a two-stage synchronizer into core_clk"

# register port address, write flag and data
[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held by the tester from before reg_req rises until reg_ack, and sampled only after the synchronized request"

# Gray pointers and the transmit enable
[[crossing]]
scheme = "synchroniser"
from = ["g_lane_rx[*].u_lane_rx.write_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray", "u_reg_port.tx_enable"]
reason = "Gray-coded pointers of the four elastic buffers and the transmit FIFO, and the transmit enable, each through a two-stage synchronizer"

# elastic buffer entries
[[crossing]]
scheme = "qualified"
from = ["g_lane_rx[*].u_lane_rx.u_buffer.entry_words", "g_lane_rx[*].u_lane_rx.u_buffer.g_entry[*].stored_marker"]
reason = "written in rx_clkN and read in core_clk only once the synchronized write pointer covers the entry"

# transmit FIFO entries
[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.entry"]
reason = "written in core_clk and read in tx_clk only once the synchronized write pointer covers the four-word group"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer in every clock domain that it clears"

# directed runs: receive buffer rows at the credit limit, transmit reset during a replayed frame,
# lane skew at the deskew budget, one symbol beyond it and far enough beyond it for the marker
# timeout to flush every burst, lane resets whose events meet a cut frame's in the log, a core
# reset while a compare event waits in the log, and new bursts met in lockstep reading with a lane
# 19, 28 and 40 symbols late, and two bad frames whose results fall in one cycle
[[extra_bench]]
top = "shumen_ule_tb"
files = ["model/shumen_ref_pkg.sv", "tb/shumen_ule_tb.sv"]
inc = ["tb", "model"]
plusargs = ["+test=buffer_rows", "+test=replay_hold", "+test=lane_skew", "+test=lane_skew +skew=9",
            "+test=lane_skew +skew=19", "+test=log_order", "+test=log_reset", "+test=aligned_late",
            "+test=bad_same_cycle"]

# release 1.3's views, copied into views/ from one build of make eco-views
[[rebuilt]]
committed = "views/shumen_ule_1.3.lef"
built = "$work/views/shumen_ule.lef"

[[rebuilt]]
committed = "views/shumen_ule_1.3_SS.lib"
built = "$work/views/shumen_ule_SS.lib"

[[rebuilt]]
committed = "views/shumen_ule_1.3_TT.lib"
built = "$work/views/shumen_ule_TT.lib"

[[rebuilt]]
committed = "views/shumen_ule_1.3_FF.lib"
built = "$work/views/shumen_ule_FF.lib"

# release 1.1's layout, of which the ECO changes only the counter's logic and the clock muxes' test inputs
[frozen]
start = "$base/results/asap7/shumen_ule/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # written by eco/frozen_except.py from the ECO's lists of changed cells
  # new registers of the change, each on the leaf net of a core_clk flip-flop beside it
  "u_link_rx.u_ack_control.frame_bad_second$_SDFF_PN0_", "u_link_rx.u_frame_parse.error_second$_SDFF_PN0_", "u_link_rx.u_frame_parse.s1_error_second$_SDFF_PN0_",
  # gates of release 1.1 that fed only the changed registers' old data inputs, removed
  "_79612_", "_79611_", "_79610_", "_79614_",
  "_79613_", "_79616_", "_79615_", "_79609_",
  "_79618_", "_79617_", "_79608_", "_79620_",
  "_79619_", "_79623_", "_79622_", "_79607_",
  "_79626_", "_79625_", "_79624_", "_79621_",
  "_79630_", "_79629_", "_79628_", "_79627_",
  "_79633_", "_79632_", "_79606_", "_79635_",
  "_79634_", "_79631_", "_79639_", "_79638_",
  "_79605_", "_79641_", "_79640_", "_79637_",
  "_79646_", "_79645_", "_79644_", "_79648_",
  "_79647_", "_79642_", "_79651_", "_79650_",
  "_79604_", "_79653_", "_79652_", "_79649_",
  "_79656_", "_79655_", "_79654_", "_79659_",
  "_79658_", "_79657_", "_79603_", "_79662_",
  "_79661_", "_79660_", "_79666_", "_79665_",
  "_79663_", "_79670_", "_79669_", "_79664_",
  "_79602_", "_79672_", "_79671_", "_79668_",
  "_79667_", "_79643_", "_79674_", "_79673_",
  "_79678_", "_79677_", "_79601_", "_79680_",
  "_79679_", "_79676_", "_79683_", "_79682_",
  "_79675_", "_79600_", "_79686_", "_79685_",
  "_79681_", "_79688_", "_79687_", "_79684_",
  "_79692_", "_79691_", "_79599_", "_79694_",
  "_79693_", "_79690_", "_79696_", "_79695_",
  "_79689_", "place4409", "_79597_", "_79699_",
  "_79698_", "_79697_", "place4627", "_79595_",
  # new clock buffers of the shift clock balance, each on a core_clk tree net above the leaves
  "scan_clock_buffer_1", "scan_clock_buffer_2", "scan_clock_buffer_3",
  # clock muxes whose test input B1 moves from a core_clk leaf net to a shift clock balance buffer
  "g_rx_reset[3].u_rx_clock_mux.u_mux", "g_rx_reset[0].u_rx_clock_mux.u_mux", "g_rx_reset[1].u_rx_clock_mux.u_mux", "g_rx_reset[2].u_rx_clock_mux.u_mux",
  "u_tx_clock_mux.u_mux",
  # leaf buffers left with only their balancing load, kept so that the nets above keep their load
  "clkbuf_leaf_6_core_clk", "clkbuf_leaf_87_core_clk",
]
reason = "functional ECO of RX_FRAMES_BAD and the shift clock balance on release 1.1's routed database"

# The ECO's own bounds, set from its size as estimated on release 1.1's database before the run
# (make eco-plan): 334 cone gates and 3 registers to add, with at most one delay cell for each of
# the 35 changed registers, and 104 gates to remove. No cell of release 1.1 moves; the setup repair
# (eco/bad_count.swaps) gives eight delay cells, one on each stream port path that the ECO left
# below release 1.1's worst setup at SS, their threshold-voltage twins, so at most 8 are resized.
# The cones have 511 nets at most. Routing only those and the nets of the new cells' neighbours
# (about 2,300) stopped four times out of four on a pin without an access point (DRT-1231) of a
# net that the change did not touch, so the stage routes every signal net again on the kept global
# route, and clock nets keep their wires: 51,716 signal nets at most (make eco-plan), the bound
# set here.
# The shift clock balance (eco/scan_clock_plan.tcl, eco/scan_clock.py) adds at most one buffer for
# each of the five clock muxes and routes again at most its five new nets, five tree nets that take
# a buffer and five leaf nets that lose a mux: 5 cells and 15 nets on top of the bounds above.
[[goal]]
figure = "cells_added"
max = 377

[[goal]]
figure = "cells_removed"
max = 104

[[goal]]
figure = "cells_resized"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 51731
