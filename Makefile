# Flugelhorn-IOC build

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 8

RTL := $(sort $(wildcard rtl/*.v))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))
SDC := constraints/ioc_full.sdc constraints/ioc_half.sdc constraints/ioc_shift.sdc

.PHONY: all test ci bench lint model synth floorplan place picture equiv macro-hold-cells hold-cells pictures \
        early check-floorplan check-floorplan-fault signoff signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 clean

all: handoff eco1-handoff compact-handoff eco2-handoff fast-handoff

# Tool steps (synthesis, layout, simulation runs, equivalence)
include tools/tools.mk
include tools/pnr.mk
include tb/bench.mk
include tools/fourstate.mk
include tools/route.mk
include model/murphi/model.mk
include eco/eco.mk
include eco/eco2.mk
include tools/eco.mk
include tools/eco2.mk
include flow/compact.mk
include flow/fast.mk
include tools/fast.mk

# Lint the RTL with an open simulator
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module ioc \
	  $(RTL) $(MACRO_MODELS) tb/kit_cells.v

# Hold the SDCs to the specification before routing
early: $(BUILD)/pnr/3_place.def
	signoff run signoff/ioc.toml -j $(THREADS) --early $(BUILD)/pnr/3_place.def

# Release 3.1: the 1 GHz speed grade, from synthesis to its hand-off views,
# then the whole sign-off of its configuration and the project's own checks
# on its netlist and layout; every one runs, and any failure fails the target
SIGNOFF_SCRIPTS := xcheck scan-shift switch-sim check-floorplan clock-report macro-hold-cells hold-cells \
    handoff-sdc-compare handoff-arcs
# SIGNOFF_FLAGS passes --record or --release to the sign-off
SIGNOFF_FLAGS ?=
signoff: fast-handoff
	@status=0; signoff run signoff/ioc_fast.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	exit $$status

# Release 2.1: ECO 2 on release 2.0's routed layout, its hand-off views, the
# whole sign-off of its configuration and the project's checks
signoff-2.1: eco2-handoff
	@status=0; signoff run signoff/ioc_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

# Release 2.0: release 1.1's netlist on the compact outline, its hand-off
# views, the whole sign-off of its configuration and the project's checks
signoff-2.0: compact-handoff
	@status=0; signoff run signoff/ioc_compact.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	exit $$status

# Release 1.1: release 1.0's layout with ECO 1, its hand-off views, the whole
# sign-off of the ECO's configuration and the project's checks on the ECO
signoff-1.1: eco1-handoff
	@status=0; signoff run signoff/ioc_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

# Release 1.0 as it was signed off: its hand-off views, its whole sign-off and
# the project's checks on its routed netlist
signoff-1.0: handoff
	@status=0; signoff run signoff/ioc.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL).v SCAN_CHAINS=$(ROUTE_DIR)/scan_chains.txt SWITCH_NETLIST=$(FINAL).v || status=1; \
	done; \
	exit $$status

# Count the hold cells ahead of the macros' inputs on the routed layout
macro-hold-cells: $(FINAL).def
	@ROUTE_DIR=$(ROUTE_DIR) ROUTED_DEF=$(FINAL).def $(OPENROAD) -no_splash -exit scripts/macro_hold_cells.tcl | grep -E "^macro hold cells:"

# Count the hold cells on the routed layout by what they protect
hold-cells: $(FINAL).def
	@ROUTE_DIR=$(ROUTE_DIR) ROUTED_DEF=$(FINAL).def $(OPENROAD) -no_splash -exit scripts/hold_cells.tcl | grep -E "^hold cells:"

# The small layout pictures committed in runs/, reduced from the layout images
pictures: $(PNR_DIR)/layout.png $(ROUTE_DIR)/routed.png
	convert $(PNR_DIR)/layout.png -resize 640x -colors 64 PNG8:runs/placed.png
	convert $(ROUTE_DIR)/routed.png -resize 640x -colors 64 PNG8:runs/routed.png

# Run what CI runs
ci:
	bash .ci/run

test: ci

clean:
	rm -rf $(BUILD)/*
