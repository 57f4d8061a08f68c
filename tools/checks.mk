CHECKS_DIR ?= $(BUILD_DIR)/checks

# simulator
SIMULATE = poppy sim --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --seed 1
SCAN_SIMULATOR = $(SIMULATE) --top scan_shift_tb -nospecify --cache $(CHECKS_DIR)/scan-shift/cache
RESET_SIMULATOR = $(SIMULATE) --top reset_tb -nospecify

# the clock report extracts as sign-off does, and the layout tool's extraction gives the trunk's
# wide wires less resistance. One thread for each of the three corners.
CLOCK_TOOL = openroad -threads 1 -no_splash -exit
WRITE_NETLIST = laypnr -threads $(THREADS) -no_splash -exit scripts/write_netlist.tcl

# netlist of a layout database
# $(1) database, $(2) netlist
define write_netlist
	mkdir -p $(dir $(2))
	NETLIST_LAYOUT=$(1) NETLIST_FILE=$(2) $(WRITE_NETLIST) > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
endef

include tools/equiv.mk
