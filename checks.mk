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
