# Place and route runs
# laypnr takes OpenROAD's Tcl. The thread count is pinned so that a rerun
# gives the same placement.
PNR_THREADS := 4
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit -log $(PNR_DIR)/logs/$(basename $(@F)).log
PNR_CHECK = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null | head -n 1)

# Detailed routing and the ECO route run on 8 threads.
ROUTE_THREADS := 8
PNR_ROUTE = $(PNR_TOOL) -threads $(ROUTE_THREADS) -no_splash -exit -log $(PNR_DIR)/logs/$(basename $(@F)).log

