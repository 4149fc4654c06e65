# Landing checks (make ci) and the handshake proof (make formal)

SIGNOFF ?= signoff
CI_LOGS = $(BUILD)/ci
SIGNOFF_CORES ?= 8

.PHONY: ci signoff formal model-test check-sram-registers
ci:
	$(PYTHON) flow/scripts/run_checks.py --logs $(CI_LOGS) \
	  "model=$(MAKE) --no-print-directory model-test" \
	  "handshake_proof=$(MAKE) --no-print-directory formal" \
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
	  "four_state=$(MAKE) --no-print-directory four-state" \
	  "scan_shift=$(MAKE) --no-print-directory scan-shift" \
	  "sram_registers=$(MAKE) --no-print-directory check-sram-registers" \
	  "handshake_proof=$(MAKE) --no-print-directory formal"

model-test:
	$(PYTHON) -m pytest -q model

# The proof runs in the build folder; sby copies the sources it lists.
formal:
	mkdir -p $(BUILD)/formal
	cd formal && sby -f reg_port.sby --prefix $(BUILD)/formal/reg_port

# Registers in front of the SRAM pins: only the chip selects are reset
check-sram-registers: $(TC_NETLIST)
	$(PYTHON) flow/scripts/check_sram_registers.py $(TC_NETLIST)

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
SCAN_SHIFT_THREADS = 8
SCAN_SHIFT_BENCH = tests/scan_shift/scan_shift_tb.sv

.PHONY: scan-shift
scan-shift: $(SCAN_SHIFT_TOP) $(SCAN_SHIFT_PARTITION)
	mkdir -p $(SCAN_SHIFT_BUILD)
	$(PYTHON) tests/scan_shift/chain_lengths.py --top $(SCAN_SHIFT_TRACED) --block $(SCAN_SHIFT_PARTITION) \
	  > $(SCAN_SHIFT_BUILD)/chains.defines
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
FLAT_LIBERTY_ss_100C_1v60 = $(SLOW_LIB) $(filter-out %/sector_finder_ss_100C_1v60.lib,$(TC_SLOW_LIBS))
FLAT_LIBERTY_ff_n40C_1v95 = $(FAST_LIB) $(filter-out %/sector_finder_ff_n40C_1v95.lib,$(TC_FAST_LIBS))

.PHONY: flat-timing
flat-timing:
	rm -rf $(FLAT_BUILD)
	mkdir -p $(FLAT_BUILD)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_timing,$(mode),$(corner))))
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).txt)) \
	  > $(FLAT_BUILD)/summary.txt; status=$$?; cat $(FLAT_BUILD)/summary.txt; test $$status -eq 0
	test $$(grep -c " pass$$" $(FLAT_BUILD)/summary.txt) -eq $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS)))

# A failed session leaves its line in the summary, so the others still run.
# $(1) mode, $(2) corner
define flat_timing
	-FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" FLAT_NETLISTS="$(FLAT_TOP_RUN)/layout/final.v $(FLAT_PARTITION_RUN)/layout/final.v" \
	FLAT_TOP=track_core FLAT_SDC=$(filter %_$(1).sdc,$(TC_SDCS)) FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(2).spef \
	FLAT_PARTITION=sector_finder FLAT_PARTITION_SPEF=$(FLAT_PARTITION_RUN)/parasitics/$(2).spef \
	FLAT_PARTITION_INSTANCES="$(FLAT_PARTITIONS)" FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(FLAT_BUILD)/$(1)_$(2) \
	FLAT_CLOCK=$(if $(filter func,$(1)),clk_core) FLAT_CLOCK_SOURCE=u_pll/CLK FLAT_FEEDBACK_PIN=u_pll/FB \
	FLAT_HIT_PORTS="hit_data[*] hit_valid hit_start" FLAT_MACRO_CELLS=$(SRAM_MACRO) FLAT_FALLING_REGISTERS="scan_head_*" \
	FLAT_SKEW_LIMIT=$(TC_SKEW_LIMIT) FLAT_FEEDBACK_LIMIT=$(TC_FEEDBACK_LIMIT) \
	FLAT_INSERTION_LIMIT=$(if $(filter ss_%,$(2)),$(TC_INSERTION_LIMIT)) \
	  timeout 1800 $(STA_EXE) -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/scripts/flat_timing.tcl \
	  > $(FLAT_BUILD)/$(1)_$(2).log 2>&1
	@grep "flat_timing FAIL" $(FLAT_BUILD)/$(1)_$(2).log || true

endef
