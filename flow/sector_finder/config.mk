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

# Scan insertion swaps the flops in this hook, once it exists.
export POST_FLOORPLAN_TCL ?=

# Placement
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/tie_padding.tcl
