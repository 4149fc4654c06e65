# Clock tree and the timing repair behind it

export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/partition_pre_cts.tcl
# copies of the history clock gate, side by side in x
export HISTORY_GATE_COLUMNS = 2
export HISTORY_GATE_ROWS = 1

# How much earlier than the gated registers the ungated ones may be clocked
# once the builder's delay chain is cut back. With the whole chain gone they
# came 0.86 ns before the hit port registers in flat timing, over the 0.7 ns
# skew limit; cut back to the gated registers' earliest, the top's builder laid
# a tree of 21 to 35 levels that reached the partition pins 3.82 ns after the
# PLL, over 3.8 ns.
export PARTITION_UNGATED_LEAD = 0.3
# distance from the clock pin of the root and the gates, as in release 1.4
export PARTITION_ROOT_OFFSET = 100
# Spare flip-flops farther than this from every leaf of the ungated tree get a
# leaf of their own, of the clock buffer that comes nearest the other leaves'
# mean. Release 1.5's ungated tree has five leaves, and spare flip-flops on
# them up to 621 um away read 0.59 ns edges at ss. Clock delay cells as leaves
# came 0.4 ns later on the routed partition than on placement estimates, and
# made a spare flip-flop the partition's latest register.
export SPARE_LEAF_REACH_UM = 150
export SPARE_LEAF_CELLS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
# every clock gate's cell once it hangs on the clock pin's net, the strongest
# clock gate with a test enable
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4

# The tree builder's own options stand with the router in tools/tools.mk.

# Repair waits until the constraints are read again against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl
export PARTITION_SDC = $(CONSTRAINTS_DIR)/sector_finder_flow.sdc

# Hold is repaired at both corners with some margin for the extracted wires.
export HOLD_SLACK_MARGIN = 0.15
