# Shumen-ULE settings, clock tree to GDS

# The stages up to placement take config.mk alone, so a change here never redoes them
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree, LVT buffers with BUFx12f at the roots
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts_pre.tcl
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets \
                      -root_buf BUFx12f_ASAP7_75t_L \
                      -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Timing repair after the tree, once the constraints are read again (cts_post.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
# Hold is repaired 15 ps past zero. At 20 ps (r09) the repair after the tree took 9,211 endpoints
# instead of 1,988 and added 7,000 delay cells, 8% of the cell area, to raise the worst hold at FF
# from +6.4 to +8.9 ps.
export HOLD_SLACK_MARGIN      = 15
# Setup is repaired 10 ps past zero: in r04 the slow corner lost 4.4 ps from global route to the
# extracted layout and missed by 0.4 ps on one core_clk endpoint
export SETUP_SLACK_MARGIN     = 10

# Metrics stay off: report_checks -from a clock-selected register can run without end
export SKIP_REPORT_METRICS = 1

# Global route, with layer adjustments and antenna repair. The repair of slew at global route keeps
# 15% below each limit: in r06 one BUFx10 net with 83 loads passed there and reached 326.8 ps at FF
# on extracted wires, against its 320 ps limit
export SLEW_MARGIN                  = 15
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/groute_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report, with resistance on the M8 and M9 straps for the drop analysis
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_post.tcl
