# Clock tree and the timing repair behind it

export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/partition_pre_cts.tcl
# copies of the history clock gate, side by side in x
export HISTORY_GATE_COLUMNS = 2
export HISTORY_GATE_ROWS = 1

# The builder's ungated tree keeps its inverters from this depth below the root
# down, all driven by one trunk inverter (partition_tree_trim.tcl).
export PARTITION_TRUNK_DEPTH = 4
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
