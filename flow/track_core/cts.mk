# Clock tree and the timing repair behind it

# The feedback pin leaves the net before the tree is built and gets its own
# leaf afterwards, beside the hit port registers it must follow.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/track_core/pre_cts.tcl

# The tree builder's own options stand with the router in tools/tools.mk.

# Repair waits until the constraints are read again against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/track_core/post_cts.tcl
export TOP_SDC = $(CONSTRAINTS_DIR)/track_core_flow.sdc
export FEEDBACK_PIN = u_pll/FB
# Each SRAM clock pin's own leaf: the load is a single 0.007 pF pin a few
# microns away, where clkbuf_8 gives about 0.06 ns at ss (the data pins'
# limit is 0.09 ns) and clkbuf_4 about 0.07 ns.
export SRAM_CLOCK_CELL = sky130_fd_sc_hd__clkbuf_8
# Clock cells that may stand ahead of it where the pin would come early, by
# their delay at ss (about 0.13 to 0.46 ns)
export SRAM_CLOCK_DELAY_CELLS = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 \
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
# Sizes tried for the feedback leaf, clock buffers and clock inverters. The leaf
# takes those of the same sense as the leaf it copies.
export FEEDBACK_CELLS = $(foreach size,1 2 4 8 16,sky130_fd_sc_hd__clkbuf_$(size) sky130_fd_sc_hd__clkinv_$(size))

# Hold is repaired at both corners with some margin for the extracted wires.
export HOLD_SLACK_MARGIN = 0.1
