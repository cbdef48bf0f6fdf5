# The project's own checks: four-state reset, scan shift, utilization and Vt share

CHECKS_DIR ?= $(BUILD)/checks
CHECK_OPENROAD := openroad -threads 4 -no_splash -exit
CHECK_TIMEOUT ?= 900
SRAM_MODEL := sim/fakeregfile_128x64.sv

.PHONY: check-four-state check-four-state-rtl check-four-state-netlist check-scan check-util check-vt \
  check-bad-inputs

# Cell models
# The kit ships Verilog for RVT only. The LVT and SLVT cells are the same
# logic under other names, so the models are copied and renamed. Their UDPs
# are renamed by family as well, because every file defines its own, and are
# moved ahead of the modules, because the simulator resolves a UDP only after
# it has been declared.
CHECK_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v

$(CHECK_CELLS):
	mkdir -p $(@D)
	for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do \
	  family=$$(basename $$model | cut -d_ -f2); \
	  for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/\baltos_/altos_$${family}_$${vt}_/g" $$model; \
	  done; \
	done > $@.all
	awk '/^primitive/ {udp = 1} udp {print} /^endprimitive/ {udp = 0}' $@.all > $@.new
	awk '/^primitive/ {udp = 1} !udp {print} /^endprimitive/ {udp = 0}' $@.all >> $@.new
	test $$(grep -c '^primitive' $@.new) -gt 0
	mv $@.new $@
	rm $@.all

# Four-state reset
# Registers start unknown, both resets are held for their minimum length,
# and every control output must be known from the first edge after the
# reset has acted. Modules that design.json does not list are taken from
# the RTL folder.
FOUR_STATE_DIR ?= $(CHECKS_DIR)/four_state
FOUR_STATE_RTL ?= rtl
FOUR_STATE_NETLIST ?= $(BUILD)/synth/ksb.v
FOUR_STATE_SEED ?= 1
ICG_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

define four_state_run
	timeout $(CHECK_TIMEOUT) poppy sim -f $(1)/files.f --top four_state_tb --seed $(FOUR_STATE_SEED) $(2) \
	  > $(1)/sim.log 2>&1; status=$$?; \
	grep -E '^(X |quad_ready|register |samples|unknown|FOUR-STATE)|FOUR-STATE FAIL|: error:' $(1)/sim.log | head -30; \
	if [ $$status -eq 0 ] && grep -q '^FOUR-STATE PASS' $(1)/sim.log; then \
	  echo "PASS four-state $(3)"; else echo "FAIL four-state $(3) (exit $$status, $(1)/sim.log)"; exit 1; fi
endef

check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	@test -n "$(RTL_FILES)" || { echo "FAIL four-state: design.json lists no RTL"; exit 1; }
	mkdir -p $(FOUR_STATE_DIR)/rtl
	printf '%s\n' $(patsubst rtl/%,$(FOUR_STATE_RTL)/%,$(RTL_FILES)) '-y $(FOUR_STATE_RTL)' '+libext+.sv' \
	  $(SRAM_MODEL) '-v $(ICG_MODEL)' checks/four_state_tb.sv > $(FOUR_STATE_DIR)/rtl/files.f
	@$(call four_state_run,$(FOUR_STATE_DIR)/rtl,,RTL in $(FOUR_STATE_RTL))

# The netlist runs without its specify blocks, which only carry timing checks.
check-four-state-netlist: $(FOUR_STATE_NETLIST) $(CHECK_CELLS)
	mkdir -p $(FOUR_STATE_DIR)/netlist
	printf '%s\n' $(FOUR_STATE_NETLIST) $(SRAM_MODEL) '-v $(CHECK_CELLS)' checks/four_state_tb.sv \
	  > $(FOUR_STATE_DIR)/netlist/files.f
	@$(call four_state_run,$(FOUR_STATE_DIR)/netlist,-nospecify,netlist $(FOUR_STATE_NETLIST))

# Scan shift
# The final DEF is written out as Verilog, every chain is traced from its
# scan input, and a generated testbench shifts each domain on its own clock.
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_DEF ?= $(BUILD)/pnr/final.def
SCAN_ORDER ?= $(BUILD)/pnr/scan_chains.txt
SCAN_CHAINS ?= 9
SCAN_DOMAINS ?= 0-7=clk 8=reg_clk

define scan_run
	mkdir -p $(1)
	rm -f $(1)/scan_tb.sv $(1)/chains.json $(1)/sim.log
	$(PYTHON) checks/scan_shift.py trace $(2) --out $(1) --chains $(3) $(addprefix --domain ,$(4)) $(5) \
	  > $(1)/trace.log 2>&1; traced=$$?; cat $(1)/trace.log; \
	test -f $(1)/scan_tb.sv || exit 1; \
	timeout $(CHECK_TIMEOUT) poppy sim $(2) $(SRAM_MODEL) -v $(CHECK_CELLS) $(1)/scan_tb.sv --top scan_tb \
	  --seed 1 -nospecify > $(1)/sim.log 2>&1; \
	$(PYTHON) checks/scan_shift.py result $(1)/sim.log --out $(1); judged=$$?; \
	exit $$((traced | judged))
endef

check-scan: $(CHECK_CELLS)
	@test -f $(SCAN_DEF) || { echo "FAIL scan: no $(SCAN_DEF)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$(SCAN_DIR)/ksb_scan.v $(CHECK_OPENROAD) checks/scan_shift.tcl \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	@$(call scan_run,$(SCAN_DIR),$(SCAN_DIR)/ksb_scan.v,$(SCAN_CHAINS),$(SCAN_DOMAINS),--order $(SCAN_ORDER))

# Density and Vt share
# The 53% holds at RTL freeze, where it set the outline, and the floorplan
# check holds it there. The placed design is held to the density ceiling
# of the specification's section Layout, on the placement that global route
# judged.
CHECK_DEF ?= $(BUILD)/pnr/final.def
DENSITY_DEF ?= $(BUILD)/pnr/6_1_global_route.def
DENSITY_CEILING ?= 0.95
DENSITY_BIN ?= 10.8
VT_SLVT_MAX ?= 0.35

check-util:
	CHECK_DEF=$(DENSITY_DEF) DENSITY_CEILING=$(DENSITY_CEILING) DENSITY_BIN=$(DENSITY_BIN) \
	  $(CHECK_OPENROAD) checks/utilization.tcl 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# Hold cells
# The cells that hold repair put into the final layout, classed by the pins
# their chains end on, against the release's limits.
HOLD_CELLS_DIR ?= $(CHECKS_DIR)/hold_cells
HOLD_LIMITS ?= HOLD_CELLS_MAX=3000 HOLD_SCAN_MAX=1000 HOLD_SRAM_MAX=100

.PHONY: check-hold-cells
check-hold-cells:
	mkdir -p $(HOLD_CELLS_DIR)
	HOLD_CELLS_DEF=$(CHECK_DEF) HOLD_CELLS_TABLE=$(HOLD_CELLS_DIR)/table.txt $(HOLD_LIMITS) \
	  $(CHECK_OPENROAD) checks/hold_cells.tcl 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# Clock power by part
# The sign-off run's layout, typical parasitics, port loads and activity,
# with its clock power figure as the sum that the parts must meet.
CLOCK_POWER_DIR ?= $(CHECKS_DIR)/clock_power
CLOCK_POWER_DB ?= $(SIGNOFF_RUN)/layout/final.odb
CLOCK_POWER_DEF ?=
CLOCK_POWER_SPEF ?= $(SIGNOFF_RUN)/parasitics/TT.spef
CLOCK_POWER_PORTS ?= $(SIGNOFF_RUN)/power/ports.sdc
CLOCK_POWER_ACTIVITY ?= $(SIGNOFF_RUN)/activity/activity.tcl
CLOCK_POWER_REPORT ?= $(SIGNOFF_RUN)/report.json

.PHONY: clock-power
clock-power:
	mkdir -p $(CLOCK_POWER_DIR)
	CLOCK_POWER_DB=$(CLOCK_POWER_DB) CLOCK_POWER_DEF=$(CLOCK_POWER_DEF) CLOCK_POWER_SPEF=$(CLOCK_POWER_SPEF) \
	  CLOCK_POWER_PORTS=$(CLOCK_POWER_PORTS) CLOCK_POWER_ACTIVITY=$(CLOCK_POWER_ACTIVITY) \
	  CLOCK_POWER_REPORT=$(CLOCK_POWER_REPORT) CLOCK_POWER_TABLE=$(CLOCK_POWER_DIR)/table.txt \
	  timeout 1800 $(CHECK_OPENROAD) checks/clock_power.tcl 2>&1 | grep -v -e '^\[INFO' -e 'STA-1212'; \
	  exit $${PIPESTATUS[0]}

check-vt:
	CHECK_DEF=$(CHECK_DEF) VT_SLVT_MAX=$(VT_SLVT_MAX) \
	  $(CHECK_OPENROAD) checks/vt_share.tcl 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# Bad inputs
# Each check must fail on its own bad input, with the failure it was built
# to find. A check that fails for another reason, such as a missing tool,
# does not count.
BAD_DIR := $(CHECKS_DIR)/bad

define expect_failure
	@echo "== $(1)"
	@$(2) > $(BAD_DIR)/$(1).log 2>&1; status=$$?; cat $(BAD_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && grep -qE '$(3)' $(BAD_DIR)/$(1).log; then \
	  echo "FAILED AS EXPECTED: $(1)"; else echo "NOT CAUGHT: $(1)"; exit 1; fi
endef

check-bad-inputs: $(CHECK_CELLS)
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)
	cp -r rtl $(BAD_DIR)/rtl
	patch -p1 -d $(BAD_DIR) < tests/cases/four_state_link_fill_no_reset.patch
	$(call expect_failure,four_state,$(MAKE) --no-print-directory check-four-state-rtl FOUR_STATE_RTL=$(BAD_DIR)/rtl FOUR_STATE_DIR=$(BAD_DIR)/four_state,^X CONTROL (kill|cmpl)_ready = x)
	$(call expect_failure,scan,$(MAKE) --no-print-directory -s scan-bad-input,broken after stage 1 \(a_1\))
	$(call expect_failure,scan_inverted,$(MAKE) --no-print-directory -s scan-bad-input,chain 1 .*bit inverted after stage 2)
	$(call expect_failure,utilization,$(MAKE) --no-print-directory check-util DENSITY_DEF=tests/cases/dense_bin.def,^FAIL utilization densest 10.8 um bin 1.000)
	$(call expect_failure,vt_share,$(MAKE) --no-print-directory check-vt CHECK_DEF=tests/cases/dense_slvt.def,^FAIL SLVT share 80.0%)
	$(call expect_failure,squash_skewed,$(MAKE) --no-print-directory check-squash-skewed SQUASH_SKEWED_LOG=tests/cases/squash_skewed_no_figure.log,not one FIGURE squash_per_kcycle_paired_events line)
	$(call expect_failure,release_from_completion,$(MAKE) --no-print-directory check-release-from-completion RELEASE_FROM_COMPLETION_LOG=tests/cases/release_from_completion_no_line.log,not one .release from completion at head. line)
	$(PYTHON) tests/cases/damage_pins.py signoff/release13_pins.def $(BAD_DIR)/moved_pins.def
	$(call expect_failure,frozen_pins,$(MAKE) --no-print-directory check-frozen-pins FROZEN_DEF=$(BAD_DIR)/moved_pins.def,^FAIL pin order south)
	$(call expect_failure,hold_cells,$(MAKE) --no-print-directory check-hold-cells CHECK_DEF=tests/cases/hold_cells_bad.def HOLD_CELLS_DIR=$(BAD_DIR)/hold_cells HOLD_LIMITS=HOLD_SCAN_MAX=2,^FAIL hold_cells: 3 over HOLD_SCAN_MAX 2)
	$(call expect_failure,clock_power,$(MAKE) --no-print-directory clock-power CLOCK_POWER_DB= CLOCK_POWER_DEF=tests/cases/clock_power_bad.def CLOCK_POWER_SPEF=tests/cases/clock_power_bad.spef CLOCK_POWER_PORTS=tests/cases/clock_power_bad.sdc CLOCK_POWER_ACTIVITY=tests/cases/clock_power_bad.tcl CLOCK_POWER_REPORT=tests/cases/clock_power_bad.json CLOCK_POWER_DIR=$(BAD_DIR)/clock_power,^FAIL clock_power: parts less port nets differ from sign-off by -0.97)
	printf 'end\n' > $(BAD_DIR)/hold_correlation_empty.tsv
	$(call expect_failure,hold_correlation,$(PYTHON) checks/hold_correlation.py --flow $(BAD_DIR)/hold_correlation_empty.tsv --signoff FF=$(BAD_DIR)/hold_correlation_empty.tsv --out $(BAD_DIR)/hold_correlation.txt,no hold endpoint of FF on both sides)
	@echo "PASS every check failed on its bad input"

.PHONY: scan-bad-input
scan-bad-input: $(CHECK_CELLS)
	@$(call scan_run,$(BAD_DIR)/scan,tests/cases/scan_broken_si.v,2,0=clk 1=reg_clk,)

# Wake burst
# Eight quads woken in one cycle at two words, seven of them silent, in the
# bench run +test=wake_burst. It fails while the release bound is missed
# there, and its figure is the worst latency of the eight variants.
WAKE_BURST_DIR ?= $(CHECKS_DIR)/wake_burst

.PHONY: check-wake-burst
check-wake-burst:
	mkdir -p $(WAKE_BURST_DIR)
	@timeout $(CHECK_TIMEOUT) poppy sim --threads 4 --cache $(WAKE_BURST_DIR)/cache --timescale $(BENCH_TIMESCALE) \
	  --top $(BENCH_TOP) --seed 1 $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) +test=wake_burst \
	  +period_ns=$(CLOCK_PERIOD_NS) > $(WAKE_BURST_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^wake burst|^FIGURE wake_burst|^BENCH' $(WAKE_BURST_DIR)/sim.log; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(WAKE_BURST_DIR)/sim.log; then echo "PASS wake burst"; \
	else echo "FAIL wake burst (exit $$status, $(WAKE_BURST_DIR)/sim.log)"; exit 1; fi

# Random seeds
# The bench's random run over more seeds than sign-off reads. Every seed
# must pass. Each seed compiles into a cache of its own, about 125 MB, which
# is removed once the seed has run. The figure is the number of failing seeds and the longest
# release latency that a failing seed reported first.
RANDOM_SEEDS ?= $(shell seq 3 202)
RANDOM_DIR ?= $(CHECKS_DIR)/random_seeds
RANDOM_JOBS ?= 8

.PHONY: check-random-seeds
check-random-seeds:
	rm -rf $(RANDOM_DIR)
	mkdir -p $(RANDOM_DIR)
	@printf '%s\n' $(RANDOM_SEEDS) | xargs -P $(RANDOM_JOBS) -I{} sh -c \
	  'timeout $(CHECK_TIMEOUT) poppy sim --threads 1 --cache $(RANDOM_DIR)/cache{} --timescale $(BENCH_TIMESCALE) \
	  --top $(BENCH_TOP) --seed 1 $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) +test=random +seed={} \
	  +period_ns=$(CLOCK_PERIOD_NS) > $(RANDOM_DIR)/seed{}.log 2>&1; echo $$? > $(RANDOM_DIR)/seed{}.status; \
	  rm -rf $(RANDOM_DIR)/cache{}'
	@failed=0; worst=0; total=0; \
	for seed in $(RANDOM_SEEDS); do \
	  total=$$((total + 1)); log=$(RANDOM_DIR)/seed$$seed.log; \
	  status=$$(cat $(RANDOM_DIR)/seed$$seed.status 2>/dev/null || echo missing); \
	  last=$$(grep '^BENCH' $$log 2>/dev/null | tail -1); \
	  if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ]; then continue; fi; \
	  failed=$$((failed + 1)); \
	  first=$$(grep -m1 '^ERROR' $$log 2>/dev/null); \
	  echo "seed $$seed: exit $$status, $${first:-no error line}"; \
	  took=$$(echo "$$first" | sed -n 's/.* took \([0-9]*\) cycles .*/\1/p'); \
	  if [ -n "$$took" ] && [ "$$took" -gt "$$worst" ]; then worst=$$took; fi; \
	done; \
	echo "FIGURE random_seeds_failed $$failed of $$total"; \
	echo "FIGURE random_seeds_worst_latency $$worst"; \
	if [ $$failed -eq 0 ]; then echo "PASS random seeds"; else echo "FAIL random seeds ($(RANDOM_DIR))"; exit 1; fi

# Conflict cases
# Bench runs built from the design review of the key table: woken bursts in
# one half or one slot-table SRAM, silent chains, a long rel_ready stall and
# a core reset in mid-cascade, and squash tests at a bank that event ops
# keep busy in every cycle. Every run must pass; the figures are the
# number that fail and the longest release latency any of them reported.
CONFLICT_CASES ?= wake_one_group silent_chains silent_stall wake_sixteen one_group_events bank0_squash reset_chains group_fallback squash_dense_bank
CONFLICT_DIR ?= $(CHECKS_DIR)/conflict_cases

.PHONY: check-conflict-cases
check-conflict-cases:
	rm -rf $(CONFLICT_DIR)
	mkdir -p $(CONFLICT_DIR)
	@printf '%s\n' $(CONFLICT_CASES) | xargs -P $(RANDOM_JOBS) -I{} sh -c \
	  'timeout $(CHECK_TIMEOUT) poppy sim --threads 1 --cache $(CONFLICT_DIR)/cache{} --timescale $(BENCH_TIMESCALE) \
	  --top $(BENCH_TOP) --seed 1 $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) +test={} \
	  +period_ns=$(CLOCK_PERIOD_NS) > $(CONFLICT_DIR)/{}.log 2>&1; echo $$? > $(CONFLICT_DIR)/{}.status; \
	  rm -rf $(CONFLICT_DIR)/cache{}'
	@failed=0; worst=0; total=0; \
	for case in $(CONFLICT_CASES); do \
	  total=$$((total + 1)); log=$(CONFLICT_DIR)/$$case.log; \
	  status=$$(cat $(CONFLICT_DIR)/$$case.status 2>/dev/null || echo missing); \
	  last=$$(grep '^BENCH' $$log 2>/dev/null | tail -1); \
	  took=$$(sed -n 's/.* took \([0-9]*\) cycles .*/\1/p' $$log 2>/dev/null | sort -n | tail -1); \
	  if [ -n "$$took" ] && [ "$$took" -gt "$$worst" ]; then worst=$$took; fi; \
	  if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $$case"; continue; fi; \
	  failed=$$((failed + 1)); \
	  echo "FAIL $$case: exit $$status, $${last:-no BENCH line}, worst $${took:-none}"; \
	done; \
	echo "FIGURE conflict_cases_failed $$failed of $$total"; \
	echo "FIGURE conflict_cases_worst_latency $$worst"; \
	if [ $$failed -eq 0 ]; then echo "PASS conflict cases"; else echo "FAIL conflict cases ($(CONFLICT_DIR))"; exit 1; fi

# Skewed squash queries
# Squash queries over warps with two slots in each of two slot-table SRAMs,
# with both event links at full rate (+test=squash_rate +paired=1 +events=1).
# Event reads go first at an SRAM's one read port, so this check fails while
# the rate stays below one query every two cycles. SQUASH_SKEWED_LOG judges a
# finished log instead of running the bench.
SQUASH_SKEWED_DIR ?= $(CHECKS_DIR)/squash_skewed
SQUASH_SKEWED_LOG ?=
SQUASH_SKEWED_MIN ?= 500

.PHONY: check-squash-skewed
check-squash-skewed:
	@log=$(SQUASH_SKEWED_LOG); status=0; start=$$SECONDS; \
	if [ -z "$$log" ]; then \
	  mkdir -p $(SQUASH_SKEWED_DIR); log=$(SQUASH_SKEWED_DIR)/sim.log; \
	  timeout $(CHECK_TIMEOUT) poppy sim --threads 4 --cache $(SQUASH_SKEWED_DIR)/cache --timescale $(BENCH_TIMESCALE) \
	    --top $(BENCH_TOP) --seed 1 $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) +test=squash_rate +paired=1 +events=1 \
	    +period_ns=$(CLOCK_PERIOD_NS) > $$log 2>&1; status=$$?; \
	fi; \
	test -f $$log || { echo "FAIL squash skewed: no log $$log"; exit 1; }; \
	grep -E '^squash rate|^FIGURE [a-z]+_per_kcycle|^INFO slot_fallback|^BENCH' $$log; \
	figure=$$(sed -n 's/^FIGURE squash_per_kcycle_paired_events \([0-9][0-9]*\)$$/\1/p' $$log); \
	last=$$(grep -v -e '^- ' -e '^poppy: ' $$log | tail -1); \
	seconds=$$((SECONDS - start)); \
	if [ $$(printf '%s' "$$figure" | grep -c .) -ne 1 ]; then \
	  echo "FAIL squash skewed: not one FIGURE squash_per_kcycle_paired_events line ($$log)"; exit 1; fi; \
	echo "FIGURE squash_skewed_per_kcycle $$figure"; \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	  echo "FAIL squash skewed: bench did not pass (exit $$status, $$seconds s, $$log)"; exit 1; fi; \
	if [ $$figure -lt $(SQUASH_SKEWED_MIN) ]; then \
	  echo "FAIL squash skewed: $$figure queries per 1000 cycles, below $(SQUASH_SKEWED_MIN) ($$seconds s, $$log)"; exit 1; fi; \
	echo "PASS squash skewed ($$seconds s)"

# Release bound from the completion
# The bench's peak workload (+test=peak_workload), judged in the requirements'
# own measure: from the acceptance of the completion, for every quad whose
# late-z result came first and which was at head when the completion was
# accepted, with no conflict rule and no wait for the release ahead. It
# fails while any such release takes more than 8 cycles. RELEASE_FROM_COMPLETION_LOG
# judges a finished log instead of running the bench.
RELEASE_FROM_COMPLETION_DIR ?= $(CHECKS_DIR)/release_from_completion
RELEASE_FROM_COMPLETION_LOG ?=

.PHONY: check-release-from-completion
check-release-from-completion:
	@log=$(RELEASE_FROM_COMPLETION_LOG); status=0; \
	if [ -z "$$log" ]; then \
	  mkdir -p $(RELEASE_FROM_COMPLETION_DIR); log=$(RELEASE_FROM_COMPLETION_DIR)/sim.log; \
	  timeout $(CHECK_TIMEOUT) poppy sim --threads 4 --cache $(RELEASE_FROM_COMPLETION_DIR)/cache --timescale $(BENCH_TIMESCALE) \
	    --top $(BENCH_TOP) --seed 1 $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) +test=peak_workload \
	    +period_ns=$(CLOCK_PERIOD_NS) > $$log 2>&1; status=$$?; \
	fi; \
	test -f $$log || { echo "FAIL release from completion: no log $$log"; exit 1; }; \
	grep -E '^INFO release of|^release from completion|^BENCH' $$log; \
	line=$$(grep -E '^release from completion at head: [0-9]+ of [0-9]+ over 8 cycles, worst [0-9]+$$' $$log); \
	if [ $$(printf '%s' "$$line" | grep -c .) -ne 1 ]; then \
	  echo "FAIL release from completion: not one 'release from completion at head' line ($$log)"; exit 1; fi; \
	over=$$(echo "$$line" | sed 's/.*: \([0-9]*\) of .*/\1/'); \
	total=$$(echo "$$line" | sed 's/.* of \([0-9]*\) over .*/\1/'); \
	worst=$$(echo "$$line" | sed 's/.*worst \([0-9]*\)$$/\1/'); \
	echo "FIGURE release_from_completion_over $$over of $$total"; \
	echo "FIGURE release_from_completion_worst $$worst"; \
	last=$$(grep -v -e '^- ' -e '^poppy: ' $$log | tail -1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	  echo "FAIL release from completion: bench did not pass (exit $$status, $$log)"; exit 1; fi; \
	if [ $$total -eq 0 ]; then echo "FAIL release from completion: no release measured ($$log)"; exit 1; fi; \
	if [ $$over -ne 0 ]; then \
	  echo "FAIL release from completion: $$over of $$total releases over 8 cycles, worst $$worst ($$log)"; exit 1; fi; \
	echo "PASS release from completion"

# Hold correlation
# The flow's final hold and setup slack against sign-off's, endpoint by
# endpoint at FF and SS, from sign-off's own timing report of the same
# database. The flow side also times the registers that sign-off took as
# the ports' reference, so that the two choices can be compared in one
# timer.
CORR_DIR ?= $(CHECKS_DIR)/hold_correlation
CORR_DB ?= $(PNR_DIR)/8_final.odb
CORR_SIGNOFF ?= $(BUILD)/signoff/ksb
CORR_TIMING = $(CORR_SIGNOFF)/timing/func
CORR_CORNERS := FF SS
CORR_MARGIN_NOW := $(shell sed -n 's/^set hold_margin //p' flow/corners.tcl)
CORR_OFFSET_NOW := $(shell sed -n 's/^set port_hold_margin //p' flow/corners.tcl)

.PHONY: check-hold-correlation
check-hold-correlation:
	mkdir -p $(CORR_DIR)
	awk -F'\t' '$$1 == "nearest" && $$2 ~ /^clk,/ {print substr($$2, 5)}' \
	  $(foreach corner,$(CORR_CORNERS),$(CORR_TIMING)/$(corner)/sta.tsv) | sort -u > $(CORR_DIR)/signoff_pins.txt
	test -s $(CORR_DIR)/signoff_pins.txt
	RESULTS_DIR=$(CORR_DIR) CORR_SIDE=flow CORR_DB=$(CORR_DB) CORR_OUT=$(CORR_DIR)/flow.tsv \
	  CORR_PIN_FILE=$(CORR_DIR)/signoff_pins.txt \
	  $(PNR_CHECK) checks/hold_correlation.tcl > $(CORR_DIR)/flow.log 2>&1 || { tail -20 $(CORR_DIR)/flow.log; exit 1; }
	$(PYTHON) checks/hold_correlation.py --flow $(CORR_DIR)/flow.tsv \
	  $(foreach corner,$(CORR_CORNERS),--signoff $(corner)=$(CORR_TIMING)/$(corner)/sta.tsv) \
	  --margin-now $(CORR_MARGIN_NOW) --offset-now $(CORR_OFFSET_NOW) --run "$(CORR_DB)" \
	  --out $(CORR_DIR)/table.txt --csv $(CORR_DIR)/endpoints.csv
