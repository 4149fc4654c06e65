# Top level: four sector partitions, eight mask SRAMs and the PLL

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(PROJECT_ROOT)/build/track_core
CONSTRAINTS_DIR ?= $(PROJECT_ROOT)/constraints
PARTITION_VIEWS ?= $(TOP_BUILD)/standin
SRAM_VIEWS ?= $(PROJECT_ROOT)/build/views

export DESIGN_NAME = track_core
export DESIGN_NICKNAME = track_core
export PLATFORM = sky130hd

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/track_core.v
export SDC_FILE = $(CONSTRAINTS_DIR)/track_core_flow.sdc

# Macros
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/sector_finder.lef $(SRAM_VIEWS)/$(SRAM).lef \
  $(PROJECT_ROOT)/views/pll/clock_pll.lef

# The SRAM has a typical view only, which stands in at both corners.
SKY130HD_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SKY130HD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(PROJECT_ROOT)/views/pll/clock_pll_ss_100C_1v60.lib \
  $(PARTITION_VIEWS)/sector_finder_ss_100C_1v60.lib
export FAST_LIB_FILES = $(SKY130HD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(PROJECT_ROOT)/views/pll/clock_pll_ff_n40C_1v95.lib \
  $(PARTITION_VIEWS)/sector_finder_ff_n40C_1v95.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan: die, macros, pins, keep-out and grid follow the derived figures
include $(TOP_BUILD)/floorplan/floorplan.mk
export TOP_FLOORPLAN_TCL = $(TOP_BUILD)/floorplan/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_BUILD)/floorplan/macros.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/top_pins.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/top_tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/track_core/post_pdn.tcl
# Cells may stand beside a macro: the window and mask registers belong next to the pins they serve.
export MACRO_PLACE_HALO = 2 2
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# Scan: the top's flops swapped before placement, its eight chains stitched after
# global placement, and the spare groups placed behind them, off the chains
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/track_core/post_global_place.tcl
export SPARE_PLAN = $(PROJECT_ROOT)/flow/track_core/spares.json
export CLOCK_ROOT = u_clock_mux.u_cell/X

# Placement
# The south band's window and hit port registers and the SRAM channels' buffers
# fill global routing to its limit, and a different netlist or one moved buffer
# left a track over in either. As in the partition, the placer swells cells where
# the routes would fill more than 80% of a region, not 100%. At a density of 0.6
# the window registers packed against the partitions' south edges, whose strip
# then ran a track over, while the lower half of the south band stood empty.
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/tie_padding.tcl

# Later stages, each stamped on its own
include $(PROJECT_ROOT)/flow/track_core/cts.mk
include $(PROJECT_ROOT)/flow/track_core/route.mk
