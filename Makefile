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

include tools/*.mk

.PHONY: all floorplan pdn ir_grid place detail_place picture ci-place check-floorplan FORCE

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

$(PNR_DIR)/place.hash: $(SETTINGS) flow/global_place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
  $(CONSTRAINTS) $(PNR_DIR)/2_pdn.odb FORCE
	$(content_hash)

$(PNR_DIR)/detail_place.hash: $(SETTINGS) flow/detail_place.tcl $(CONSTRAINTS) $(PNR_DIR)/3_place.odb FORCE
	$(content_hash)

$(PNR_DIR)/picture.hash: flow/picture.tcl $(PNR_DIR)/4_detail_place.def FORCE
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

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
ir_grid: $(PNR_DIR)/reports/ir_grid.txt
place: $(PNR_DIR)/3_place.odb
detail_place: $(PNR_DIR)/4_detail_place.odb
picture: $(PNR_DIR)/ksb_placed.png

# Checks
# The flow through global placement, held to its constraints, the macros,
# the supplies and the floorplan targets.
ci-place: $(PNR_DIR)/3_place.odb
	$(PNR_CHECK) flow/check_place.tcl
	$(PNR_CHECK) checks/floorplan_check.tcl

check-floorplan: $(PNR_DIR)/4_detail_place.odb
	CHECK_DB=$(PNR_DIR)/4_detail_place.odb $(PNR_CHECK) checks/floorplan_check.tcl

FORCE:
