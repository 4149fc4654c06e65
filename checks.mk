# Landing checks (make ci) and the handshake proof (make formal)

SIGNOFF ?= signoff
CI_LOGS = $(BUILD)/ci
SIGNOFF_CORES ?= 8

.PHONY: ci formal model-test check-sram-registers
ci:
	$(PYTHON) flow/scripts/run_checks.py --logs $(CI_LOGS) \
	  "model=$(MAKE) --no-print-directory model-test" \
	  "handshake_proof=$(MAKE) --no-print-directory formal" \
	  "sector_finder_function=$(SIGNOFF) run signoff/sector_finder.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_sector_finder_function -j $(SIGNOFF_CORES)" \
	  "track_core_function=$(SIGNOFF) run signoff/track_core.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_track_core_function -j $(SIGNOFF_CORES)" \
	  "sector_finder_place=$(MAKE) --no-print-directory place-sector_finder" \
	  "sector_finder_equivalence=$(MAKE) --no-print-directory equivalence-sector_finder" \
	  "sector_finder_early=$(SIGNOFF) run signoff/sector_finder.toml --early $(BUILD)/sector_finder/placed.def --out $(BUILD)/signoff/ci_sector_finder_early -j $(SIGNOFF_CORES)" \
	  "track_core_place=$(MAKE) --no-print-directory place-track_core" \
	  "sram_registers=$(MAKE) --no-print-directory check-sram-registers" \
	  "four_state=$(MAKE) --no-print-directory four-state FOUR_STATE_LEVELS='rtl synth'" \
	  "track_core_early=$(SIGNOFF) run signoff/track_core.toml --early $(BUILD)/track_core/placed.def --out $(BUILD)/signoff/ci_track_core_early -j $(SIGNOFF_CORES)"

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
