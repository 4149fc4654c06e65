# Landing checks (make ci) and the handshake proof (make formal)

SIGNOFF ?= signoff
CI_LOGS = $(BUILD)/ci
SIGNOFF_CORES ?= 8

.PHONY: ci signoff formal model-test check-sram-registers check-spares rtl-mutants
ci:
	$(PYTHON) flow/scripts/run_checks.py --logs $(CI_LOGS) \
	  "model=$(MAKE) --no-print-directory model-test" \
	  "testbench_lock=$(MAKE) --no-print-directory tb-lock-check" \
	  "handshake_proof=$(MAKE) --no-print-directory formal" \
	  "mask_gate_proof=$(MAKE) --no-print-directory mask-gate-proof" \
	  "rtl_mutants=$(MAKE) --no-print-directory rtl-mutants" \
	  "sector_finder_function=$(SIGNOFF) run signoff/sector_finder.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_sector_finder_function -j $(SIGNOFF_CORES)" \
	  "track_core_function=$(SIGNOFF) run signoff/track_core.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_track_core_function -j $(SIGNOFF_CORES)" \
	  "sector_finder_place=$(MAKE) --no-print-directory place-sector_finder" \
	  "sector_finder_equivalence=$(MAKE) --no-print-directory equivalence-sector_finder" \
	  "sector_finder_early=$(SIGNOFF) run signoff/sector_finder.toml --early $(BUILD)/sector_finder/placed.def --out $(BUILD)/signoff/ci_sector_finder_early -j $(SIGNOFF_CORES)" \
	  "track_core_place=$(MAKE) --no-print-directory place-track_core" \
	  "sram_registers=$(MAKE) --no-print-directory check-sram-registers" \
	  "four_state=$(MAKE) --no-print-directory four-state FOUR_STATE_LEVELS='rtl synth'" \
	  "track_core_early=$(SIGNOFF) run signoff/track_core.toml --early $(BUILD)/track_core/placed.def --out $(BUILD)/signoff/ci_track_core_early -j $(SIGNOFF_CORES)"

# Every level from RTL to GDS, the sign-off command on each, then the project's own
# checks; a level's run must end before the level above it starts.
signoff:
	$(PYTHON) flow/scripts/run_checks.py --keep-going --logs $(BUILD)/signoff_logs \
	  "sector_finder_layout=$(MAKE) --no-print-directory sector_finder" \
	  "sector_finder_signoff=$(SIGNOFF) run signoff/sector_finder.toml --out $(BUILD)/signoff/sector_finder_full -j $(SIGNOFF_CORES)" \
	  "track_core_layout=$(MAKE) --no-print-directory track_core" \
	  "track_core_signoff=$(SIGNOFF) run signoff/track_core.toml --out $(BUILD)/signoff/track_core_full -j $(SIGNOFF_CORES)" \
	  "flat_timing=$(MAKE) --no-print-directory flat-timing" \
	  "view_check=$(MAKE) --no-print-directory view-check" \
	  "capture_timing=$(MAKE) --no-print-directory capture-timing" \
	  "sram_slew=$(MAKE) --no-print-directory sram-slew" \
	  "clock_slew=$(MAKE) --no-print-directory clock-slew" \
	  "spares=$(MAKE) --no-print-directory check-spares" \
	  "four_state=$(MAKE) --no-print-directory four-state" \
	  "scan_shift=$(MAKE) --no-print-directory scan-shift" \
	  "sram_registers=$(MAKE) --no-print-directory check-sram-registers" \
	  "clock_cells=$(MAKE) --no-print-directory clock-cells" \
	  "handshake_proof=$(MAKE) --no-print-directory formal" \
	  "mask_gate_proof=$(MAKE) --no-print-directory mask-gate-proof" \
	  "rtl_mutants=$(MAKE) --no-print-directory rtl-mutants" \
	  "exit_summary=$(MAKE) --no-print-directory exit-summary EXIT_SUMMARY_SINCE=$(BUILD)/signoff_logs/sector_finder_layout.log" \
	  "footprint=$(MAKE) --no-print-directory footprint"

model-test:
	$(PYTHON) -m pytest -q model

# Release 1.4's testbench, locked after its release: a later change of tb/ needs a
# new function, and then a new lock written with make tb-lock
TB_LOCK = signoff/testbench.lock
.PHONY: tb-lock tb-lock-check
tb-lock:
	$(PYTHON) flow/scripts/file_lock.py write --folder tb --lock $(TB_LOCK)
tb-lock-check:
	$(PYTHON) flow/scripts/file_lock.py check --folder tb --lock $(TB_LOCK)

# The proof runs in the build folder; sby copies the sources it lists.
formal:
	mkdir -p $(BUILD)/formal
	cd formal && sby -f reg_port.sby --prefix $(BUILD)/formal/reg_port

# The mask register's gate with its test enable stuck at 1 against the design
.PHONY: mask-gate-proof
mask-gate-proof:
	mkdir -p $(BUILD)/formal
	cd formal && sby -f mask_gate_mutant.sby --prefix $(BUILD)/formal/mask_gate_mutant

# Registers in front of the SRAM pins: only the chip selects are reset
SRAM_REGISTERS_NETLIST ?= $(TC_NETLIST)
check-sram-registers: $(SRAM_REGISTERS_NETLIST)
	$(PYTHON) flow/scripts/check_sram_registers.py $(SRAM_REGISTERS_NETLIST)

# Control outputs known after reset, on RTL and netlists
FOUR_STATE_LEVELS ?= rtl synth final
FOUR_STATE_THREADS = 2
FOUR_STATE_BUILD = $(BUILD)/four_state
FOUR_STATE_BENCH = tests/four_state/reset_x_tb.sv
FOUR_STATE_MODELS = views/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v views/pll/clock_pll.v
KIT_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
FOUR_STATE_SOURCES_rtl = $(RTL_DIR)/track_pkg.sv $(sort $(filter-out $(RTL_DIR)/track_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
FOUR_STATE_PARTITION = $(BUILD)/sector_finder
FOUR_STATE_SOURCES_synth = $(TC_NETLIST) $(FOUR_STATE_PARTITION)/synth/sector_finder.v
FOUR_STATE_SOURCES_final = $(TC_NETLIST) $(FOUR_STATE_PARTITION)/final/sector_finder.v
FOUR_STATE_NEEDS_synth = $(FOUR_STATE_SOURCES_synth)
FOUR_STATE_NEEDS_final = $(TC_NETLIST) $(FOUR_STATE_PARTITION)/final.done

.PHONY: four-state
four-state: $(foreach level,$(FOUR_STATE_LEVELS),$(FOUR_STATE_NEEDS_$(level)))
	$(foreach level,$(FOUR_STATE_LEVELS),$(call four_state,$(level)))

# $(1) level
define four_state
	$(call simulate_four_state,reset_x_tb,$(FOUR_STATE_MODELS) $(FOUR_STATE_SOURCES_$(1)) $(FOUR_STATE_BENCH),$(KIT_CELL_MODELS),$(FOUR_STATE_BUILD)/$(1).log,$(FOUR_STATE_THREADS))
	@grep -h "^reset: .* checked\|^four-state reset check" $(FOUR_STATE_BUILD)/$(1).log | sed "s/^/$(1): /"
	grep -q "^four-state reset check: PASS" $(FOUR_STATE_BUILD)/$(1).log

endef

# Scan shift through all eight chains on both levels' final netlists
SCAN_SHIFT_BUILD = $(BUILD)/scan_shift
SCAN_SHIFT_TOP ?= $(TC_FINAL)/track_core.v
SCAN_SHIFT_PARTITION ?= $(BUILD)/sector_finder/final/sector_finder.v
# netlist whose chains give the expected lengths; another than the simulated one only to test the bench
SCAN_SHIFT_TRACED ?= $(SCAN_SHIFT_TOP)
# simulator defines after the traced ones, which they override; only to test the bench
SCAN_SHIFT_DEFINES ?=
SCAN_SHIFT_THREADS = 8
SCAN_SHIFT_BENCH = tests/scan_shift/scan_shift_tb.sv

.PHONY: scan-shift
scan-shift: $(SCAN_SHIFT_TOP) $(SCAN_SHIFT_PARTITION)
	mkdir -p $(SCAN_SHIFT_BUILD)
	$(PYTHON) tests/scan_shift/chain_lengths.py --top $(SCAN_SHIFT_TRACED) --block $(SCAN_SHIFT_PARTITION) \
	  > $(SCAN_SHIFT_BUILD)/chains.defines
	$(if $(SCAN_SHIFT_DEFINES),echo "$(SCAN_SHIFT_DEFINES)" >> $(SCAN_SHIFT_BUILD)/chains.defines)
	$(call simulate_netlist,scan_shift_tb,$(FOUR_STATE_MODELS) $(SCAN_SHIFT_PARTITION) $(SCAN_SHIFT_TOP) $(SCAN_SHIFT_BENCH),$(KIT_CELL_MODELS),$(SCAN_SHIFT_BUILD)/scan_shift.log,$(SCAN_SHIFT_THREADS),$(SCAN_SHIFT_BUILD)/chains.defines)
	@grep -h "^scan chain\|^scan shift check" $(SCAN_SHIFT_BUILD)/scan_shift.log
	grep -q "^scan shift check: PASS" $(SCAN_SHIFT_BUILD)/scan_shift.log

# Flat timing of the top and its four partitions from each level's sign-off run,
# one session per mode and corner. The clock tree is measured in func, where the
# PLL drives it.
FLAT_TOP_RUN ?= $(BUILD)/signoff/track_core_full
FLAT_PARTITION_RUN ?= $(BUILD)/signoff/sector_finder_full
FLAT_BUILD = $(BUILD)/flat_timing
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
FLAT_PARTITIONS = u_sector0 u_sector1 u_sector2 u_sector3
FLAT_THREADS = 2
STA_EXE ?= sta
# Every loaded net must carry parasitics. Open outputs are not counted.
FLAT_UNANNOTATED_LIMIT = 0
# a change's list of used spares, whose worst paths the sessions report
FLAT_THROUGH_SPARES ?=
# The partition's functional constraints take their inputs' earliest change at the clock edge.
FLAT_PARTITION_INPUT_MIN = 0.0
FLAT_LIBERTY_ss_100C_1v60 = $(SLOW_LIB) $(filter-out %/sector_finder_ss_100C_1v60.lib,$(TC_SLOW_LIBS))
FLAT_LIBERTY_ff_n40C_1v95 = $(FAST_LIB) $(filter-out %/sector_finder_ff_n40C_1v95.lib,$(TC_FAST_LIBS))
FLAT_LIBERTY_tt_025C_1v80 = $(filter-out %/sector_finder_tt_025C_1v80.lib,$(TC_VIEW_LIBERTY_tt_025C_1v80))

.PHONY: flat-timing
flat-timing:
	rm -rf $(FLAT_BUILD)
	mkdir -p $(FLAT_BUILD)
	$(if $(FLAT_THROUGH_SPARES),$(PYTHON) -c 'import json; import sys; print("\n".join(json.load(open(sys.argv[1]))["spares"]))' \
	  $(FLAT_THROUGH_SPARES) > $(FLAT_BUILD)/through_cells.txt)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_timing,$(mode),$(corner))))
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).txt)) \
	  > $(FLAT_BUILD)/summary.txt; status=$$?; cat $(FLAT_BUILD)/summary.txt; test $$status -eq 0
	test $$(grep -c " pass$$" $(FLAT_BUILD)/summary.txt) -eq $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS)))

# A failed session leaves its line in the summary, so the others still run.
# $(1) mode, $(2) corner, $(3) output folder if not FLAT_BUILD
define flat_timing
	-FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" FLAT_NETLISTS="$(FLAT_TOP_RUN)/layout/final.v $(FLAT_PARTITION_RUN)/layout/final.v" \
	FLAT_TOP=track_core FLAT_SDC=$(filter %_$(1).sdc,$(TC_SDCS)) FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(2).spef \
	FLAT_PARTITION=sector_finder FLAT_PARTITION_SPEF=$(FLAT_PARTITION_RUN)/parasitics/$(2).spef \
	FLAT_PARTITION_INSTANCES="$(FLAT_PARTITIONS)" FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(or $(3),$(FLAT_BUILD))/$(1)_$(2) \
	FLAT_CLOCK=$(if $(filter func,$(1)),clk_core) FLAT_CLOCK_SOURCE=u_pll/CLK FLAT_FEEDBACK_PIN=u_pll/FB \
	FLAT_HIT_PORTS="hit_data[*] hit_valid hit_start" FLAT_MACRO_CELLS=$(SRAM_MACRO) FLAT_FALLING_REGISTERS="scan_head_*" \
	FLAT_SKEW_LIMIT=$(TC_SKEW_LIMIT) FLAT_FEEDBACK_LIMIT=$(TC_FEEDBACK_LIMIT) \
	FLAT_THROUGH_CELLS=$(if $(3),,$(if $(FLAT_THROUGH_SPARES),$(FLAT_BUILD)/through_cells.txt)) \
	FLAT_PARTITION_INPUT_MIN=$(if $(filter func,$(1)),$(FLAT_PARTITION_INPUT_MIN)) \
	FLAT_INSERTION_LIMIT=$(if $(filter ss_%,$(2)),$(TC_INSERTION_LIMIT)) \
	FLAT_PARTITION_PIN_LIMIT=$(if $(filter ss_%,$(2)),$(TC_PARTITION_PIN_LIMIT)) \
	FLAT_PARTITION_TREE_LIMIT=$(if $(filter ss_%,$(2)),$(TC_PARTITION_TREE_LIMIT)) \
	  timeout 1800 $(STA_EXE) -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/scripts/flat_timing.tcl \
	  > $(or $(3),$(FLAT_BUILD))/$(1)_$(2).log 2>&1
	@grep "flat_timing FAIL" $(or $(3),$(FLAT_BUILD))/$(1)_$(2).log || true

endef

# Standard-cell power of the block, the top's own cells and each partition at its own
# run's power, from both levels' sign-off runs (the specification's Power section)
POWER_LIMIT = 50.5
POWER_TOP_RUN ?= $(BUILD)/signoff/track_core_full
POWER_PARTITION_RUN ?= $(BUILD)/signoff/sector_finder_full

.PHONY: power-budget
power-budget:
	$(PYTHON) flow/scripts/power_budget.py --top-run $(POWER_TOP_RUN) --partition-run $(POWER_PARTITION_RUN) \
	  --limit $(POWER_LIMIT) --output $(BUILD)/power_budget.txt

# The specification's exit criteria, one line each with figure, target and verdict, from
# the outputs of make signoff. Within make signoff, EXIT_SUMMARY_SINCE names the run's first
# step log, so that an output left from an earlier run fails.
EXIT_SUMMARY_OUTPUT ?= $(BUILD)/exit_summary.txt
EXIT_SUMMARY_SINCE ?=
# a changed top's checks, sign-off run and logs
EXIT_SUMMARY_ARGS ?=

.PHONY: exit-summary
exit-summary:
	$(PYTHON) flow/scripts/exit_summary.py --build $(BUILD) --output $(EXIT_SUMMARY_OUTPUT) \
	  --flat-modes "$(FLAT_MODES)" --flat-corners "$(FLAT_CORNERS)" --insertion-corners "$(filter ss_%,$(FLAT_CORNERS))" \
	  --four-state-levels "$(FOUR_STATE_LEVELS)" --feedback-limit $(TC_FEEDBACK_LIMIT) \
	  --insertion-limit $(TC_INSERTION_LIMIT) --skew-limit $(TC_SKEW_LIMIT) \
	  --partition-pin-limit $(TC_PARTITION_PIN_LIMIT) --partition-tree-limit $(TC_PARTITION_TREE_LIMIT) \
	  --power-limit $(POWER_LIMIT) --sram-slew-limit $(SRAM_SLEW_LIMIT) --sram-slew-groups "$(SRAM_SLEW_GROUPS)" \
	  $(if $(EXIT_SUMMARY_SINCE),--since $(EXIT_SUMMARY_SINCE)) $(EXIT_SUMMARY_ARGS)

# Scan capture state (test_mode 1, scan_en 0) beside func, flat on the routed top and its
# partitions. It is no sign-off mode. func runs first at each corner, and capture compares
# its clock arrivals after the mux with func's.
CAPTURE_BUILD ?= $(BUILD)/capture_timing
CAPTURE_TOP_RUN ?= $(FLAT_TOP_RUN)
CAPTURE_PARTITION_RUN ?= $(FLAT_PARTITION_RUN)
CAPTURE_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
CAPTURE_THREADS = 2
CAPTURE_MUX_PIN = u_clock_mux.u_cell/X
# Both sets clock the same tree after the mux, so its arrivals may differ only by the
# slew that each source leaves at the mux output.
CAPTURE_ARRIVAL_LIMIT = 0.01
CAPTURE_SDC_func = $(CONSTRAINTS_DIR)/track_core_func.sdc
CAPTURE_SDC_capture = $(CONSTRAINTS_DIR)/track_core_capture.sdc
CAPTURE_CLOCK_func = clk_core
CAPTURE_CLOCK_capture = test_clk
# Path classes that must have timed paths; capture holds rst_n inactive, so it has no reset paths.
CAPTURE_CLASSES_func = internal input output reset
CAPTURE_CLASSES_capture = internal input output
CAPTURE_REFERENCE_capture = $(CAPTURE_BUILD)/func_$(2).arrivals
CAPTURE_SESSIONS = $(foreach corner,$(CAPTURE_CORNERS),func_$(corner) capture_$(corner))

.PHONY: capture-timing
capture-timing:
	mkdir -p $(CAPTURE_BUILD)
	rm -f $(CAPTURE_BUILD)/summary.txt $(foreach session,$(CAPTURE_SESSIONS),$(CAPTURE_BUILD)/$(session).*)
	$(foreach corner,$(CAPTURE_CORNERS),$(call capture_timing,func,$(corner))$(call capture_timing,capture,$(corner)))
	cat $(foreach session,$(CAPTURE_SESSIONS),$(CAPTURE_BUILD)/$(session).txt) > $(CAPTURE_BUILD)/summary.txt; \
	  status=$$?; cat $(CAPTURE_BUILD)/summary.txt; test $$status -eq 0
	test $$(grep -c " pass$$" $(CAPTURE_BUILD)/summary.txt) -eq $(words $(CAPTURE_SESSIONS))

# A failed session leaves its line in the summary, so the others still run.
# $(1) constraint set, $(2) corner
define capture_timing
	-CAPTURE_LIBERTY="$(FLAT_LIBERTY_$(2))" \
	CAPTURE_NETLISTS="$(CAPTURE_TOP_RUN)/layout/final.v $(CAPTURE_PARTITION_RUN)/layout/final.v" \
	CAPTURE_TOP=track_core CAPTURE_SDC=$(CAPTURE_SDC_$(1)) CAPTURE_TOP_SPEF=$(CAPTURE_TOP_RUN)/parasitics/$(2).spef \
	CAPTURE_PARTITION_SPEF=$(CAPTURE_PARTITION_RUN)/parasitics/$(2).spef CAPTURE_PARTITIONS="$(FLAT_PARTITIONS)" \
	CAPTURE_MODE=$(1) CAPTURE_CORNER=$(2) CAPTURE_REPORT=$(CAPTURE_BUILD)/$(1)_$(2) \
	CAPTURE_CLOCK=$(CAPTURE_CLOCK_$(1)) CAPTURE_REFERENCE=$(CAPTURE_REFERENCE_$(1)) \
	CAPTURE_CLASSES="$(CAPTURE_CLASSES_$(1))" \
	CAPTURE_MUX_PIN=$(CAPTURE_MUX_PIN) CAPTURE_ARRIVAL_LIMIT=$(CAPTURE_ARRIVAL_LIMIT) \
	  timeout 1800 $(STA_EXE) -no_init -no_splash -threads $(CAPTURE_THREADS) -exit flow/scripts/capture_timing.tcl \
	  > $(CAPTURE_BUILD)/$(1)_$(2).log 2>&1
	@grep "capture_timing FAIL" $(CAPTURE_BUILD)/$(1)_$(2).log || true

endef

# The top's hand-off timing views timed at the chip level, one session per mode
# and corner, against the flat run's slack at every port
VIEW_CHECK_VIEWS ?= $(BUILD)/track_core/views
VIEW_CHECK_FLAT ?= $(FLAT_BUILD)
VIEW_CHECK_BUILD ?= $(BUILD)/view_check
VIEW_CHECK_MODES ?= func shift
VIEW_CHECK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_CHECK_THREADS = 2
VIEW_CHECK_LIBERTY_ss_100C_1v60 = $(SLOW_LIB)
VIEW_CHECK_LIBERTY_tt_025C_1v80 = $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_CHECK_LIBERTY_ff_n40C_1v95 = $(FAST_LIB)
VIEW_CHECK_CLOCK_func = clk_ref
VIEW_CHECK_CLOCK_shift = test_clk
VIEW_CHECK_SDC_CLOCK_func = clk_core
VIEW_CHECK_SDC_CLOCK_shift = test_clk
# Widest difference at any port over ss, tt and ff, and 0.03 ns more. On the
# release 1.2 layout, with views timed from both levels' layouts on sign-off's
# extraction, it is 0.074 ns in func and 0.149 ns in shift, both at ss (run 20). In func
# the setup arc of reg_addr[2] folds in the clock arrival of another register
# than flat timing's worst path ends at. In shift the scan heads take the
# falling edge of test_clk, which the check gives the view ideal and flat
# timing drives through the inputs' buffer, so the frame does not cancel it.
VIEW_CHECK_TOLERANCE_func ?= 0.11
VIEW_CHECK_TOLERANCE_shift ?= 0.18
VIEW_CHECK_SESSIONS = $(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(mode)_$(corner)))
# Corners that make flat-timing leaves out get flat sessions of their own here.
# The view check reads only their port figures, and their verdicts count
# toward neither check.
VIEW_CHECK_OWN_FLAT_CORNERS = $(filter-out $(FLAT_CORNERS),$(VIEW_CHECK_CORNERS))
VIEW_CHECK_OWN_FLAT = $(VIEW_CHECK_BUILD)/flat
view_check_flat = $(if $(filter $(1),$(VIEW_CHECK_OWN_FLAT_CORNERS)),$(VIEW_CHECK_OWN_FLAT),$(VIEW_CHECK_FLAT))

.PHONY: view-check
view-check:
	rm -rf $(VIEW_CHECK_BUILD)
	mkdir -p $(VIEW_CHECK_BUILD) $(VIEW_CHECK_OWN_FLAT)
	$(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_OWN_FLAT_CORNERS),$(call flat_timing,$(mode),$(corner),$(VIEW_CHECK_OWN_FLAT))))
	$(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(call view_check,$(mode),$(corner))))
	@cat $(foreach session,$(VIEW_CHECK_SESSIONS),$(VIEW_CHECK_BUILD)/$(session).txt) > $(VIEW_CHECK_BUILD)/summary.txt; \
	status=$$?; grep -v " constraints " $(VIEW_CHECK_BUILD)/summary.txt; \
	for mode in $(VIEW_CHECK_MODES); do awk -v mode=$$mode '$$1 == mode && $$3 == "widest" && $$4 > widest \
	  {widest = $$4; corner = $$2; where = $$0; sub(/^.* widest [^ ]* at /, "", where)} \
	  END {if (corner) print mode " widest over every corner " widest " at " corner ", " where}' \
	  $(VIEW_CHECK_BUILD)/summary.txt; done; \
	if test $$status -eq 0 && ! grep -q " FAIL" $(VIEW_CHECK_BUILD)/summary.txt \
	  && test $$(grep -c "^[a-z]* [A-Za-z0-9_]* pass$$" $(VIEW_CHECK_BUILD)/summary.txt) -eq $(words $(VIEW_CHECK_SESSIONS)); then \
	  echo "view check: PASS"; else echo "view check: FAIL"; exit 1; fi

# A failed session leaves its lines in the summary, so the others still run.
# $(1) mode, $(2) corner
define view_check
	-VIEW_CHECK_MODE=$(1) VIEW_CHECK_CORNER=$(2) VIEW_CHECK_REPORT=$(VIEW_CHECK_BUILD)/$(1)_$(2) \
	VIEW_CHECK_LIBERTY=$(VIEW_CHECK_LIBERTY_$(2)) VIEW_CHECK_VIEW=$(VIEW_CHECK_VIEWS)/track_core_$(1)_$(2).lib \
	VIEW_CHECK_SDC=$(VIEW_CHECK_VIEWS)/track_core_$(1).sdc VIEW_CHECK_FLAT=$(call view_check_flat,$(2))/$(1)_$(2)_ports.txt \
	VIEW_CHECK_CLOCK=$(VIEW_CHECK_CLOCK_$(1)) VIEW_CHECK_SDC_CLOCK=$(VIEW_CHECK_SDC_CLOCK_$(1)) \
	VIEW_CHECK_FEEDBACK=$(VIEW_CHECK_VIEWS)/track_core_feedback.txt VIEW_CHECK_PORT_CLOCKS=$(VIEW_CHECK_VIEWS)/track_core_port_clocks.txt \
	VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE_$(1)) \
	  timeout 1800 $(STA_EXE) -no_init -no_splash -threads $(VIEW_CHECK_THREADS) -exit flow/scripts/view_check.tcl \
	  > $(VIEW_CHECK_BUILD)/$(1)_$(2).log 2>&1
	@grep "view_check FAIL" $(VIEW_CHECK_BUILD)/$(1)_$(2).log || true

endef

# Slew at the SRAMs' input pins on the top's sign-off layout, by pin group, mode and corner
SRAM_SLEW_BUILD = $(BUILD)/sram_slew
SRAM_SLEW_GROUPS = addr0 din0 wmask0 web0 csb0 addr1 csb1 clk0 clk1
# The specification's limit at every data, address, write-enable, chip-select and clock pin
SRAM_SLEW_LIMIT = 0.09
SRAM_SLEW_LIBERTY_ss_100C_1v60 = $(SLOW_LIB) $(TC_SLOW_LIBS)
SRAM_SLEW_LIBERTY_ff_n40C_1v95 = $(FAST_LIB) $(TC_FAST_LIBS)
SRAM_SLEW_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: sram-slew
sram-slew:
	rm -rf $(SRAM_SLEW_BUILD)
	mkdir -p $(SRAM_SLEW_BUILD)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call sram_slew,$(mode),$(corner))))
	cat $(foreach session,$(SRAM_SLEW_SESSIONS),$(SRAM_SLEW_BUILD)/$(session).txt) > $(SRAM_SLEW_BUILD)/summary.txt; \
	  status=$$?; cat $(SRAM_SLEW_BUILD)/summary.txt; test $$status -eq 0
	test $$(grep -c " pass$$" $(SRAM_SLEW_BUILD)/summary.txt) -eq $(words $(SRAM_SLEW_SESSIONS))

# $(1) mode, $(2) corner
define sram_slew
	-SRAM_SLEW_MODE=$(1) SRAM_SLEW_CORNER=$(2) SRAM_SLEW_REPORT=$(SRAM_SLEW_BUILD)/$(1)_$(2) \
	SRAM_SLEW_LIBERTY="$(SRAM_SLEW_LIBERTY_$(2))" SRAM_SLEW_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	SRAM_SLEW_SDC=$(filter %_$(1).sdc,$(TC_SDCS)) SRAM_SLEW_SPEF=$(FLAT_TOP_RUN)/parasitics/$(2).spef \
	SRAM_SLEW_MACRO=$(SRAM_MACRO) SRAM_SLEW_MACROS=8 SRAM_SLEW_MACRO_LIBERTY=$(TC_SRAM_VIEWS)/$(SRAM_MACRO)_TT_1p8V_25C.lib \
	SRAM_SLEW_GROUPS="$(SRAM_SLEW_GROUPS)" SRAM_SLEW_LIMIT=$(SRAM_SLEW_LIMIT) \
	  timeout 900 $(STA_EXE) -no_init -no_splash -threads 2 -exit flow/scripts/sram_slew.tcl \
	  > $(SRAM_SLEW_BUILD)/$(1)_$(2).log 2>&1

endef

# Spare cells of both levels' final layouts against each level's plan
SPARES_BUILD = $(BUILD)/spares
SPARES_LEVELS = sector_finder track_core
SPARES_FINAL_sector_finder ?= $(SF_FINAL)
SPARES_FINAL_track_core ?= $(TC_FINAL)
SPARES_PLAN_sector_finder ?= flow/sector_finder/spares.json
SPARES_PLAN_track_core ?= flow/track_core/spares.json
SPARES_LEF_sector_finder = $(CELL_LEF)
SPARES_LEF_track_core = $(CELL_LEF) $(TC_LEFS)
# a changed layout's list of the spares it uses, with their nets
SPARES_USED_track_core ?=

check-spares:
	mkdir -p $(SPARES_BUILD)
	rm -f $(foreach level,$(SPARES_LEVELS),$(SPARES_BUILD)/$(level).txt $(SPARES_BUILD)/$(level).log)
	$(foreach level,$(SPARES_LEVELS),$(call check_spares,$(level)))
	@for level in $(SPARES_LEVELS); do \
	  if test -f $(SPARES_BUILD)/$$level.txt; then \
	    grep -h "^spare summary\|^  [a-z]*: \|^spare check" $(SPARES_BUILD)/$$level.txt | sed "s/^/$$level: /"; \
	  else echo "$$level: no report, last lines of $(SPARES_BUILD)/$$level.log:"; tail -5 $(SPARES_BUILD)/$$level.log; fi; done
	test $$(cat $(foreach level,$(SPARES_LEVELS),$(SPARES_BUILD)/$(level).txt) | grep -c "^spare check: PASS$$") \
	  -eq $(words $(SPARES_LEVELS))

# A failed level leaves its report, so the other level still runs.
# $(1) level
define check_spares
	-$(PYTHON) flow/scripts/check_spares.py --def $(SPARES_FINAL_$(1))/$(1).def --netlist $(SPARES_FINAL_$(1))/$(1).v \
	  --plan $(SPARES_PLAN_$(1)) --lef $(SPARES_LEF_$(1)) $(if $(SPARES_USED_$(1)),--used $(SPARES_USED_$(1))) \
	  --output $(SPARES_BUILD)/$(1).txt > $(SPARES_BUILD)/$(1).log 2>&1

endef

# Slew at every pin of the clock trees against the SDC's clock-path limit, one session
# per mode and corner: flat as make flat-timing loads it, and the partition alone
# under its own constraints.
CLOCK_SLEW_BUILD = $(BUILD)/clock_slew
CLOCK_SLEW_TOP_SDCS ?= $(TC_SDCS)
CLOCK_SLEW_PARTITION_SDCS ?= $(SF_SDCS)
CLOCK_SLEW_LEVELS = flat partition
CLOCK_SLEW_THREADS = 2
# Each tree pin keeps 10% of the SDC's clock-path limit in hand (0.45 of 0.5 ns).
CLOCK_SLEW_MARGIN = 0.1
CLOCK_SLEW_LIBERTY_flat = $(FLAT_LIBERTY_$(3))
CLOCK_SLEW_LIBERTY_partition = $(LIB_DIR)/sky130_fd_sc_hd__$(3).lib
CLOCK_SLEW_NETLISTS_flat = $(FLAT_TOP_RUN)/layout/final.v $(FLAT_PARTITION_RUN)/layout/final.v
CLOCK_SLEW_NETLISTS_partition = $(FLAT_PARTITION_RUN)/layout/final.v
CLOCK_SLEW_TOP_flat = track_core
CLOCK_SLEW_TOP_partition = sector_finder
CLOCK_SLEW_SDC_flat = $(filter %_$(2).sdc,$(CLOCK_SLEW_TOP_SDCS))
CLOCK_SLEW_SDC_partition = $(filter %_$(2).sdc,$(CLOCK_SLEW_PARTITION_SDCS))
CLOCK_SLEW_TOP_SPEF_flat = $(FLAT_TOP_RUN)/parasitics/$(3).spef
CLOCK_SLEW_TOP_SPEF_partition = $(FLAT_PARTITION_RUN)/parasitics/$(3).spef
CLOCK_SLEW_PARTITION_SPEF_flat = $(FLAT_PARTITION_RUN)/parasitics/$(3).spef
CLOCK_SLEW_PARTITIONS_flat = $(FLAT_PARTITIONS)
CLOCK_SLEW_SESSIONS = $(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(level)_$(mode)_$(corner))))

.PHONY: clock-slew
clock-slew:
	rm -rf $(CLOCK_SLEW_BUILD)
	mkdir -p $(CLOCK_SLEW_BUILD)
	$(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call clock_slew,$(level),$(mode),$(corner)))))
	cat $(foreach session,$(CLOCK_SLEW_SESSIONS),$(CLOCK_SLEW_BUILD)/$(session).txt) > $(CLOCK_SLEW_BUILD)/summary.txt; \
	  status=$$?; cat $(CLOCK_SLEW_BUILD)/summary.txt; test $$status -eq 0
	test $$(grep -c " pass$$" $(CLOCK_SLEW_BUILD)/summary.txt) -eq $(words $(CLOCK_SLEW_SESSIONS))

# A failed session leaves its line in the summary, so the others still run.
# $(1) level, $(2) mode, $(3) corner
define clock_slew
	-CLOCK_SLEW_MARGIN=$(CLOCK_SLEW_MARGIN) CLOCK_SLEW_LEVEL=$(1) CLOCK_SLEW_MODE=$(2) CLOCK_SLEW_CORNER=$(3) CLOCK_SLEW_REPORT=$(CLOCK_SLEW_BUILD)/$(1)_$(2)_$(3) \
	CLOCK_SLEW_LIBERTY="$(CLOCK_SLEW_LIBERTY_$(1))" CLOCK_SLEW_NETLISTS="$(CLOCK_SLEW_NETLISTS_$(1))" \
	CLOCK_SLEW_TOP=$(CLOCK_SLEW_TOP_$(1)) CLOCK_SLEW_SDC=$(CLOCK_SLEW_SDC_$(1)) CLOCK_SLEW_TOP_SPEF=$(CLOCK_SLEW_TOP_SPEF_$(1)) \
	CLOCK_SLEW_PARTITION_SPEF=$(CLOCK_SLEW_PARTITION_SPEF_$(1)) CLOCK_SLEW_PARTITION_INSTANCES="$(CLOCK_SLEW_PARTITIONS_$(1))" \
	  timeout 900 $(STA_EXE) -no_init -no_splash -threads $(CLOCK_SLEW_THREADS) -exit flow/scripts/clock_slew.tcl \
	  > $(CLOCK_SLEW_BUILD)/$(1)_$(2)_$(3).log 2>&1
	@grep "clock_slew FAIL" $(CLOCK_SLEW_BUILD)/$(1)_$(2)_$(3).log || true

endef

# Cells on the clock networks by master, and the rise against fall arrival at the
# SRAM clock pins and at the registers that take the SRAMs' half-cycle read, flat
# as make flat-timing loads it, in func, one session per corner. func holds the
# tree from the PLL output and clk_ref's net as clocks, and test_clk's net is
# walked down to the mux. The check fails where a network carries any cell but
# a clock buffer, clock inverter, clock delay cell, clock gate or the one mux.
CLOCK_CELLS_BUILD ?= $(BUILD)/clock_cells
CLOCK_CELLS_CORNERS ?= $(FLAT_CORNERS)
CLOCK_CELLS_TOP_RUN ?= $(FLAT_TOP_RUN)
CLOCK_CELLS_PARTITION_RUN ?= $(FLAT_PARTITION_RUN)
CLOCK_CELLS_THREADS = 2
CLOCK_CELLS_SRAM_PINS ?= u_mask_reader.u_mask_sram*.u_macro/clk*
CLOCK_CELLS_CLOCK_MASTERS = *__clkbuf_* *__clkinv_* *__clkdlybuf4s* *__sdlclkp_* *__dlclkp_*
CLOCK_CELLS_MUX = u_clock_mux.u_cell
CLOCK_CELLS_PORTS = test_clk
CLOCK_CELLS_DATA_MASTERS = *__buf_* *__bufbuf_* *__inv_* *__bufinv_*
# the specification's budget for rise against fall, derived from the half-cycle read
CLOCK_CELLS_RISE_FALL_LIMIT = 0.25
# rows that every session must leave in the summary
CLOCK_CELLS_ROWS = "cells top" "cells partition" "rise-fall sram" "rise-fall capture" "shares"

.PHONY: clock-cells
clock-cells:
	mkdir -p $(CLOCK_CELLS_BUILD)
	rm -f $(CLOCK_CELLS_BUILD)/summary.txt $(foreach corner,$(CLOCK_CELLS_CORNERS),$(CLOCK_CELLS_BUILD)/$(corner).*)
	$(foreach corner,$(CLOCK_CELLS_CORNERS),$(call clock_cells,$(corner)))
	cat $(foreach corner,$(CLOCK_CELLS_CORNERS),$(CLOCK_CELLS_BUILD)/$(corner).txt) > $(CLOCK_CELLS_BUILD)/summary.txt; \
	  status=$$?; cat $(CLOCK_CELLS_BUILD)/summary.txt; test $$status -eq 0
	for row in $(CLOCK_CELLS_ROWS); do \
	  test $$(grep -c "^[^ ]* $$row " $(CLOCK_CELLS_BUILD)/summary.txt) -eq $(words $(CLOCK_CELLS_CORNERS)) \
	    || { echo "clock-cells: a '$$row' row is missing"; exit 1; }; done
	test $$(grep -c " pass$$" $(CLOCK_CELLS_BUILD)/summary.txt) -eq $(words $(CLOCK_CELLS_CORNERS))

# A failed session leaves its line in the summary, so the others still run.
# $(1) corner
define clock_cells
	-CLOCK_CELLS_CORNER=$(1) CLOCK_CELLS_REPORT=$(CLOCK_CELLS_BUILD)/$(1) CLOCK_CELLS_LIBERTY="$(FLAT_LIBERTY_$(1))" \
	CLOCK_CELLS_NETLISTS="$(CLOCK_CELLS_TOP_RUN)/layout/final.v $(CLOCK_CELLS_PARTITION_RUN)/layout/final.v" \
	CLOCK_CELLS_TOP=track_core CLOCK_CELLS_SDC=$(filter %_func.sdc,$(TC_SDCS)) \
	CLOCK_CELLS_TOP_SPEF=$(CLOCK_CELLS_TOP_RUN)/parasitics/$(1).spef \
	CLOCK_CELLS_PARTITION_SPEF=$(CLOCK_CELLS_PARTITION_RUN)/parasitics/$(1).spef \
	CLOCK_CELLS_PARTITION_INSTANCES="$(FLAT_PARTITIONS)" CLOCK_CELLS_CLOCK=clk_core \
	CLOCK_CELLS_SRAM_CELL=$(SRAM_MACRO) CLOCK_CELLS_SRAM_PINS="$(CLOCK_CELLS_SRAM_PINS)" \
	CLOCK_CELLS_CLOCK_MASTERS="$(CLOCK_CELLS_CLOCK_MASTERS)" CLOCK_CELLS_DATA_MASTERS="$(CLOCK_CELLS_DATA_MASTERS)" \
	CLOCK_CELLS_MUX=$(CLOCK_CELLS_MUX) CLOCK_CELLS_PORTS="$(CLOCK_CELLS_PORTS)" \
	CLOCK_CELLS_RISE_FALL_LIMIT=$(CLOCK_CELLS_RISE_FALL_LIMIT) \
	  timeout 900 $(STA_EXE) -no_init -no_splash -threads $(CLOCK_CELLS_THREADS) -exit flow/scripts/clock_cells.tcl \
	  > $(CLOCK_CELLS_BUILD)/$(1).log 2>&1
	@grep "clock_cells FAIL" $(CLOCK_CELLS_BUILD)/$(1).log || true

endef

# Mutants of SECTOR_OFF's own RTL lines, each run on the testbench until a run fails,
# then the proofs of those listed as equivalent. The one-edge-late copy must be
# refuted by the proof, which shows that the proof tells mutants apart.
RTL_MUTANTS = $(BUILD)/rtl_mutants
RTL_MUTANT_SCRIPT = $(PYTHON) flow/scripts/rtl_mutants.py
RTL_MUTANT_DESIGN = designs/track_core.json
RTL_MUTANT_THREADS = 4
RTL_MUTANT_SECONDS = 120
RTL_MUTANT_REFUTED = c06_one_edge_late

.PHONY: rtl-mutants
rtl-mutants:
	rm -rf $(RTL_MUTANTS)
	$(RTL_MUTANT_SCRIPT) copies --design $(RTL_MUTANT_DESIGN) --build $(BUILD) --rtl $(RTL_DIR) --output $(RTL_MUTANTS)
	@for mutant in unmutated $$(cat $(RTL_MUTANTS)/names.txt); do \
	  run=0; \
	  while read -r plusargs; do \
	    run=$$((run + 1)); log=$(RTL_MUTANTS)/$$mutant/runs/$$run.log; \
	    $(call simulate_bench,track_core_tb,$(RTL_MUTANTS)/$$mutant/sources.txt,$(RTL_MUTANTS)/include.txt,$(KIT_CELL_MODELS),$$log,$$plusargs,$(RTL_MUTANT_THREADS),$(RTL_MUTANTS)/$$mutant/cache,$(RTL_MUTANT_SECONDS)); \
	    verdict=$$($(RTL_MUTANT_SCRIPT) judge $$log) && continue; \
	    echo "$$mutant: run $$run $$verdict"; \
	    if [ $$mutant = unmutated ]; then tail -n 5 $$log $$log.messages; exit 1; fi; \
	    break; \
	  done < $(RTL_MUTANTS)/plusargs.txt; \
	  rm -rf $(RTL_MUTANTS)/$$mutant/cache; \
	done
	$(RTL_MUTANT_SCRIPT) prove --runs $(RTL_MUTANTS) --rtl $(RTL_DIR) --check formal/crossing_mutant_check.sv \
	  --expect-fail $(RTL_MUTANT_REFUTED)
	$(RTL_MUTANT_SCRIPT) summary --runs $(RTL_MUTANTS) --output $(RTL_MUTANTS)/summary.txt
