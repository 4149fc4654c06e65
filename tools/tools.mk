# Synthesis, router, simulator and equivalence checker of the flow

SYNTH_EXE ?= gatesyn
ROUTER_EXE ?= $(shell command -v laypnr)
SIMULATOR_EXE ?= poppy
EQUIV_EXE ?= eqcheck

SYNTH_FILES = tools/synth.tcl tools/tools.mk
EQUIV_FILES = tools/eqcheck_job.py tools/tools.mk
CHECK_FILES = tools/unmatched_constraints.py
ROUTE_FILES = tools/route_summary.py

ROUTER = $(ROUTER_EXE) -no_init -threads $(NUM_CORES) -exit

# Cells of the clock trees
# CTS_ARGS replaces the flow's own options, its buffer list too, and without a
# list the builder takes data buffers and inverters from the library. Both
# levels' trees are built of clock buffers and clock inverters alone.
# At the top, clock inverters of sizes 8 and 16 under the clkbuf_16 root: each
# inverter's rise against fall is turned over by the next, while clock buffers'
# add up, and with the mux2_4 a tree of buffers put 0.26 ns of rise against fall
# on the SRAM clock pins at ss, over their 0.25 ns budget; the inverters took it
# to 0.20 ns. They also gave the shortest tree of the lists tried, 4.04 ns at
# the tree stage. Sizes 1 and 2 became delay stages with 0.74 ns edges.
CLOCK_TREE_CELLS = $(foreach size,8 16,sky130_fd_sc_hd__clkinv_$(size))
# In the partition, inverters of sizes 8 and 16 under a clkbuf_16 root gave the
# shortest tree of the lists tried; a clock buffer stage costs about 0.45 ns at
# ss against 0.2 to 0.3 ns for an inverter stage. Sizes 1 and 2 made the tree
# 0.38 ns longer.
PARTITION_TREE_CELLS = $(foreach size,8 16,sky130_fd_sc_hd__clkinv_$(size))
CLOCK_ROOT_CELL = sky130_fd_sc_hd__clkbuf_16

# Options of the router's own, given to the partition's flow
# The tree builder spends skew on timing unless -max_skew bounds it. Its leaves
# aim at a slew of 0.18 ns at ss. With clock cells, aims of 0.14 to 0.22 ns and
# lists of inverters gave trees of 1.73 to 1.91 ns by the builder's own figure
# on the release 1.4 placement, this one the shortest. A tree of clock cells
# stays about 0.3 ns longer than release 1.3's of data inverters, whose fall
# is faster. The flow then rebuilds the tree's top by script once it is built
# (flow/scripts/partition_tree_trim.tcl): 1.48 ns on the routed partition alone
# at ss (run 23), against 1.89 ns for the builder's tree as built.
SF_ROUTER_VARS = CTS_ARGS="-max_skew 0.1 -max_slew 0.18 -buf_list {$(PARTITION_TREE_CELLS)} -root_buf $(CLOCK_ROOT_CELL)"

# Options of the router's own, given to the top's flow
# Bounding the skew also makes the builder count the partitions' own tree,
# which their timing views give, so their clock pins are reached that much
# earlier than the top's registers. At 0.2 ns the builder's own reserve for
# routing took up the whole bound and it built trees of 5.7 to 5.9 ns, which
# put the partition clock pins past their 3.8 ns (run 14); 0.3 and 0.4 ns gave
# the same tree on the compact outline. The flat design's limit stays 0.7 ns.
# The leaves aim at 0.18 ns at ss: with these inverters that aim gave a tree of
# 4.04 ns at the tree stage, against 4.72 ns at 0.14 ns and 4.41 to 5.04 ns for
# lists with clock buffers.
# No two tree cells stand more than 600 um apart: without a bound the builder
# let one clkinv_16 drive a trunk branch of 2,083 um to two clkinv_8 615 and
# 954 um away, whose inputs read 0.50 ns at ss in flat timing (release 1.5's
# first layout), over the 0.45 ns that the clock-path limit less 10% allows.
TC_ROUTER_VARS = CTS_ARGS="-max_skew 0.3 -max_slew 0.18 -distance_between_buffers 600 -buf_list {$(CLOCK_TREE_CELLS)} -root_buf $(CLOCK_ROOT_CELL)"

# The router's own option for a metal-only change: antenna violations of the
# changed nets are cured with metal bridges alone, never with added cells.
ECO_ROUTE_OPTIONS = -bridge_antennas
SIMULATE = $(SIMULATOR_EXE) sim
TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version; $(ROUTER_EXE) --version; $(EQUIV_EXE) --version)

# Synthesis of one level
# $(1) top, $(2) sources, $(3) constraints, $(4) output folder, $(5) 1 to name cells by their module,
# $(6) Liberty of macros
define synthesize
	rm -rf $(4)/stages
	mkdir -p $(4)/stages
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_LIBERTY="$(SLOW_LIB) $(6)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_GROUP_MODULES=$(if $(5),$(5),0) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_STAGES=$(4)/stages SYNTH_REPORTS=$(4) SYNTH_NETLIST=$(4)/$(1).v \
	$(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(4)/synth.log
	if grep -h "SDC-002" $(4)/synth.log; then exit 1; fi
endef

# Stage gate on a saved database
# $(1) database, $(2) constraints, $(3) stage name, $(4) report folder
define check_stage
	mkdir -p $(4)
	CHECK_DB=$(1) CHECK_SDC=$(2) CHECK_STAGE=$(3) CHECK_REPORT_DIR=$(4) \
	CHECK_LEFS="$(TECH_LEF) $(CELL_LEF)" CHECK_LIBERTY="$(SLOW_LIB)" \
	$(ROUTER) flow/scripts/check_design.tcl > $(4)/check_design.log 2>&1; \
	status=$$?; grep "check_design" $(4)/check_design.log; \
	$(PYTHON) tools/unmatched_constraints.py $(4)/check_design.log && test $$status -eq 0
endef

# DEF of a saved database, for sign-off and pictures
# $(1) database, $(2) DEF
define write_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(ROUTER) $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# Equivalence of a synthesized netlist and its RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
# $(1) top, $(2) sources, $(3) netlist, $(4) synthesis stages, $(5) work folder, $(6) clocks
define prove_equivalence
	rm -rf $(5)
	mkdir -p $(5)/inputs
	cp $(3) $(5)/inputs/netlist.v
	cp -r $(4) $(5)/inputs/stages
	$(SYNTH_EXE) ref --top $(1) --lib $(SLOW_LIB) -o $(5)/inputs/reference.v \
	  --findings $(5)/inputs/reference.findings --threads $(NUM_CORES) $(2) > $(5)/reference.log 2>&1 \
	  || { tail -20 $(5)/reference.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --top $(1) --liberty $(SLOW_LIB) --clock $(6) \
	  --threads $(NUM_CORES) --output $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; echo "$$status" > exit_code; grep -h "Verdict" eqcheck.log run.log | tail -1; exit $$status
endef

# Overflow left by global routing, from the router's log; fails on any
# $(1) log
define route_summary
	$(PYTHON) tools/route_summary.py $(1)
endef

# Four-state simulation of a bench, every register starting unknown, with the
# kit's cells in their functional form and without timing
# $(1) bench top, $(2) sources, $(3) cell models, $(4) log, $(5) threads
define simulate_four_state
	mkdir -p $(dir $(4))
	$(SIMULATE) --top $(1) --seed 1 --threads $(5) --build-threads $(5) -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
	  $(addprefix -v ,$(3)) $(2) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# Netlist simulation with defines from a file, every register starting unknown
# $(1) bench top, $(2) sources, $(3) cell models, $(4) log, $(5) threads, $(6) file of defines
define simulate_netlist
	mkdir -p $(dir $(4))
	$(SIMULATE) --top $(1) --seed 1 --threads $(5) --build-threads $(5) -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
	  $$(cat $(6)) $(addprefix -v ,$(3)) $(2) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# Bench run with plusargs, every register starting unknown. The word in $(5).end
# tells how the run ended: ran, error ($error, a failed assertion or $fatal),
# refused (did not build), timeout or crash. Runs that share $(8) share a build.
# $(1) bench top, $(2) file of sources, $(3) file of include folders, $(4) cell models, $(5) log,
# $(6) plusargs, $(7) threads, $(8) build folder, $(9) seconds
define simulate_bench
	mkdir -p $$(dirname $(5)) && \
	timeout $(9) $(SIMULATE) --top $(1) --timescale 1ns/1ps --seed 1 --threads $(7) --build-threads $(7) --cache $(8) \
	  --status $(5).status -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -v ,$(4)) $$(sed "s/^/-I/" $(3)) $$(cat $(2)) $(6) \
	  > $(5) 2> $(5).messages; \
	case $$? in 0) run_end=ran ;; 1) run_end=error ;; 124) run_end=timeout ;; *) run_end=crash ;; esac; \
	if grep -q "^refused" $(5).status 2>/dev/null; then run_end=refused; \
	elif ! test -s $(5).status; then run_end=crash; fi; \
	echo $$run_end > $(5).end
endef
