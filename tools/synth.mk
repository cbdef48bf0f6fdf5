# Synthesis, equivalence and simulation recipes

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_JSON ?= design.json

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
SYNTH_NETLIST := $(SYNTH_DIR)/ksb.v
MACRO_LIB ?= $(BUILD)/views/fakeregfile_128x64.lib

# Slow corner, LVT and SLVT, with RVT for the port driver and the clock gate
ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
asap7_ss = $(ASAP7_LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SLOW_LIB_FILES := $(call asap7_ss,LVT) $(call asap7_ss,SLVT) \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Sources from design.json
design_key = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)' 2> /dev/null)
DESIGN_TOP = $(call design_key,["top"])
RTL_FILES = $(call design_key,["files"])
BENCH_TOP = $(call design_key,["bench"]["top"])
BENCH_FILES = $(call design_key,["bench"]["files"])
BENCH_TIMESCALE = $(or $(call design_key,["bench"]["timescale"]),1ns/1ps)
CLOCK_PERIOD_NS = $(call design_key,["clocks"][0]["period_ns"])
bench_runs = $(PYTHON) -c 'import json; [print(run) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]'

synth_env = SYNTH_TOP="$(DESIGN_TOP)" SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIB_FILES)" \
  SYNTH_MACRO_LIB=$(MACRO_LIB) SYNTH_SDC=constraints/ksb_func.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: macro-views synth synth-units eqcheck equivalence sim sim-poppy sim-four-state

# Macro view
macro-views: $(MACRO_LIB)

$(MACRO_LIB): flow/macro_views.py
	$(PYTHON) flow/macro_views.py $(dir $@)

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(MACRO_LIB)
	@test -n "$(DESIGN_TOP)" -a -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) names no top or files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(synth_env) SYNTH_OUT=$(SYNTH_DIR) gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl \
	  2> $(SYNTH_DIR)/synth.log || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# Cell counts per unit, from a run that keeps the units in place
SYNTH_UNITS := ksb_regs ksb_intake ksb_bank_sched ksb_bank ksb_events ksb_slot_table ksb_kill ksb_retire ksb_squash

synth-units: $(SYNTH_DIR)/units/units.txt

$(SYNTH_DIR)/units/units.txt: $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)/units
	$(synth_env) SYNTH_OUT=$(SYNTH_DIR)/units SYNTH_UNITS="$(SYNTH_UNITS)" gatesyn tools/synth.tcl \
	  2> $(SYNTH_DIR)/units/synth.log || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }
	awk '/^=== .* ===$$/ { unit = $$2; sub(/\$$[0-9]+$$/, "", unit) } /^=== design hierarchy ===$$/ { unit = "total" } \
	  / cells$$/ && unit != "" { cells[unit] += $$1; area[unit] += $$2; unit = "" } \
	  END { for (name in cells) printf "%-16s %7d %10.1f\n", name, cells[name], area[name] }' \
	  $(SYNTH_DIR)/units/cells.txt | sort > $@
	@cat $@

# Equivalence of a netlist and the RTL
# Layout repair swaps cells to RVT, so a placed netlist needs every flavour.
EQ_LIB_FILES := $(call asap7_ss,LVT) $(call asap7_ss,SLVT) $(call asap7_ss,RVT)
EQ_DIR ?= $(SYNTH_DIR)/eqcheck
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_WALL_S ?= 600

equivalence: eqcheck

eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIB)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) 2> $(EQ_DIR)/ref.log \
	  || { cat $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/strip_port.py scan_out $(EQ_NETLIST) $(EQ_DIR)/in/ksb.v
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	libs=$$(for lib in $(EQ_LIB_FILES) $(MACRO_LIB); do printf "'%s', " $$(realpath $$lib); done); \
	sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBS@|$${libs%, }|" -e "s|@WALL@|$(EQ_WALL_S)|" \
	  tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; exit $$status; }

# The proof must fail on a copy of the netlist with the gate before
# cmpl_ready changed. Only exit 1 with a difference at that port counts,
# since a run out of budget also exits nonzero. Finding the difference took
# 434 s and 460 s on the hand-off placement, so this run gets a longer budget.
EQ_BAD_DIR ?= $(EQ_DIR)_bad
EQ_BAD_WALL_S ?= 900

.PHONY: equivalence-bad
equivalence-bad: $(EQ_NETLIST)
	rm -rf $(EQ_BAD_DIR)
	mkdir -p $(EQ_BAD_DIR)
	$(PYTHON) tests/cases/damage_netlist.py cmpl_ready $(EQ_NETLIST) $(EQ_BAD_DIR)/damaged.v
	@$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(EQ_BAD_DIR)/damaged.v EQ_DIR=$(EQ_BAD_DIR)/run \
	  EQ_WALL_S=$(EQ_BAD_WALL_S) > $(EQ_BAD_DIR)/make.log 2>&1; status=$$?; \
	grep -h -e 'Verdict' -e 'Found difference for PO' $(EQ_BAD_DIR)/run/run.log; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQ_BAD_DIR)/run/run.log \
	  && grep -q 'Found difference for PO: cmpl_ready' $(EQ_BAD_DIR)/run/run.log; then \
	  echo "FAILED AS EXPECTED: equivalence"; else echo "NOT CAUGHT: equivalence"; exit 1; fi

# Testbench, one run per entry of bench.plusargs
SIM_DIR ?= $(BUILD)/sim
SIM_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(filter-out $(RTL_FILES) $(BENCH_FILES),$(wildcard sim/*.sv))
SIM_RUN_TIMEOUT ?= 300

# A run passes when the last line that the bench prints is BENCH PASS and no
# line says BENCH FAIL. The simulators' own closing lines are skipped.
check_runs = failed=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); start=$$SECONDS; \
	  timeout $(SIM_RUN_TIMEOUT) $(1) $$run +period_ns=$(CLOCK_PERIOD_NS) > $(2)/$$name.log 2>&1; status=$$?; \
	  seconds=$$((SECONDS - start)); \
	  last=$$(grep -v -e '^- ' -e '^poppy: ' $(2)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)/$$name.log; then \
	    echo "PASS $$run ($$seconds s)"; else echo "FAIL $$run ($$seconds s, $(2)/$$name.log)"; failed=1; fi; \
	done < $(2)/runs.txt; exit $$failed

# Poppy runs in four states, with every register unknown until its reset has
# acted, so these runs are also the four-state runs of the bench.
sim sim-four-state: sim-poppy

sim-poppy:
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" || { echo "$(DESIGN_JSON) names no bench"; exit 1; }
	mkdir -p $(SIM_DIR)/poppy
	@$(bench_runs) > $(SIM_DIR)/poppy/runs.txt
	@$(call check_runs,poppy sim --cache $(SIM_DIR)/poppy/cache --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) --seed 1 $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES),$(SIM_DIR)/poppy)

# Verilator build, as the sign-off command runs the bench
.PHONY: sim-verilator
SIM_VERILATOR = $(SIM_DIR)/verilator/V$(BENCH_TOP)
SIM_BUILD_JOBS ?= 4

sim-verilator: $(SIM_VERILATOR)
	@$(bench_runs) > $(SIM_DIR)/verilator/runs.txt
	@$(call check_runs,$(SIM_VERILATOR),$(SIM_DIR)/verilator)

$(SIM_VERILATOR): $(DESIGN_JSON) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" || { echo "$(DESIGN_JSON) names no bench"; exit 1; }
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --build-jobs $(SIM_BUILD_JOBS) --timescale $(BENCH_TIMESCALE) --top-module $(BENCH_TOP) -Mdir $(@D) \
	  $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }
