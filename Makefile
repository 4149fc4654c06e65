# Hardened levels from RTL through placement

PROJECT_ROOT := $(abspath .)
BUILD ?= $(PROJECT_ROOT)/build
NUM_CORES ?= 8
RTL_DIR ?= rtl
CONSTRAINTS_DIR ?= constraints
PYTHON ?= python3

# Kit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
# The flow's own makefile and the scripts read the kit's location from the environment
export FLOW_HOME PDK_ROOT
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
SIGNOFF_SDC_DIR ?= /opt/signoff

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/track_core.mk
include checks.mk
include flow/footprint.mk

.PHONY: all FORCE
all: place-sector_finder equivalence-sector_finder image-sector_finder
FORCE:

# sector_finder
SF_BUILD = $(BUILD)/sector_finder
SF_RTL = $(RTL_DIR)/track_pkg.sv $(RTL_DIR)/clock_gate.sv $(sort $(wildcard $(RTL_DIR)/sector_*.sv))
SF_CONSTRAINTS = func shift flow
SF_SDC = $(abspath $(CONSTRAINTS_DIR))/sector_finder_flow.sdc
SF_SDCS = $(foreach name,$(SF_CONSTRAINTS),$(abspath $(CONSTRAINTS_DIR))/sector_finder_$(name).sdc)
SF_CONFIG = $(PROJECT_ROOT)/flow/sector_finder/config.mk
# The outline fixed at RTL freeze, which every release keeps so that the chip
# takes each one unchanged; the floorplan fails where the cells no longer fit.
SF_DIE = 587.52
SF_NETLIST = $(SF_BUILD)/synth/sector_finder.v
SF_RESULTS = $(SF_BUILD)/orfs/results/sky130hd/sector_finder/base
SF_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SF_CONFIG) WORK_HOME=$(SF_BUILD)/orfs PARTITION_BUILD=$(SF_BUILD) \
  CONSTRAINTS_DIR=$(abspath $(CONSTRAINTS_DIR)) OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(NUM_CORES) \
  $(SF_ROUTER_VARS)
FLOORPLAN_SCRIPTS = flow/scripts/floorplan.py flow/scripts/pins.tcl flow/scripts/pdn.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/check_design.tcl $(CHECK_FILES)
PLACE_SCRIPTS = flow/scripts/cut_resistance.tcl flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl flow/sector_finder/post_global_place.tcl \
  flow/sector_finder/spares.json flow/scripts/tie_padding.tcl flow/scripts/check_design.tcl \
  $(CHECK_FILES) flow/scripts/check_floorplan.py flow/scripts/report_timing.tcl
SF_STAGE_CONFIG = $(PROJECT_ROOT)/flow/sector_finder
SF_REPORTS = $(SF_BUILD)/orfs/reports/sky130hd/sector_finder/base
RC_RULES_slow = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_fast = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
RC_RULES_typical = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
SF_FINAL = $(SF_BUILD)/final
SF_VIEWS = $(SF_BUILD)/views
FINAL_SCRIPTS = flow/scripts/cut_resistance.tcl flow/scripts/gds_pins.py flow/scripts/check_design.tcl $(CHECK_FILES) flow/scripts/report_timing.tcl
VIEW_SCRIPTS = flow/scripts/cut_resistance.tcl flow/scripts/write_views.tcl flow/scripts/write_sdc.tcl
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_RC_RULES_ss_100C_1v60 = $(RC_RULES_slow)
VIEW_RC_RULES_tt_025C_1v80 = $(RC_RULES_typical)
VIEW_RC_RULES_ff_n40C_1v95 = $(RC_RULES_fast)
ROUTE_SCRIPTS = flow/scripts/cut_resistance.tcl flow/scripts/check_design.tcl $(CHECK_FILES) flow/scripts/report_timing.tcl
GRT_SCRIPTS = flow/scripts/cut_resistance.tcl flow/scripts/pre_global_route.tcl flow/scripts/post_global_route.tcl flow/scripts/tie_padding.tcl \
  $(ROUTE_FILES) flow/scripts/check_design.tcl $(CHECK_FILES) flow/scripts/report_timing.tcl
CTS_SCRIPTS = flow/scripts/cut_resistance.tcl flow/scripts/partition_pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/partition_tree_trim.tcl flow/scripts/spare_cells.tcl flow/scripts/tie_padding.tcl \
  flow/scripts/check_design.tcl $(CHECK_FILES) flow/scripts/report_timing.tcl

.PHONY: synth-sector_finder floorplan-sector_finder place-sector_finder equivalence-sector_finder image-sector_finder
.PHONY: cts-sector_finder grt-sector_finder route-sector_finder final-sector_finder views-sector_finder sector_finder
synth-sector_finder: $(SF_NETLIST)
floorplan-sector_finder: $(SF_BUILD)/floorplan.done
place-sector_finder: $(SF_BUILD)/place.done
cts-sector_finder: $(SF_BUILD)/cts.done
grt-sector_finder: $(SF_BUILD)/grt.done
route-sector_finder: $(SF_BUILD)/route.done
final-sector_finder: $(SF_BUILD)/final.done $(SF_BUILD)/final.png
views-sector_finder: $(SF_BUILD)/views.done
sector_finder: views-sector_finder $(SF_BUILD)/final.png
equivalence-sector_finder: $(SF_BUILD)/equivalence.done
image-sector_finder: $(SF_BUILD)/place.png

$(SF_BUILD)/synth.inputs: FORCE
	@mkdir -p $(SF_BUILD)/synth
	@$(PYTHON) flow/scripts/stamp.py $@ $(SF_RTL) $(SF_SDCS) $(SYNTH_FILES) $(SLOW_LIB) \
	  --text "$(DONT_USE_CELLS)" --text "$(TOOL_VERSIONS)"

$(SF_NETLIST): $(SF_BUILD)/synth.inputs
	$(call synthesize,sector_finder,$(SF_RTL),$(SF_SDC),$(SF_BUILD)/synth,1)

$(SF_BUILD)/floorplan.inputs: $(SF_NETLIST) FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(SF_NETLIST) $(SF_SDCS) $(SF_CONFIG) $(FLOORPLAN_SCRIPTS) \
	  --text "$(TOOL_VERSIONS)" --text "die $(SF_DIE)" --done $(SF_BUILD)/floorplan.done --outputs $(SF_RESULTS)/2_floorplan.odb

$(SF_BUILD)/floorplan.done: $(SF_BUILD)/floorplan.inputs
	rm -f $@
	$(PYTHON) flow/scripts/floorplan.py --netlist $(SF_NETLIST) --lef $(CELL_LEF) --scan --die $(SF_DIE) \
	  --output $(SF_BUILD)/floorplan.mk
	$(SF_ORFS) clean_synth clean_floorplan > /dev/null
	$(SF_ORFS) do-yosys > $(SF_BUILD)/floorplan.log 2>&1 || { tail -30 $(SF_BUILD)/floorplan.log; exit 1; }
	# The flow reads its own copy of the SDC, which sources the others from its folder.
	cp $(SF_SDCS) $(SF_RESULTS)/
	$(SF_ORFS) do-1_synth do-floorplan >> $(SF_BUILD)/floorplan.log 2>&1 \
	  || { tail -30 $(SF_BUILD)/floorplan.log; exit 1; }
	$(call check_modes,$(SF_RESULTS)/2_floorplan.odb,floorplan)
	cp $< $@

$(SF_BUILD)/place.inputs: $(SF_BUILD)/floorplan.done FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(SF_BUILD)/floorplan.inputs $(SF_CONFIG) $(PLACE_SCRIPTS) \
	  --text "$(TOOL_VERSIONS)" --done $(SF_BUILD)/place.done --outputs $(SF_RESULTS)/3_place.odb

$(SF_BUILD)/place.done: $(SF_BUILD)/place.inputs
	rm -f $@
	$(SF_ORFS) clean_place > /dev/null
	$(SF_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(SF_BUILD)/place.log 2>&1 \
	  || { tail -30 $(SF_BUILD)/place.log; exit 1; }
	$(call check_modes,$(SF_RESULTS)/3_3_place_gp.odb,global_place)
	$(call write_def,$(SF_RESULTS)/3_3_place_gp.odb,$(SF_BUILD)/global_place.def)
	$(SF_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc >> $(SF_BUILD)/place.log 2>&1 \
	  || { tail -30 $(SF_BUILD)/place.log; exit 1; }
	$(call check_modes,$(SF_RESULTS)/3_place.odb,placed)
	$(call write_def,$(SF_RESULTS)/3_place.odb,$(SF_BUILD)/placed.def)
	$(PYTHON) flow/scripts/check_floorplan.py --global-place $(SF_BUILD)/global_place.def \
	  --placed $(SF_BUILD)/placed.def --config $(SF_CONFIG) --floorplan $(SF_BUILD)/floorplan.mk \
	  --lef $(TECH_LEF) $(CELL_LEF)
	$(foreach corner,slow fast,$(call report_timing,$(SF_RESULTS)/3_place.odb,$(SF_SDC),$(corner),$(SF_BUILD)/timing/place_$(corner)))
	cat $(SF_BUILD)/timing/place_slow.txt $(SF_BUILD)/timing/place_fast.txt
	cp $< $@

# Clock tree, then repair against the ports as the tree has moved them
$(SF_BUILD)/cts.inputs: $(SF_BUILD)/place.done FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(SF_BUILD)/place.inputs $(SF_STAGE_CONFIG)/cts.mk $(CTS_SCRIPTS) \
	  --text "$(TOOL_VERSIONS)" --text '$(SF_ROUTER_VARS)' --done $(SF_BUILD)/cts.done --outputs $(SF_RESULTS)/4_cts.odb

$(SF_BUILD)/cts.done: $(SF_BUILD)/cts.inputs
	rm -f $@
	rm -rf $(SF_BUILD)/timing/cts_*
	$(SF_ORFS) clean_cts > /dev/null
	$(SF_ORFS) do-4_1_cts do-4_cts > $(SF_BUILD)/cts.log 2>&1 || { tail -30 $(SF_BUILD)/cts.log; exit 1; }
	$(call check_modes,$(SF_RESULTS)/4_cts.odb,cts)
	$(foreach corner,slow fast,$(call report_timing,$(SF_RESULTS)/4_cts.odb,$(SF_SDC),$(corner),$(SF_BUILD)/timing/cts_$(corner),TIMING_CLOCK_TREE=1))
	cat $(SF_BUILD)/timing/cts_slow.txt $(SF_BUILD)/timing/cts_fast.txt
	cp $< $@

# Global routing with repair on its wires, and antenna repair
$(SF_BUILD)/grt.inputs: $(SF_BUILD)/cts.done FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(SF_BUILD)/cts.inputs $(SF_STAGE_CONFIG)/route.mk $(GRT_SCRIPTS) \
	  --text "$(TOOL_VERSIONS)" --done $(SF_BUILD)/grt.done --outputs $(SF_RESULTS)/5_1_grt.odb

$(SF_BUILD)/grt.done: $(SF_BUILD)/grt.inputs
	rm -f $@
	rm -rf $(SF_BUILD)/timing/grt_*
	$(SF_ORFS) clean_route > /dev/null
	$(SF_ORFS) do-5_1_grt > $(SF_BUILD)/grt.log 2>&1 || { tail -30 $(SF_BUILD)/grt.log; exit 1; }
	$(call check_modes,$(SF_RESULTS)/5_1_grt.odb,grt)
	$(foreach corner,slow fast,$(call report_timing,$(SF_RESULTS)/5_1_grt.odb,$(SF_SDC),$(corner),$(SF_BUILD)/timing/grt_$(corner),TIMING_CLOCK_TREE=1 TIMING_PARASITICS=global_routing))
	$(call route_summary,$(SF_BUILD)/grt.log)
	cat $(SF_BUILD)/timing/grt_slow.txt $(SF_BUILD)/timing/grt_fast.txt
	cp $< $@

# Detailed routing, antenna repair and filler cells
$(SF_BUILD)/route.inputs: $(SF_BUILD)/grt.done FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(SF_BUILD)/grt.inputs $(ROUTE_SCRIPTS) \
	  --text "$(TOOL_VERSIONS)" --done $(SF_BUILD)/route.done --outputs $(SF_RESULTS)/5_route.odb

$(SF_BUILD)/route.done: $(SF_BUILD)/route.inputs
	rm -f $@
	rm -rf $(SF_BUILD)/timing/route_*
	$(SF_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(SF_BUILD)/route.log 2>&1 \
	  || { tail -30 $(SF_BUILD)/route.log; exit 1; }
	$(call check_modes,$(SF_RESULTS)/5_route.odb,route)
	$(foreach corner,slow fast,$(call report_timing,$(SF_RESULTS)/5_route.odb,$(SF_SDC),$(corner),$(SF_BUILD)/timing/route_$(corner),TIMING_CLOCK_TREE=1 TIMING_PARASITICS=extract TIMING_RC_RULES=$(RC_RULES_$(corner))))
	test -f $(SF_REPORTS)/5_route_drc.rpt
	echo "route: $$(grep -c 'violation type' $(SF_REPORTS)/5_route_drc.rpt) router violations"
	cat $(SF_BUILD)/timing/route_slow.txt $(SF_BUILD)/timing/route_fast.txt
	cp $< $@

# Final database, its DEF, netlist and GDS
# The GDS gets the pin shapes as drawn metal too, or the top's wires can stop
# short of them.
$(SF_BUILD)/final.inputs: $(SF_BUILD)/route.done FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(SF_BUILD)/route.inputs $(FINAL_SCRIPTS) \
	  --text "$(TOOL_VERSIONS)" --done $(SF_BUILD)/final.done --outputs $(SF_FINAL)/sector_finder.gds

$(SF_BUILD)/final.done: $(SF_BUILD)/final.inputs
	rm -f $@
	rm -rf $(SF_FINAL) $(SF_BUILD)/timing/final_*
	$(SF_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(SF_BUILD)/final.log 2>&1 \
	  || { tail -30 $(SF_BUILD)/final.log; exit 1; }
	$(SF_ORFS) do-gds >> $(SF_BUILD)/final.log 2>&1 || { tail -30 $(SF_BUILD)/final.log; exit 1; }
	$(call check_modes,$(SF_RESULTS)/6_final.odb,final)
	mkdir -p $(SF_FINAL)
	klayout -b -r flow/scripts/gds_pins.py -rd input=$(SF_RESULTS)/6_final.gds \
	  -rd output=$(SF_FINAL)/sector_finder.gds
	cp $(SF_RESULTS)/6_final.def $(SF_FINAL)/sector_finder.def
	cp $(SF_RESULTS)/6_final.v $(SF_FINAL)/sector_finder.v
	$(foreach corner,slow fast,$(call report_timing,$(SF_RESULTS)/6_final.odb,$(SF_SDC),$(corner),$(SF_BUILD)/timing/final_$(corner),TIMING_CLOCK_TREE=1 TIMING_PARASITICS=extract TIMING_RC_RULES=$(RC_RULES_$(corner))))
	cat $(SF_BUILD)/timing/final_slow.txt $(SF_BUILD)/timing/final_fast.txt
	cp $< $@

# Hand-off views: abstract, timing view and parasitics at each corner, netlist and constraints
# Each timing view is written in a session with its own corner alone, because
# with several loaded every view gets the slow corner's clock to output.
$(SF_BUILD)/views.inputs: $(SF_BUILD)/final.done FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(SF_BUILD)/final.inputs $(VIEW_SCRIPTS) $(SF_SDCS) \
	  --text "$(TOOL_VERSIONS)" --done $(SF_BUILD)/views.done --outputs $(SF_VIEWS)/sector_finder.lef

$(SF_BUILD)/views.done: $(SF_BUILD)/views.inputs
	rm -f $@
	rm -rf $(SF_VIEWS)
	mkdir -p $(SF_VIEWS)/constraints
	# The views' constraints are the flow's without the driving cells.
	$(foreach name,func flow,sed '/^set_driving_cell/d' $(CONSTRAINTS_DIR)/sector_finder_$(name).sdc \
	  > $(SF_VIEWS)/constraints/sector_finder_$(name).sdc;)
	$(foreach corner,$(VIEW_CORNERS),$(call write_view,$(corner)))
	$(foreach name,func shift,$(call write_view_sdc,$(name)))
	cp $(SF_FINAL)/sector_finder.v $(SF_VIEWS)/sector_finder.v
	ls $(SF_VIEWS)
	cp $< $@

# $(1) corner
define write_view
	VIEW_LEFS="$(TECH_LEF) $(CELL_LEF)" VIEW_LIBERTY=$(LIB_DIR)/sky130_fd_sc_hd__$(1).lib \
	VIEW_DB=$(SF_RESULTS)/6_final.odb VIEW_SDC=$(SF_VIEWS)/constraints/sector_finder_flow.sdc \
	VIEW_CORNER=$(1) VIEW_RC_RULES=$(VIEW_RC_RULES_$(1)) VIEW_DIR=$(SF_VIEWS) \
	VIEW_ABSTRACT=$(if $(filter $(firstword $(VIEW_CORNERS)),$(1)),1,0) \
	  $(ROUTER) flow/scripts/write_views.tcl > $(SF_VIEWS)/$(1).log 2>&1 || { tail -20 $(SF_VIEWS)/$(1).log; exit 1; }

endef

# $(1) mode
define write_view_sdc
	VIEW_LEFS="$(TECH_LEF) $(CELL_LEF)" VIEW_LIBERTY=$(SLOW_LIB) VIEW_DB=$(SF_RESULTS)/6_final.odb \
	VIEW_SDC=$(abspath $(CONSTRAINTS_DIR))/sector_finder_$(1).sdc VIEW_OUTPUT=$(SF_VIEWS)/sector_finder_$(1).sdc \
	  $(ROUTER) flow/scripts/write_sdc.tcl > $(SF_VIEWS)/sdc_$(1).log 2>&1 || { tail -20 $(SF_VIEWS)/sdc_$(1).log; exit 1; }

endef

# Routed picture
$(SF_BUILD)/final_image.inputs: $(SF_BUILD)/final.done FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(SF_BUILD)/final.inputs flow/scripts/top_image.tcl

# The routed partition's cells, with the spare groups marked
$(SF_BUILD)/final.png: $(SF_BUILD)/final_image.inputs
	IMAGE_LEFS="$(TECH_LEF) $(CELL_LEF)" IMAGE_DEF=$(SF_FINAL)/sector_finder.def IMAGE_PNG=$@ \
	IMAGE_WIDTH=1600 IMAGE_MARK="spare_*" QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -no_splash \
	  flow/scripts/top_image.tcl > $(SF_BUILD)/final_image.log 2>&1 && test -s $@ \
	  || { tail -20 $(SF_BUILD)/final_image.log; exit 1; }

$(SF_BUILD)/equivalence.inputs: $(SF_NETLIST) FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(SF_NETLIST) $(SF_RTL) $(EQUIV_FILES) \
	  --text "$(TOOL_VERSIONS)"

$(SF_BUILD)/equivalence.done: $(SF_BUILD)/equivalence.inputs
	rm -f $@
	$(call prove_equivalence,sector_finder,$(SF_RTL),$(SF_NETLIST),$(SF_BUILD)/synth/stages,$(SF_BUILD)/equivalence,clk)
	cp $< $@

# Stage gate under the constraints of each mode and of the flow
# $(1) database, $(2) stage
define check_modes
	$(foreach name,$(SF_CONSTRAINTS),$(call check_stage,$(1),$(filter %_$(name).sdc,$(SF_SDCS)),$(2),$(SF_BUILD)/checks/$(2)/$(name))
	)
endef

# Placed picture
$(SF_BUILD)/image.inputs: $(SF_BUILD)/place.done FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(SF_BUILD)/place.done flow/scripts/image.tcl

$(SF_BUILD)/place.png: $(SF_BUILD)/image.inputs
	IMAGE_TECH_LEF=$(TECH_LEF) IMAGE_CELL_LEF=$(CELL_LEF) IMAGE_DEF=$(SF_BUILD)/placed.def \
	IMAGE_PNG=$@ IMAGE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/scripts/image.tcl > $(SF_BUILD)/image.log 2>&1 \
	  || { tail -20 $(SF_BUILD)/image.log; exit 1; }

# Timing at one corner
# $(1) database, $(2) constraints, $(3) corner, $(4) report stem, $(5) settings of the stage
define report_timing
	mkdir -p $(dir $(4))
	$(5) TIMING_LEFS="$(TECH_LEF) $(CELL_LEF)" TIMING_LIBERTY=$(if $(filter slow,$(3)),$(SLOW_LIB),$(FAST_LIB)) \
	TIMING_DB=$(1) TIMING_SDC=$(2) TIMING_RC=$(PLATFORM_DIR)/setRC.tcl TIMING_CORNER=$(3) TIMING_REPORT=$(4) \
	  $(ROUTER) flow/scripts/report_timing.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }

endef

.PHONY: clean-sector_finder
clean-sector_finder:
	rm -rf $(SF_BUILD)
