# Lough-KSB build
SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
PNR_DIR := $(BUILD)/pnr

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR := $(PNR_DIR)
export NETLIST ?= $(BUILD)/synth/ksb.v
export MACRO_LIB ?= $(BUILD)/views/fakeregfile_128x64.lib
export SDC_FILE ?= constraints/ksb_func.sdc

VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
GDS_MERGE := $(KLAYOUT_PYTHON)

include tools/*.mk

.PHONY: all floorplan pdn ir_grid place detail_place picture ci-place check-floorplan FORCE \
  cts route eco final gds views route_picture flow check-clock-tree check-clock-tree-bad \
  check-floorplan-bad

all: detail_place ir_grid picture

# Stage inputs
# A stage reruns when the content of its inputs changes. Each one has a hash
# file that is rewritten only when the hash differs, so dates alone never
# start a stage.
define content_hash
	@mkdir -p $(@D) $(PNR_DIR)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR_VERSION) $(PNR_THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

SETTINGS := flow/settings.tcl
CONSTRAINTS := $(sort $(SDC_FILE) $(wildcard constraints/*.sdc))

$(PNR_DIR)/floorplan.hash: $(SETTINGS) flow/floorplan.tcl $(NETLIST) $(MACRO_LIB) FORCE
	$(content_hash)

$(PNR_DIR)/pdn.hash: $(SETTINGS) flow/pdn.tcl $(PNR_DIR)/1_floorplan.odb FORCE
	$(content_hash)

$(PNR_DIR)/ir_grid.hash: $(SETTINGS) flow/ir_grid.tcl $(PNR_DIR)/2_pdn.odb FORCE
	$(content_hash)

$(PNR_DIR)/place.hash: $(SETTINGS) flow/global_place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl \
  $(CONSTRAINTS) $(PNR_DIR)/2_pdn.odb FORCE
	$(content_hash)

$(PNR_DIR)/detail_place.hash: $(SETTINGS) flow/detail_place.tcl $(CONSTRAINTS) $(PNR_DIR)/3_place.odb FORCE
	$(content_hash)

$(PNR_DIR)/picture.hash: flow/picture.tcl $(PNR_DIR)/4_detail_place.def FORCE
	$(content_hash)

# Clock tree to hand-off
LATE_SETTINGS := $(SETTINGS) flow/corners.tcl $(MACRO_LIB)

$(PNR_DIR)/cts.hash: $(LATE_SETTINGS) flow/cts.tcl $(CONSTRAINTS) $(PNR_DIR)/4_detail_place.odb FORCE
	$(content_hash)

$(PNR_DIR)/repair.hash: $(LATE_SETTINGS) flow/repair_timing.tcl $(CONSTRAINTS) $(PNR_DIR)/5_1_cts.odb FORCE
	$(content_hash)

$(PNR_DIR)/global_route.hash: $(LATE_SETTINGS) flow/global_route.tcl $(CONSTRAINTS) $(PNR_DIR)/5_2_repair.odb FORCE
	$(content_hash)

$(PNR_DIR)/detail_route.hash: $(LATE_SETTINGS) flow/detail_route.tcl $(PNR_DIR)/6_1_global_route.odb FORCE
	$(content_hash)

$(PNR_DIR)/fill.hash: $(LATE_SETTINGS) flow/fill.tcl $(PNR_DIR)/6_2_detail_route.odb FORCE
	$(content_hash)

$(PNR_DIR)/eco.hash: $(LATE_SETTINGS) flow/eco.tcl $(CONSTRAINTS) $(PNR_DIR)/6_3_fill.odb FORCE
	$(content_hash)

$(PNR_DIR)/final.hash: $(LATE_SETTINGS) flow/final.tcl $(CONSTRAINTS) $(PNR_DIR)/7_eco.odb FORCE
	$(content_hash)

$(PNR_DIR)/gds.hash: flow/gds.py $(PNR_DIR)/final.def FORCE
	$(content_hash)

$(PNR_DIR)/views.hash: $(LATE_SETTINGS) flow/views.tcl $(CONSTRAINTS) $(PNR_DIR)/8_final.odb FORCE
	$(content_hash)

$(PNR_DIR)/route_picture.hash: flow/route_picture.tcl $(PNR_DIR)/final.def FORCE
	$(content_hash)

# Stages
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.hash
	$(PNR) flow/floorplan.tcl

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/pdn.hash
	$(PNR) flow/pdn.tcl

$(PNR_DIR)/reports/ir_grid.txt: $(PNR_DIR)/ir_grid.hash
	$(PNR) flow/ir_grid.tcl

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/place.hash
	$(PNR) flow/global_place.tcl

$(PNR_DIR)/4_detail_place.odb: $(PNR_DIR)/detail_place.hash
	$(PNR) flow/detail_place.tcl

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb
$(PNR_DIR)/4_detail_place.def: $(PNR_DIR)/4_detail_place.odb

$(PNR_DIR)/ksb_placed.png: $(PNR_DIR)/picture.hash
	$(VIEWER) flow/picture.tcl

$(PNR_DIR)/5_1_cts.odb: $(PNR_DIR)/cts.hash
	$(PNR) flow/cts.tcl

$(PNR_DIR)/5_2_repair.odb: $(PNR_DIR)/repair.hash
	$(PNR) flow/repair_timing.tcl

$(PNR_DIR)/6_1_global_route.odb: $(PNR_DIR)/global_route.hash
	$(PNR) flow/global_route.tcl

$(PNR_DIR)/6_2_detail_route.odb: $(PNR_DIR)/detail_route.hash
	$(PNR_ROUTE) flow/detail_route.tcl

$(PNR_DIR)/6_3_fill.odb: $(PNR_DIR)/fill.hash
	$(PNR) flow/fill.tcl

$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/eco.hash
	$(PNR_ROUTE) flow/eco.tcl

$(PNR_DIR)/8_final.odb: $(PNR_DIR)/final.hash
	$(PNR) flow/final.tcl

FINAL_VIEWS := $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_fast.spef
$(FINAL_VIEWS): $(PNR_DIR)/8_final.odb

$(PNR_DIR)/final.gds: $(PNR_DIR)/gds.hash
	$(GDS_MERGE) flow/gds.py

# Each corner's timing view is written in a session of its own, because a
# session with both corners loaded mixes their clock-to-output delays.
$(PNR_DIR)/views/ksb_slow.lib: $(PNR_DIR)/views.hash
	VIEW_CORNER=slow $(PNR) flow/views.tcl

$(PNR_DIR)/views/ksb_fast.lib: $(PNR_DIR)/views.hash $(PNR_DIR)/views/ksb_slow.lib
	VIEW_CORNER=fast $(PNR) flow/views.tcl

$(PNR_DIR)/views/ksb.lef: $(PNR_DIR)/views/ksb_slow.lib

$(PNR_DIR)/ksb_routed.png: $(PNR_DIR)/route_picture.hash
	$(VIEWER) flow/route_picture.tcl

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
ir_grid: $(PNR_DIR)/reports/ir_grid.txt
place: $(PNR_DIR)/3_place.odb
detail_place: $(PNR_DIR)/4_detail_place.odb
picture: $(PNR_DIR)/ksb_placed.png
cts: $(PNR_DIR)/5_2_repair.odb
route: $(PNR_DIR)/6_3_fill.odb
eco: $(PNR_DIR)/7_eco.odb
final: $(PNR_DIR)/8_final.odb
gds: $(PNR_DIR)/final.gds
views: $(PNR_DIR)/views/ksb_slow.lib $(PNR_DIR)/views/ksb_fast.lib
route_picture: $(PNR_DIR)/ksb_routed.png
flow: detail_place cts route eco final gds views route_picture check-clock-tree

# Checks
# The flow through global placement, held to its constraints, the macros,
# the supplies and the floorplan targets.
ci-place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def
	$(PNR_CHECK) flow/check_place.tcl
	$(PNR_CHECK) checks/floorplan_check.tcl
	$(MAKE) --no-print-directory check-util DENSITY_DEF=$(PNR_DIR)/3_place.def

check-floorplan: $(PNR_DIR)/4_detail_place.odb
	CHECK_DB=$(PNR_DIR)/4_detail_place.odb $(PNR_CHECK) checks/floorplan_check.tcl

# The clock tree at both corners, on the final database
check-clock-tree: $(PNR_DIR)/8_final.odb $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_fast.spef
	CHECK_DB=$(PNR_DIR)/8_final.odb $(PNR_CHECK) checks/clock_tree.tcl

# The clock tree check must fail on a damaged tree
BAD_CLOCK_TREE := $(PNR_DIR)/bad/clock_tree_bad.odb

check-clock-tree-bad: $(PNR_DIR)/5_2_repair.odb
	@mkdir -p $(dir $(BAD_CLOCK_TREE))
	SOURCE_DB=$(PNR_DIR)/5_2_repair.odb BAD_DB=$(BAD_CLOCK_TREE) $(PNR_CHECK) tests/cases/damage_clock_tree.tcl
	@CHECK_DB=$(BAD_CLOCK_TREE) $(PNR_CHECK) checks/clock_tree.tcl > $(dir $(BAD_CLOCK_TREE))/clock_tree_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)|clock_tree' $(dir $(BAD_CLOCK_TREE))/clock_tree_check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL clk slow SRAMs' $(dir $(BAD_CLOCK_TREE))/clock_tree_check.log \
	  && grep -q '^FAIL clk slew' $(dir $(BAD_CLOCK_TREE))/clock_tree_check.log; then \
	  echo "FAILED AS EXPECTED: clock tree check"; else echo "NOT CAUGHT: clock tree check"; exit 1; fi

# The floorplan check must fail on a damaged placement
BAD_FLOORPLAN := $(PNR_DIR)/bad/floorplan_bad.odb

check-floorplan-bad: $(PNR_DIR)/4_detail_place.odb
	@mkdir -p $(dir $(BAD_FLOORPLAN))
	SOURCE_DB=$(PNR_DIR)/4_detail_place.odb BAD_DB=$(BAD_FLOORPLAN) $(PNR_CHECK) tests/cases/damage_floorplan.tcl
	@CHECK_DB=$(BAD_FLOORPLAN) $(PNR_CHECK) checks/floorplan_check.tcl > $(dir $(BAD_FLOORPLAN))/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)|floorplan_check' $(dir $(BAD_FLOORPLAN))/floorplan_check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL macro_orient' $(dir $(BAD_FLOORPLAN))/floorplan_check.log \
	  && grep -q '^FAIL chains' $(dir $(BAD_FLOORPLAN))/floorplan_check.log; then \
	  echo "FAILED AS EXPECTED: floorplan check"; else echo "NOT CAUGHT: floorplan check"; exit 1; fi


# Pins, pin order and outline of release 1.3
# The sign-off command's frozen check turns its start into a netlist and
# stops on a DEF that holds only the die, rows and pins ("holds no cell"),
# so this check compares them. FROZEN_DEF can name any stage's DEF.
FROZEN_START := signoff/release13_pins.def
FROZEN_DEF ?= $(PNR_DIR)/final.def

.PHONY: check-frozen-pins
check-frozen-pins:
	$(PYTHON) checks/frozen_pins.py $(FROZEN_START) $(FROZEN_DEF)

# Sign-off: the whole flow to GDS, the sign-off command and the own checks
# The command's run writes its figures to runs/signoff.csv. The own checks
# run even when sign-off fails, and each failure is printed.
OWN_CHECKS := check-four-state check-scan check-util check-vt check-clock-tree check-floorplan \
  check-frozen-pins check-hold-cells check-hold-correlation clock-power check-wake-burst check-random-seeds check-conflict-cases check-squash-skewed check-release-from-completion handoff
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-ksb
signoff: flow
	status=0; \
	$(MAKE) --no-print-directory signoff-ksb || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

signoff-ksb: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record

# Landing checks, as CI runs them
.PHONY: ci model model-seeded
ci:
	checks/ci.sh

# Protocol and bank models, outside CI
model:
	$(MAKE) -C model model

model-seeded:
	$(MAKE) -C model seeded

FORCE:

# Hand-off views
# make handoff copies or writes every view of the final database into one
# folder and reads each back once. The views are rebuilt only when the final
# database, its parasitics, the GDS, the constraints or the scripts change.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SOURCE := $(PNR_DIR)
SIGNOFF_RUN ?= $(BUILD)/signoff/ksb
HANDOFF_PNR = $(PNR_CHECK) -log $(HANDOFF_DIR)/logs/$(basename $(@F)).log
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,ksb.gds ksb.lef ksb_slow.lib ksb_fast.lib ksb.v ksb_physical.v \
  ksb_slow.spef ksb_fast.spef ksb_func.sdc ksb_shift.sdc)

$(HANDOFF_DIR)/views.hash: $(LATE_SETTINGS) flow/views.tcl flow/handoff_netlist.tcl $(CONSTRAINTS) \
  $(HANDOFF_SOURCE)/8_final.odb $(HANDOFF_SOURCE)/final_slow.spef $(HANDOFF_SOURCE)/final_fast.spef \
  $(HANDOFF_SOURCE)/final.gds FORCE
	$(content_hash)
	@mkdir -p $(@D)/logs

$(HANDOFF_DIR)/ksb_slow.lib: $(HANDOFF_DIR)/views.hash
	RESULTS_DIR=$(HANDOFF_SOURCE) VIEW_CORNER=slow VIEWS_DIR=$(HANDOFF_DIR) $(HANDOFF_PNR) flow/views.tcl

$(HANDOFF_DIR)/ksb_fast.lib: $(HANDOFF_DIR)/views.hash $(HANDOFF_DIR)/ksb_slow.lib
	RESULTS_DIR=$(HANDOFF_SOURCE) VIEW_CORNER=fast VIEWS_DIR=$(HANDOFF_DIR) $(HANDOFF_PNR) flow/views.tcl

$(HANDOFF_DIR)/ksb.lef: $(HANDOFF_DIR)/ksb_slow.lib

$(HANDOFF_DIR)/ksb.v: $(HANDOFF_DIR)/views.hash
	RESULTS_DIR=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_PNR) flow/handoff_netlist.tcl

$(HANDOFF_DIR)/ksb_physical.v: $(HANDOFF_DIR)/ksb.v

$(HANDOFF_DIR)/ksb.gds: $(HANDOFF_DIR)/views.hash
	cp $(HANDOFF_SOURCE)/final.gds $@

$(HANDOFF_DIR)/ksb_%.spef: $(HANDOFF_DIR)/views.hash
	cp $(HANDOFF_SOURCE)/final_$*.spef $@

$(HANDOFF_DIR)/ksb_%.sdc: constraints/ksb_%.sdc $(HANDOFF_DIR)/views.hash
	cp $< $@

doc/pin_order.rst: checks/pin_order.py $(HANDOFF_DIR)/ksb.lef
	$(PYTHON) checks/pin_order.py $(HANDOFF_DIR)/ksb.lef $@ --source 'the hand-off LEF (ksb.lef of make handoff)'

# Read-back of a folder of views ($(1)) into a folder of logs ($(2))
# The GDS in KLayout, the LEF and Liberty as a macro in a small top at SS and
# FF, and the netlists with SPEF and constraints at SS.
define handoff_readback
	@mkdir -p $(2)
	@status=0; \
	HANDOFF_DIR=$(1) $(KLAYOUT_PYTHON) checks/handoff_gds.py > $(2)/gds.log 2>&1 || status=1; \
	for corner in slow fast; do \
	  HANDOFF_DIR=$(1) CHECK_DIR=$(2) VIEW_CORNER=$$corner SIGNOFF_TIMING=$(SIGNOFF_RUN)/timing/func/SS \
	    $(PNR_CHECK) checks/handoff_macro.tcl > $(2)/macro_$$corner.log 2>&1 || status=1; \
	done; \
	for mode in func shift physical; do \
	  HANDOFF_DIR=$(1) HANDOFF_MODE=$$mode SIGNOFF_TIMING=$(SIGNOFF_RUN)/timing/$$mode/SS \
	    $(PNR_CHECK) checks/handoff_netlist.tcl > $(2)/netlist_$$mode.log 2>&1 || status=1; \
	done; \
	for log in gds macro_slow macro_fast netlist_func netlist_shift netlist_physical; do \
	  grep -E '^(PASS|FAIL|INFO) |rror' $(2)/$$log.log || echo "FAIL $$log: no result"; \
	done | tee $(2)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL hand-off read-back, logs in $(2)"; exit 1; fi
endef

.PHONY: handoff check-handoff-bad
handoff: $(HANDOFF_VIEWS) doc/pin_order.rst
	$(call handoff_readback,$(HANDOFF_DIR),$(HANDOFF_DIR)/readback)

# The read-back must fail on a LEF without a pin and on a port's late arcs
HANDOFF_BAD := $(HANDOFF_DIR)/bad

check-handoff-bad: $(HANDOFF_DIR)/ksb.v $(HANDOFF_DIR)/ksb.lef $(HANDOFF_DIR)/ksb_slow.lib
	$(PYTHON) tests/cases/damage_handoff_views.py $(HANDOFF_DIR) $(HANDOFF_BAD) $(SIGNOFF_RUN)/timing/func/SS/setup.rpt
	@caught=0; \
	for damage in lef lib; do \
	  HANDOFF_DIR=$(HANDOFF_BAD)/$$damage CHECK_DIR=$(HANDOFF_BAD)/$$damage VIEW_CORNER=slow \
	    SIGNOFF_TIMING=$(SIGNOFF_RUN)/timing/func/SS $(PNR_CHECK) checks/handoff_macro.tcl \
	    > $(HANDOFF_BAD)/$$damage/macro_slow.log 2>&1 && continue; \
	  grep -E '^(PASS|FAIL) ' $(HANDOFF_BAD)/$$damage/macro_slow.log; \
	  case $$damage in \
	    lef) grep -q '^FAIL LEF ports .*missing {rel_valid}' $(HANDOFF_BAD)/lef/macro_slow.log && caught=$$((caught + 1)) ;; \
	    lib) grep -q '^FAIL macro SS ' $(HANDOFF_BAD)/lib/macro_slow.log && caught=$$((caught + 1)) ;; \
	  esac; \
	done; \
	if [ $$caught -eq 2 ]; then echo "FAILED AS EXPECTED: hand-off read-back"; \
	else echo "NOT CAUGHT: hand-off read-back"; exit 1; fi
