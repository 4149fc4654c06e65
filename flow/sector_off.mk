# Release 1.3: the sector switch-off, made in metal on the release 1.2 top

SO_PATCHES = $(sort $(wildcard eco/sector_off/*.patch))
SO_SOURCES = $(BUILD)/eco/sector_off
SO_BUILD = $(BUILD)/track_core_sector_off

.PHONY: eco-sources
eco-sources: $(SO_SOURCES)/sources.done

# Patched copies of the RTL, testbench and model
$(SO_SOURCES)/sources.inputs: FORCE
	@mkdir -p $(SO_SOURCES)
	@$(PYTHON) flow/scripts/stamp.py $@ $(wildcard rtl/* tb/* model/*.py) $(SO_PATCHES) \
	  --done $(SO_SOURCES)/sources.done --outputs $(SO_SOURCES)/rtl/track_core.sv
$(SO_SOURCES)/sources.done: $(SO_SOURCES)/sources.inputs
	rm -rf $(SO_SOURCES)/rtl $(SO_SOURCES)/tb $(SO_SOURCES)/model
	cp -r rtl tb $(SO_SOURCES)/
	mkdir -p $(SO_SOURCES)/model
	cp model/*.py $(SO_SOURCES)/model/
	$(foreach patch,$(SO_PATCHES),patch --no-backup-if-mismatch -s -p1 -d $(SO_SOURCES) < $(patch) &&) true
	cp $< $@

# Synthesis of the patched RTL, the change's reference netlist
SO_RTL = $(SO_SOURCES)/rtl/track_pkg.sv $(sort $(filter-out %/track_pkg.sv %/sector_finder.sv %/sector_history.sv \
  %/sector_fabric.sv %/sector_select.sv %/sector_peak.sv %/sector_encoder.sv,$(patsubst $(RTL_DIR)/%,$(SO_SOURCES)/rtl/%,$(wildcard $(RTL_DIR)/*.sv))))
SO_NETLIST = $(SO_BUILD)/synth/track_core.v
.PHONY: synth-sector_off
synth-sector_off: $(SO_NETLIST)
$(SO_BUILD)/synth.inputs: $(SO_SOURCES)/sources.done $(TC_VIEWS) FORCE
	@mkdir -p $(SO_BUILD)/synth
	@$(PYTHON) flow/scripts/stamp.py $@ $(SO_RTL) $(TC_SDCS) $(SYNTH_FILES) $(SLOW_LIB) $(TC_SLOW_LIBS) \
	  --text "$(DONT_USE_CELLS)" --text "$(TOOL_VERSIONS)"
$(SO_NETLIST): $(SO_BUILD)/synth.inputs
	$(call synthesize,track_core,$(SO_RTL),$(TC_SDC),$(SO_BUILD)/synth,1,$(TC_SLOW_LIBS))

# The change on the routed release 1.2 top: spares connected, the changed nets
# routed with every other wire held, then the flow's final report and GDS
SO_ECO = $(SO_BUILD)/eco
SO_RESULTS = $(SO_BUILD)/orfs/results/sky130hd/track_core/base
SO_FINAL = $(SO_BUILD)/final
SO_ECO_SCRIPTS = tools/tools.mk flow/scripts/eco_apply.tcl flow/scripts/eco_spares.tcl flow/scripts/eco_route.tcl \
  flow/scripts/eco_splice.py flow/scripts/eco_database.tcl eco/sector_off/change.tcl
SO_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TC_CONFIG) WORK_HOME=$(SO_BUILD)/orfs TOP_BUILD=$(TC_BUILD) \
  CONSTRAINTS_DIR=$(abspath $(CONSTRAINTS_DIR)) \
  PARTITION_VIEWS=$(abspath $(TC_PARTITION_VIEWS)) SRAM_VIEWS=$(abspath $(TC_SRAM_VIEWS)) \
  PARTITION_GDS=$(abspath $(TC_PARTITION_GDS)) \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(NUM_CORES) $(TC_ROUTER_VARS)
SO_ROUTE_THREADS = 8
# The changed nets keep to met1 to met3, so that met4, met5 and their vias keep the
# base's masks.
SO_ROUTE_MIN_LAYER = met1
SO_ROUTE_MAX_LAYER = met3

.PHONY: eco-sector_off sector_off
eco-sector_off: $(SO_BUILD)/eco.done
$(SO_BUILD)/eco.inputs: $(TC_BUILD)/final.done FORCE
	@mkdir -p $(SO_BUILD)
	@$(PYTHON) flow/scripts/stamp.py $@ $(TC_BUILD)/final.inputs $(SO_ECO_SCRIPTS) $(TC_FINAL_SCRIPTS) \
	  --text "$(TOOL_VERSIONS)" --text "$(SO_ROUTE_MIN_LAYER) $(SO_ROUTE_MAX_LAYER)" --done $(SO_BUILD)/eco.done --outputs $(SO_FINAL)/track_core.gds
$(SO_BUILD)/eco.done: $(SO_BUILD)/eco.inputs
	rm -f $@
	rm -rf $(SO_ECO) $(SO_FINAL) $(SO_BUILD)/orfs $(SO_BUILD)/timing $(SO_BUILD)/clock
	mkdir -p $(SO_ECO) $(SO_RESULTS)
	ECO_DB=$(TC_RESULTS)/6_1_fill.odb ECO_CHANGE=eco/sector_off/change.tcl ECO_GATES=$(SO_ECO)/gates.txt \
	ECO_USED=$(SO_ECO)/used_spares.json ECO_CHANGED=$(SO_ECO)/changed_nets.txt ECO_OUTPUT=$(SO_ECO)/changed.def \
	  $(ROUTER) flow/scripts/eco_apply.tcl > $(SO_ECO)/apply.log 2>&1 || { tail -20 $(SO_ECO)/apply.log; exit 1; }
	grep "eco_spares:" $(SO_ECO)/apply.log
	cat $(SO_ECO)/gates.txt
	ECO_LEFS="$(TECH_LEF) $(CELL_LEF) $(TC_LEFS)" ECO_DEF=$(SO_ECO)/changed.def ECO_CHANGED=$(SO_ECO)/changed_nets.txt \
	ECO_MIN_LAYER=$(SO_ROUTE_MIN_LAYER) ECO_MAX_LAYER=$(SO_ROUTE_MAX_LAYER) ECO_THREADS=$(SO_ROUTE_THREADS) ECO_DRC_REPORT=$(SO_ECO)/route_drc.rpt \
	ECO_ROUTED_DEF=$(SO_ECO)/routed.def ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" \
	  $(ROUTER_EXE) -no_init -threads $(SO_ROUTE_THREADS) -exit flow/scripts/eco_route.tcl > $(SO_ECO)/route.log 2>&1 \
	  || { tail -20 $(SO_ECO)/route.log; exit 1; }
	grep "eco_route:" $(SO_ECO)/route.log
	$(PYTHON) flow/scripts/eco_splice.py --changed-def $(SO_ECO)/changed.def --routed-def $(SO_ECO)/routed.def \
	  --nets $(SO_ECO)/changed_nets.txt --output $(SO_ECO)/spliced.def
	ECO_LEFS="$(TECH_LEF) $(CELL_LEF) $(TC_LEFS)" ECO_DEF=$(SO_ECO)/spliced.def ECO_OUTPUT=$(SO_RESULTS)/6_1_fill.odb \
	  $(ROUTER) flow/scripts/eco_database.tcl > $(SO_ECO)/database.log 2>&1 || { tail -20 $(SO_ECO)/database.log; exit 1; }
	cp $(TC_RESULTS)/5_route.sdc $(TC_RESULTS)/6_1_fill.sdc $(TC_SDCS) $(SO_RESULTS)/
	$(SO_ORFS) do-6_final.sdc do-6_report > $(SO_BUILD)/final.log 2>&1 || { tail -30 $(SO_BUILD)/final.log; exit 1; }
	$(SO_ORFS) do-gds >> $(SO_BUILD)/final.log 2>&1 || { tail -30 $(SO_BUILD)/final.log; exit 1; }
	grep "GDS_ALLOW_EMPTY\|LEF Cell" $(SO_BUILD)/final.log
	mkdir -p $(SO_FINAL)
	cp $(SO_RESULTS)/6_final.def $(SO_FINAL)/track_core.def
	cp $(SO_RESULTS)/6_final.gds $(SO_FINAL)/track_core.gds
	cp $(SO_RESULTS)/6_final.v $(SO_FINAL)/track_core.v
	$(call top_check,$(SO_FINAL)/track_core.def)
	$(call top_antenna,$(SO_RESULTS)/6_final.odb,$(SO_BUILD)/antenna/final)
	grep -q "top_antenna_report: 0 nets" $(SO_BUILD)/antenna/final.log
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call top_timing,$(SO_RESULTS)/6_final.odb,$(mode),$(corner),$(SO_BUILD)/timing/final_$(mode)_$(corner),TIMING_CLOCK_TREE=1 TIMING_PARASITICS=extract TIMING_RC_RULES=$(RC_RULES_$(corner)))))
	cat $(SO_BUILD)/timing/final_*.txt
	$(foreach corner,slow fast,$(call top_clock,$(SO_RESULTS)/6_final.odb,$(corner),$(SO_BUILD)/clock/final_$(corner),extract))
	cp $< $@

# Hand-off views of the changed top
SO_HANDOFF = $(SO_BUILD)/views
SO_VIEW_LEVELS = $(SO_BUILD)/view_levels
$(SO_BUILD)/views.inputs: $(SO_BUILD)/eco.done FORCE
	@$(PYTHON) flow/scripts/stamp.py $@ $(SO_BUILD)/eco.inputs $(TC_VIEW_INPUTS) \
	  --text "$(TOOL_VERSIONS)" --done $(SO_BUILD)/views.done --outputs $(SO_HANDOFF)/track_core.lef
$(SO_BUILD)/views.done: $(SO_BUILD)/views.inputs
	rm -f $@
	$(call top_views,$(SO_HANDOFF),$(SO_VIEW_LEVELS),$(SO_FINAL),$(SO_RESULTS))
	cp $< $@

sector_off: $(SO_BUILD)/views.done
sector_off: $(SO_NETLIST)

# The top's own checks on the changed layout, each into a folder of its own
SO_SIGNOFF_RUN = $(BUILD)/signoff/track_core_sector_off_full
SO_CHECKS = $(SO_BUILD)/checks
SO_FOUR_STATE_RTL = $(SO_SOURCES)/rtl/track_pkg.sv $(sort $(filter-out %/track_pkg.sv,$(patsubst $(RTL_DIR)/%,$(SO_SOURCES)/rtl/%,$(wildcard $(RTL_DIR)/*.sv))))
SO_CHECK_VARS = FLAT_TOP_RUN=$(SO_SIGNOFF_RUN) FLAT_BUILD=$(SO_CHECKS)/flat_timing FLAT_THROUGH_SPARES=$(SO_ECO)/used_spares.json \
  VIEW_CHECK_VIEWS=$(SO_HANDOFF) VIEW_CHECK_FLAT=$(SO_CHECKS)/flat_timing VIEW_CHECK_BUILD=$(SO_CHECKS)/view_check \
  CAPTURE_BUILD=$(SO_CHECKS)/capture_timing SRAM_SLEW_BUILD=$(SO_CHECKS)/sram_slew \
  CLOCK_SLEW_BUILD=$(SO_CHECKS)/clock_slew CLOCK_CELLS_BUILD=$(SO_CHECKS)/clock_cells \
  SCAN_SHIFT_BUILD=$(SO_CHECKS)/scan_shift SCAN_SHIFT_TOP=$(SO_FINAL)/track_core.v \
  FOUR_STATE_BUILD=$(SO_CHECKS)/four_state \
  FOUR_STATE_SOURCES_rtl='$(SO_FOUR_STATE_RTL)' \
  FOUR_STATE_SOURCES_synth='$(SO_NETLIST) $(BUILD)/sector_finder/synth/sector_finder.v' \
  FOUR_STATE_NEEDS_synth='$(SO_NETLIST) $(BUILD)/sector_finder/synth/sector_finder.v' \
  FOUR_STATE_SOURCES_final='$(SO_FINAL)/track_core.v $(BUILD)/sector_finder/final/sector_finder.v' \
  FOUR_STATE_NEEDS_final='$(SO_FINAL)/track_core.v $(BUILD)/sector_finder/final/sector_finder.v' \
  SPARES_BUILD=$(SO_CHECKS)/spares SPARES_LEVELS=track_core SPARES_FINAL_track_core=$(SO_FINAL) \
  SPARES_USED_track_core=$(SO_ECO)/used_spares.json SRAM_REGISTERS_NETLIST=$(SO_NETLIST)
SO_EXIT_SUMMARY_VARS = EXIT_SUMMARY_OUTPUT=$(SO_CHECKS)/exit_summary.txt \
  EXIT_SUMMARY_ARGS='--checks $(SO_CHECKS) --top-run $(SO_SIGNOFF_RUN) --top-name track_core_sector_off \
  --top-final $(SO_FINAL) --log-prefix sector_off_ --spare-levels track_core --label SECTOR_OFF'
# the change's function on its own sign-off configuration, for make ci
SO_FUNCTION = $(MAKE) --no-print-directory eco-sources && $(SIGNOFF) run signoff/track_core_sector_off.toml \
  --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_sector_off_function -j $(SIGNOFF_CORES)

# Picture of the changed top: the spares that the change uses and the nets it routed again,
# and closer, the register port with the group north_2 (x0 y0 x1 y1 in um)
SO_IMAGE_NORTH = 1380 1960 1880 2119
$(SO_BUILD)/sector_off.png: $(SO_BUILD)/eco.done flow/scripts/eco_image.tcl
	IMAGE_LEFS="$(TECH_LEF) $(CELL_LEF) $(TC_LEFS)" IMAGE_DEF=$(SO_FINAL)/track_core.def IMAGE_PNG=$@ \
	IMAGE_WIDTH=2400 IMAGE_USED=$(SO_ECO)/used_spares.json IMAGE_NETS=$(SO_ECO)/changed_nets.txt \
	IMAGE_ZOOM_PNG=$(SO_BUILD)/sector_off_north.png IMAGE_ZOOM_AREA="$(SO_IMAGE_NORTH)" \
	QT_QPA_PLATFORM=offscreen timeout 900 openroad -gui -no_init -no_splash flow/scripts/eco_image.tcl \
	  > $(SO_BUILD)/image.log 2>&1 && test -s $@ && test -s $(SO_BUILD)/sector_off_north.png || { tail -20 $(SO_BUILD)/image.log; exit 1; }
sector_off: $(SO_BUILD)/sector_off.png

# GDS layers that differ from release 1.2: the change's mask list
SO_MASK_DIFF = $(SO_BUILD)/checks/mask_diff.txt
.PHONY: mask-diff
mask-diff:
	mkdir -p $(dir $(SO_MASK_DIFF))
	$(PYTHON) flow/scripts/gds_layer_diff.py --base $(TC_FINAL)/track_core.gds --changed $(SO_FINAL)/track_core.gds \
	  --top track_core --output $(SO_MASK_DIFF)

# Mutants of the change's own lines, each run on the patched testbench until a run fails
SO_MUTANTS = $(SO_SOURCES)/mutants
SO_MUTANT_SCRIPT = $(PYTHON) eco/sector_off/mutants.py
SO_MUTANT_THREADS = 4
SO_MUTANT_SECONDS = 120

.PHONY: sector-off-mutants
sector-off-mutants: eco-sources
	rm -rf $(SO_MUTANTS)
	$(SO_MUTANT_SCRIPT) copies --design designs/track_core_sector_off.json --build $(BUILD) \
	  --rtl $(SO_SOURCES)/rtl --output $(SO_MUTANTS)
	@for mutant in unmutated $$(cat $(SO_MUTANTS)/names.txt); do \
	  run=0; \
	  while read -r plusargs; do \
	    run=$$((run + 1)); log=$(SO_MUTANTS)/$$mutant/runs/$$run.log; \
	    $(call simulate_bench,track_core_tb,$(SO_MUTANTS)/$$mutant/sources.txt,$(SO_MUTANTS)/include.txt,$(KIT_CELL_MODELS),$$log,$$plusargs,$(SO_MUTANT_THREADS),$(SO_MUTANTS)/$$mutant/cache,$(SO_MUTANT_SECONDS)); \
	    verdict=$$($(SO_MUTANT_SCRIPT) judge $$log) && continue; \
	    echo "$$mutant: run $$run $$verdict"; \
	    if [ $$mutant = unmutated ]; then tail -n 5 $$log $$log.messages; exit 1; fi; \
	    break; \
	  done < $(SO_MUTANTS)/plusargs.txt; \
	  rm -rf $(SO_MUTANTS)/$$mutant/cache; \
	done
	$(SO_MUTANT_SCRIPT) summary --runs $(SO_MUTANTS) --output $(SO_MUTANTS)/summary.txt
