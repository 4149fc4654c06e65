# Top level track_core, from synthesis through placement

TC_BUILD = $(BUILD)/track_core
TC_CONFIG = $(PROJECT_ROOT)/flow/track_core/config.mk
TC_RTL = $(RTL_DIR)/track_pkg.sv $(sort $(filter-out $(RTL_DIR)/track_pkg.sv $(RTL_DIR)/sector_%.sv,$(wildcard $(RTL_DIR)/*.sv)))
TC_CONSTRAINTS = func shift flow
TC_SDC = $(abspath $(CONSTRAINTS_DIR))/track_core_flow.sdc
# The PLL lock status is wired straight to its port and carries no timing
TC_ANALOG_PORTS = pll_lock
TC_SDCS = $(foreach name,$(TC_CONSTRAINTS),$(abspath $(CONSTRAINTS_DIR))/track_core_$(name).sdc)
TC_NETLIST = $(TC_BUILD)/synth/track_core.v
TC_RESULTS = $(TC_BUILD)/orfs/results/sky130hd/track_core/base

# Macro views: the partition's own abstract and timing views once its flow has written them, else a
# stand-in of the planned size; run-time SRAM copies; the PLL's
SRAM_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
TC_PARTITION_BUILT = $(BUILD)/sector_finder/views
TC_PARTITION_VIEWS ?= $(if $(wildcard $(TC_PARTITION_BUILT)/sector_finder.lef),$(TC_PARTITION_BUILT),$(TC_BUILD)/standin)
TC_STANDIN_SIDE ?= 550
TC_SRAM_VIEWS = $(BUILD)/views
TC_LEFS = $(TC_PARTITION_VIEWS)/sector_finder.lef $(TC_SRAM_VIEWS)/$(SRAM_MACRO).lef views/pll/clock_pll.lef
TC_SLOW_LIBS = $(TC_SRAM_VIEWS)/$(SRAM_MACRO)_TT_1p8V_25C.lib views/pll/clock_pll_ss_100C_1v60.lib \
  $(TC_PARTITION_VIEWS)/sector_finder_ss_100C_1v60.lib
TC_FAST_LIBS = $(TC_SRAM_VIEWS)/$(SRAM_MACRO)_TT_1p8V_25C.lib views/pll/clock_pll_ff_n40C_1v95.lib \
  $(TC_PARTITION_VIEWS)/sector_finder_ff_n40C_1v95.lib
TC_VIEWS = $(TC_LEFS) $(sort $(TC_SLOW_LIBS) $(TC_FAST_LIBS))

TC_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TC_CONFIG) WORK_HOME=$(TC_BUILD)/orfs TOP_BUILD=$(TC_BUILD) \
  CONSTRAINTS_DIR=$(abspath $(CONSTRAINTS_DIR)) \
  PARTITION_VIEWS=$(abspath $(TC_PARTITION_VIEWS)) SRAM_VIEWS=$(abspath $(TC_SRAM_VIEWS)) \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(NUM_CORES)
TC_FLOORPLAN_SCRIPTS = flow/scripts/top_floorplan.py flow/scripts/top_pins.tcl flow/scripts/top_tapcell.tcl \
  flow/scripts/top_pdn.tcl flow/scripts/top_feeds.tcl flow/scripts/top_clock_root.tcl \
  flow/track_core/post_pdn.tcl flow/scripts/check_design.tcl \
  flow/scripts/check_top_floorplan.py
TC_PLACE_SCRIPTS = flow/scripts/top_image.tcl flow/scripts/top_timing.tcl

.PHONY: synth-track_core floorplan-track_core place-track_core clean-track_core
synth-track_core: $(TC_NETLIST)
floorplan-track_core: $(TC_BUILD)/floorplan.done
place-track_core: $(TC_BUILD)/place.done

# Macro views
$(TC_BUILD)/standin/sector_finder.lef $(TC_BUILD)/standin/sector_finder_ss_100C_1v60.lib \
$(TC_BUILD)/standin/sector_finder_ff_n40C_1v95.lib &: flow/scripts/top_standin_views.py
	$(PYTHON) flow/scripts/top_standin_views.py --side $(TC_STANDIN_SIDE) --out $(TC_BUILD)/standin

$(TC_SRAM_VIEWS)/$(SRAM_MACRO).lef $(TC_SRAM_VIEWS)/$(SRAM_MACRO)_TT_1p8V_25C.lib &: flow/scripts/sram_views.py
	$(PYTHON) flow/scripts/sram_views.py --out $(TC_SRAM_VIEWS)

# Synthesis: partitions, SRAMs and PLL are black boxes known by their Liberty
$(TC_BUILD)/synth.inputs: $(TC_VIEWS) FORCE
	@mkdir -p $(TC_BUILD)/synth
	@$(PYTHON) flow/scripts/stamp.py $@ $(TC_RTL) $(TC_SDCS) $(SYNTH_FILES) $(SLOW_LIB) $(TC_SLOW_LIBS) \
	  --text "$(DONT_USE_CELLS)" --text "$(TOOL_VERSIONS)"

$(TC_NETLIST): $(TC_BUILD)/synth.inputs
	$(call synthesize,track_core,$(TC_RTL),$(TC_SDC),$(TC_BUILD)/synth,1,$(TC_SLOW_LIBS))

# Floorplan: figures from the macros' sizes, then pins, macros, keep-out, taps and grid
$(TC_BUILD)/floorplan.inputs: $(TC_NETLIST) FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(TC_NETLIST) $(TC_SDCS) $(TC_CONFIG) $(TC_VIEWS) $(TC_FLOORPLAN_SCRIPTS) $(CHECK_FILES) \
	  --text "$(TOOL_VERSIONS)" --done $(TC_BUILD)/floorplan.done --outputs $(TC_RESULTS)/2_floorplan.odb

$(TC_BUILD)/floorplan.done: $(TC_BUILD)/floorplan.inputs
	rm -f $@
	$(PYTHON) flow/scripts/top_floorplan.py --partition-lef $(TC_PARTITION_VIEWS)/sector_finder.lef \
	  --sram-lef $(TC_SRAM_VIEWS)/$(SRAM_MACRO).lef --pll-lef views/pll/clock_pll.lef --out $(TC_BUILD)/floorplan
	$(TC_ORFS) clean_synth clean_floorplan > /dev/null
	$(TC_ORFS) do-yosys > $(TC_BUILD)/floorplan.log 2>&1 || { tail -30 $(TC_BUILD)/floorplan.log; exit 1; }
	# The flow reads its own copy of the SDC, which sources the others from its folder.
	cp $(TC_SDCS) $(TC_RESULTS)/
	$(TC_ORFS) do-1_synth do-floorplan >> $(TC_BUILD)/floorplan.log 2>&1 \
	  || { tail -30 $(TC_BUILD)/floorplan.log; exit 1; }
	$(call top_modes,$(TC_RESULTS)/2_floorplan.odb,floorplan)
	$(call write_def,$(TC_RESULTS)/2_floorplan.odb,$(TC_BUILD)/floorplan.def)
	$(call top_check,$(TC_BUILD)/floorplan.def)
	cp $< $@

# Placement: global placement, then legalized
$(TC_BUILD)/place.inputs: $(TC_BUILD)/floorplan.done FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(TC_BUILD)/floorplan.inputs $(TC_CONFIG) $(TC_PLACE_SCRIPTS) \
	  --text "$(TOOL_VERSIONS)" --done $(TC_BUILD)/place.done --outputs $(TC_RESULTS)/3_place.odb

# Global placement leaves cells over blockages; the keep-out is held on the legalized placement.
$(TC_BUILD)/place.done: $(TC_BUILD)/place.inputs
	rm -f $@
	rm -rf $(TC_BUILD)/timing
	$(TC_ORFS) clean_place > /dev/null
	$(TC_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(TC_BUILD)/place.log 2>&1 \
	  || { tail -30 $(TC_BUILD)/place.log; exit 1; }
	$(call top_modes,$(TC_RESULTS)/3_3_place_gp.odb,global_place)
	$(call write_def,$(TC_RESULTS)/3_3_place_gp.odb,$(TC_BUILD)/global_place.def)
	$(TC_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc >> $(TC_BUILD)/place.log 2>&1 \
	  || { tail -30 $(TC_BUILD)/place.log; exit 1; }
	$(call top_modes,$(TC_RESULTS)/3_place.odb,placed)
	$(call write_def,$(TC_RESULTS)/3_place.odb,$(TC_BUILD)/placed.def)
	$(call top_check,$(TC_BUILD)/placed.def)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call top_timing,$(TC_RESULTS)/3_place.odb,$(mode),$(corner),$(TC_BUILD)/timing/place_$(mode)_$(corner))))
	cat $(TC_BUILD)/timing/place_*.txt
	IMAGE_LEFS="$(TECH_LEF) $(CELL_LEF) $(TC_LEFS)" IMAGE_DEF=$(TC_BUILD)/placed.def IMAGE_PNG=$(TC_BUILD)/place.png \
	IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -no_splash flow/scripts/top_image.tcl \
	  > $(TC_BUILD)/image.log 2>&1 && test -s $(TC_BUILD)/place.png || { tail -20 $(TC_BUILD)/image.log; exit 1; }
	cp $< $@

# Stage gate on the top's database under each mode's constraints and the flow's: constraints, supplies, macros
# $(1) database, $(2) stage
define top_modes
	$(foreach name,$(TC_CONSTRAINTS),$(call top_gate,$(1),$(filter %_$(name).sdc,$(TC_SDCS)),$(2),$(TC_BUILD)/checks/$(2)/$(name))
	)
endef

# $(1) database, $(2) constraints, $(3) stage, $(4) report folder
define top_gate
	mkdir -p $(4)
	CHECK_DB=$(1) CHECK_SDC=$(2) CHECK_STAGE=$(3) CHECK_REPORT_DIR=$(4) CHECK_ANALOG_PORTS="$(TC_ANALOG_PORTS)" \
	CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(TC_LEFS)" CHECK_LIBERTY="$(SLOW_LIB) $(TC_SLOW_LIBS)" \
	$(ROUTER) flow/scripts/check_design.tcl > $(4)/check_design.log 2>&1; \
	status=$$?; grep "check_design" $(4)/check_design.log; \
	$(PYTHON) tools/unmatched_constraints.py $(4)/check_design.log && test $$status -eq 0
endef

# Floorplan targets held on a DEF: keep-out, pin sides, macro orientation, channels
# $(1) DEF
define top_check
	openroad -python -exit flow/scripts/check_top_floorplan.py --def $(1) --floorplan $(TC_BUILD)/floorplan/floorplan.json \
	  --config $(TC_CONFIG) --lef $(TECH_LEF) $(CELL_LEF) $(TC_LEFS)
endef

# Timing of one mode at one corner, macros' views included
# $(1) database, $(2) mode, $(3) corner, $(4) report stem
define top_timing
	mkdir -p $(dir $(4))
	TIMING_LEFS="$(TECH_LEF) $(CELL_LEF) $(TC_LEFS)" \
	TIMING_LIBERTY="$(if $(filter slow,$(3)),$(SLOW_LIB) $(TC_SLOW_LIBS),$(FAST_LIB) $(TC_FAST_LIBS))" \
	TIMING_DB=$(1) TIMING_SDC=$(filter %_$(2).sdc,$(TC_SDCS)) TIMING_RC=$(PLATFORM_DIR)/setRC.tcl \
	TIMING_CORNER=$(2)_$(3) TIMING_REPORT=$(4) \
	  $(ROUTER) flow/scripts/top_timing.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }

endef

clean-track_core:
	rm -rf $(TC_BUILD)
