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
sdc = ["constraints/clocks_shift.sdc", "constraints/resets.sdc", "constraints/scan.sdc", "constraints/ports_shift.sdc"]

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

# release 1.2's views, copied into views/ from one build of make eco-views
[[rebuilt]]
committed = "views/shumen_ule_1.2.lef"
built = "$work/views/shumen_ule.lef"

[[rebuilt]]
committed = "views/shumen_ule_1.2_SS.lib"
built = "$work/views/shumen_ule_SS.lib"

[[rebuilt]]
committed = "views/shumen_ule_1.2_TT.lib"
built = "$work/views/shumen_ule_TT.lib"

[[rebuilt]]
committed = "views/shumen_ule_1.2_FF.lib"
built = "$work/views/shumen_ule_FF.lib"

# release 1.1's layout, of which the ECO changes only the counter's logic
[frozen]
start = "$base/results/asap7/shumen_ule/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # written by eco/frozen_except.py from the ECO's lists of changed cells
  # cells that the ECO adds (copied cone gates, delay cells and fill), all named with its prefix
  "eco_bad_count_*",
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
  # fill cells of release 1.1 that new cells now cover, removed
  "FILLER_431_2091", "FILLER_432_2092", "FILLER_434_2121", "FILLER_435_2083",
  "FILLER_436_2107", "FILLER_436_2111", "FILLER_436_2124", "FILLER_436_2134",
  "FILLER_438_2103", "FILLER_438_2109", "FILLER_438_2111", "FILLER_438_2119",
  "FILLER_439_2119", "FILLER_440_1983", "FILLER_440_2113", "FILLER_443_2019",
  "FILLER_443_2033", "FILLER_444_2085", "FILLER_444_2099", "FILLER_444_2125",
  "FILLER_445_2017", "FILLER_445_2042", "FILLER_445_2073", "FILLER_445_2095",
  "FILLER_445_2117", "FILLER_446_2011", "FILLER_446_2021", "FILLER_446_2031",
  "FILLER_447_2076", "FILLER_447_2101", "FILLER_447_2103", "FILLER_447_2138",
  "FILLER_448_2061", "FILLER_448_2075", "FILLER_448_2081", "FILLER_448_2096",
  "FILLER_448_2122", "FILLER_448_2134", "FILLER_448_2590", "FILLER_449_2024",
  "FILLER_449_2050", "FILLER_449_2056", "FILLER_449_2067", "FILLER_449_2071",
  "FILLER_449_2084", "FILLER_449_2093", "FILLER_449_2115", "FILLER_449_2137",
  "FILLER_450_2043", "FILLER_450_2085", "FILLER_450_2095", "FILLER_450_2104",
  "FILLER_450_2106", "FILLER_450_2113", "FILLER_450_2135", "FILLER_450_2148",
  "FILLER_451_2042", "FILLER_451_2093", "FILLER_451_2103", "FILLER_451_2105",
  "FILLER_451_2120", "FILLER_451_2134", "FILLER_452_2064", "FILLER_452_2074",
  "FILLER_452_2085", "FILLER_452_2112", "FILLER_452_2114", "FILLER_452_2121",
  "FILLER_452_2131", "FILLER_452_2133", "FILLER_453_2056", "FILLER_453_2084",
  "FILLER_453_2094", "FILLER_453_2096", "FILLER_453_2125", "FILLER_453_2147",
  "FILLER_454_2067", "FILLER_454_2088", "FILLER_454_2121", "FILLER_454_2123",
  "FILLER_454_2129", "FILLER_455_2125", "FILLER_455_2147", "FILLER_456_2118",
  "FILLER_456_2132", "FILLER_457_2115", "FILLER_457_2125", "FILLER_458_2117",
  "FILLER_458_2127", "FILLER_459_2115", "FILLER_462_2169", "FILLER_462_2191",
  "FILLER_464_2416", "FILLER_471_2210", "FILLER_472_2651", "FILLER_474_2159",
  "FILLER_474_2169", "FILLER_476_2628", "FILLER_477_2342", "FILLER_477_2622",
  "FILLER_477_2640", "FILLER_481_2387", "FILLER_483_2271", "FILLER_483_2293",
  "FILLER_483_2487", "FILLER_483_2660", "FILLER_485_2666", "FILLER_486_2489",
  "FILLER_487_2459", "FILLER_487_2480", "FILLER_487_2490", "FILLER_487_2564",
  "FILLER_487_2586", "FILLER_494_2128", "FILLER_497_2122", "FILLER_497_2621",
  "FILLER_498_2529", "FILLER_502_2131", "FILLER_504_2109", "FILLER_505_2027",
  "FILLER_505_2037", "FILLER_505_2039", "FILLER_505_2042", "FILLER_506_2100",
  "FILLER_506_2122", "FILLER_506_2136", "FILLER_506_2138", "FILLER_507_2025",
  "FILLER_507_2039", "FILLER_507_2098", "FILLER_507_2104", "FILLER_507_2132",
  "FILLER_507_2142", "FILLER_507_2144", "FILLER_508_2094", "FILLER_508_2104",
  "FILLER_508_2106", "FILLER_508_2131", "FILLER_508_2141", "FILLER_508_2153",
  "FILLER_508_2167", "FILLER_509_2071", "FILLER_509_2110", "FILLER_509_2116",
  "FILLER_510_2050", "FILLER_510_2060", "FILLER_510_2075", "FILLER_510_2097",
  "FILLER_510_2130", "FILLER_511_2048", "FILLER_511_2113", "FILLER_512_1850",
  "FILLER_513_2667", "FILLER_513_2855", "FILLER_514_2756", "FILLER_514_2778",
  "FILLER_514_2782", "FILLER_515_2042", "FILLER_518_2795", "FILLER_518_2817",
  "FILLER_518_2860", "FILLER_521_2786", "FILLER_522_2873", "FILLER_524_2843",
  "FILLER_524_2857", "FILLER_529_2564", "FILLER_529_2786", "FILLER_529_2800",
  "FILLER_531_2881", "FILLER_531_2895", "FILLER_532_2889", "FILLER_534_2869",
  "FILLER_534_2891", "FILLER_535_2847", "FILLER_535_2885", "FILLER_535_2889",
  "FILLER_539_2787", "FILLER_539_2801", "FILLER_539_2870", "FILLER_539_2892",
  "FILLER_540_2884", "FILLER_540_2898", "FILLER_541_2042", "FILLER_541_2048",
  "FILLER_541_2879", "FILLER_542_2858", "FILLER_543_2868", "FILLER_543_2870",
  "FILLER_543_2902", "FILLER_544_2865", "FILLER_544_2869", "FILLER_544_2882",
  "FILLER_544_2904", "FILLER_545_2897", "FILLER_546_2819", "FILLER_546_2886",
  "FILLER_547_2855", "FILLER_547_2869", "FILLER_547_2877", "FILLER_547_2891",
  "FILLER_547_2898", "FILLER_547_2902", "FILLER_547_2909", "FILLER_548_2872",
  "FILLER_548_2886", "FILLER_548_2890", "FILLER_549_2875", "FILLER_549_2881",
  "FILLER_549_2898", "FILLER_550_2835", "FILLER_550_2867", "FILLER_550_2889",
  "FILLER_550_2911", "FILLER_551_2886", "FILLER_551_2888", "FILLER_551_2894",
  "FILLER_553_2881", "FILLER_553_2895", "FILLER_553_2899", "FILLER_554_2867",
  "FILLER_554_2889", "FILLER_554_2905", "FILLER_555_2871", "FILLER_555_2873",
  "FILLER_555_2881", "FILLER_555_2895", "FILLER_555_2903", "FILLER_555_2917",
  "FILLER_556_2888", "FILLER_556_2898", "FILLER_556_2907", "FILLER_557_2894",
  "FILLER_557_2896", "FILLER_558_2866", "FILLER_558_2876", "FILLER_558_2889",
  "FILLER_558_2895", "FILLER_558_2903", "FILLER_558_2917", "FILLER_559_2852",
  "FILLER_559_2874", "FILLER_559_2884", "FILLER_559_2894", "FILLER_559_2908",
  "FILLER_560_2884", "FILLER_560_2895", "FILLER_561_2883", "FILLER_561_2885",
  "FILLER_561_2892", "FILLER_562_2901", "FILLER_562_2923", "FILLER_563_2874",
  "FILLER_563_2886", "FILLER_563_2896", "FILLER_565_2857", "FILLER_565_2879",
  "FILLER_566_2854", "FILLER_566_2876", "FILLER_566_2898", "FILLER_567_2884",
  "FILLER_568_2884", "FILLER_568_2903", "FILLER_569_2874", "FILLER_570_2870",
  "FILLER_570_2884", "FILLER_570_2903", "FILLER_571_2855", "FILLER_571_2877",
  "FILLER_571_2954", "FILLER_572_2867", "FILLER_572_2889", "FILLER_572_2928",
  "FILLER_573_2869", "FILLER_573_2873", "FILLER_573_2880", "FILLER_573_2902",
  "FILLER_574_2877", "FILLER_574_2891", "FILLER_575_2873", "FILLER_575_2875",
  "FILLER_576_2870", "FILLER_576_2889", "FILLER_577_2877", "FILLER_578_2864",
  "FILLER_587_2960", "FILLER_587_2982", "FILLER_592_2983", "FILLER_592_2997",
  "FILLER_592_3007", "FILLER_593_2961", "FILLER_593_2983", "FILLER_596_3017",
  "FILLER_600_3024", "FILLER_603_3009", "FILLER_604_3020", "FILLER_604_3024",
  "FILLER_606_3024", "FILLER_606_3030", "FILLER_608_2999", "FILLER_608_3021",
  "FILLER_614_3017", "FILLER_614_3027", "FILLER_617_2989", "FILLER_617_3033",
  "FILLER_617_3043", "FILLER_619_2995", "FILLER_619_3017", "FILLER_619_3039",
  "FILLER_619_3045", "FILLER_620_3035", "FILLER_620_3045", "FILLER_620_3063",
  "FILLER_620_3067", "FILLER_622_3017", "FILLER_622_3021", "FILLER_622_3070",
  "FILLER_629_3008", "FILLER_632_2993", "FILLER_632_3076", "FILLER_635_2998",
  "FILLER_635_3053", "FILLER_635_3067", "FILLER_636_2993", "FILLER_636_3015",
  "FILLER_636_3037", "FILLER_640_3023", "FILLER_640_3037", "FILLER_640_3070",
  "FILLER_641_3049", "FILLER_642_3097", "FILLER_643_3110", "FILLER_643_3120",
  "FILLER_646_2958", "FILLER_646_2968", "FILLER_657_3215", "FILLER_663_3108",
  "FILLER_663_3114", "FILLER_691_3167", "FILLER_711_3197", "FILLER_711_3219",
  "FILLER_711_3233",
]
reason = "functional ECO of RX_FRAMES_BAD on release 1.1's routed database"

# The ECO's own bounds, set from its size as estimated on release 1.1's database before the run
# (make eco-plan): 334 cone gates and 3 registers to add, with at most one delay cell for each of
# the 35 changed registers, and 104 gates to remove. No cell of release 1.1 moves or changes size.
# The cones have 511 nets at most, and the nets of the cells beside each new cell are rerouted
# too, about two cells of four nets for each new cell.
[[goal]]
figure = "cells_added"
max = 372

[[goal]]
figure = "cells_removed"
max = 104

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3200
