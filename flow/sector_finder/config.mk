# Sector partition, placed four times at the top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_BUILD ?= $(PROJECT_ROOT)/build/sector_finder
CONSTRAINTS_DIR ?= $(PROJECT_ROOT)/constraints

export DESIGN_NAME = sector_finder
export DESIGN_NICKNAME = sector_finder
export PLATFORM = sky130hd

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PARTITION_BUILD)/synth/sector_finder.v
export SDC_FILE = $(CONSTRAINTS_DIR)/sector_finder_flow.sdc

# Corners
SKY130HD_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SKY130HD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(SKY130HD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
include $(PARTITION_BUILD)/floorplan.mk
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/scripts/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Scan: flops swapped before placement, chains stitched after global placement,
# and the spare groups placed behind them, off the chains
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/sector_finder/post_global_place.tcl
export SPARE_PLAN = $(PROJECT_ROOT)/flow/sector_finder/spares.json
export CLOCK_ROOT = clk

# Placement
# Every seed reads all 256 mask bits and 128 history cells, so the fabric is
# wire-bound. The placer swells cells where the routes would fill more than
# 70% of a region, not 100%, which leaves global routing without overflow.
# At 80% the four gated trees of the seed pipeline (release 1.5) left one track
# over on met1 and one on met3, and at 75% on the fixed outline with the spare
# flip-flops' own leaves one on met2 in the fabric.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.7
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/tie_padding.tcl
# Slew and capacitance repair aims 30% inside the limits. The mask rows' long
# nets came out of the flow within them and 1% over at sign-off's extraction,
# with 10% they were still 4% over on the spare-cell placement (run 17), and
# with 20% three pins were 1% over on the partition with the rebuilt top of its
# clock tree (run 23).
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Later stages, each stamped on its own
include $(PROJECT_ROOT)/flow/sector_finder/cts.mk
include $(PROJECT_ROOT)/flow/sector_finder/route.mk
