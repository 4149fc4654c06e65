# Clock tree and the timing repair behind it

# The feedback pin leaves the net before the tree is built and gets its own
# leaf afterwards, beside the hit port registers it must follow.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/track_core/pre_cts.tcl

# Bounding the skew also makes the builder count the partitions' own tree,
# which their timing views give, so their clock pins are reached that much
# earlier than the top's registers. At 0.2 ns the builder's own reserve for
# routing took up the whole bound and it built trees of 5.7 to 5.9 ns, which
# put the partition clock pins past their 3.8 ns (run 14); 0.3 and 0.4 ns gave
# the same tree on the compact outline. The flat design's limit stays 0.7 ns.
export CTS_ARGS = -max_skew 0.3

# Repair waits until the constraints are read again against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/track_core/post_cts.tcl
export TOP_SDC = $(CONSTRAINTS_DIR)/track_core_flow.sdc
export FEEDBACK_PIN = u_pll/FB
# sizes tried for the feedback leaf, of the family the tree is built from
export FEEDBACK_CELLS = sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 \
  sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16

# Hold is repaired at both corners with some margin for the extracted wires.
export HOLD_SLACK_MARGIN = 0.1
