# Release 2.0: release 1.1's netlist laid out again on the compact outline

COMPACT_DIR := build/compact
COMPACT_SETTINGS := flow/settings_compact.tcl flow/settings_compact_route.tcl flow/spares.tcl

# Every layout target of release 1.0, run in a make that points the layout at
# the variant's folders, settings and netlist
COMPACT_VARS = LAYOUT_VARIANT=compact PNR_NETLIST=$(ECO_SYNTH) VARIANT_INPUTS="$(COMPACT_SETTINGS)" \
    PNR_DIR=$(COMPACT_DIR)/pnr ROUTE_DIR=$(COMPACT_DIR)/route HANDOFF_DIR=$(COMPACT_DIR)/handoff
COMPACT_FINAL := $(COMPACT_DIR)/route/7_eco
COMPACT_CHECK_VARS = $(COMPACT_VARS) SCAN_NETLIST=$(COMPACT_FINAL).v SCAN_CHAINS=$(COMPACT_DIR)/route/scan_chains.txt \
    SWITCH_NETLIST=$(COMPACT_FINAL).v SCAN_CASE=_compact SWITCH_CASE=_compact
COMPACT_CHECK_ENV = PLACED_DEF=$(COMPACT_FINAL).def CHAIN_FILE=$(COMPACT_DIR)/route/scan_chains.txt

.PHONY: compact-place compact-layout compact-handoff compact-checks compact-early compact-equiv \
        compact-place-checks compact-pictures

compact-place: $(ECO_SYNTH)
	@$(MAKE) --no-print-directory place $(COMPACT_VARS)

compact-layout: $(ECO_SYNTH)
	@$(MAKE) --no-print-directory eco $(COMPACT_VARS)

compact-handoff: compact-layout
	@$(MAKE) --no-print-directory handoff $(COMPACT_VARS)

# The constraints and taps of the placed layout, against release 2.0's limits
compact-early: compact-place
	signoff run signoff/ioc_compact.toml -j $(THREADS) --early $(COMPACT_DIR)/pnr/3_place.def

# The placed netlist, scan stitched, against release 1.1's RTL
compact-equiv: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory equiv $(COMPACT_VARS) EQ_NETLIST=$(COMPACT_DIR)/pnr/3_place.v EQ_SCAN=1 \
	    EQ_SYN_DIR=$(ECO_SYN_DIR) SYNTH_RTL="$(ECO_RTL)"

# Floorplan, scan and their faults on the placed layout
compact-place-checks: compact-place
	@status=0; for check in check-floorplan check-floorplan-fault check-floorplan-spare-fault scan-shift scan-shift-fault; do \
	    $(MAKE) --no-print-directory $$check $(COMPACT_VARS) SCAN_CASE=_compact_placed || status=1; \
	done; \
	exit $$status

# The project's own checks on the routed netlist and layout; every one runs.
# The four-state check runs with release 1.1's reset bench, on its RTL and
# on the routed netlist.
compact-checks: compact-handoff
	@status=0; for check in $(filter-out xcheck,$(SIGNOFF_SCRIPTS)) eco1-xcheck; do \
	    $(COMPACT_CHECK_ENV) $(MAKE) --no-print-directory $$check $(COMPACT_CHECK_VARS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco1-xcheck-netlist ECO_FINAL=$(COMPACT_FINAL) XCHECK_NETLIST_CASE=_compact || status=1; \
	exit $$status

# The layout pictures committed in runs/
compact-pictures: compact-layout
	@$(MAKE) --no-print-directory picture routed-picture $(COMPACT_VARS)
	convert $(COMPACT_DIR)/pnr/layout.png -resize 640x -colors 64 PNG8:runs/compact-placed.png
	convert $(COMPACT_DIR)/route/routed.png -resize 640x -colors 64 PNG8:runs/compact-routed.png

# Every spare cluster with its place on the routed layout
.PHONY: spare-report
spare-report: compact-layout
	@LAYOUT_VARIANT=compact RESULT_DIR=$(COMPACT_DIR)/pnr SPARE_DEF=$(COMPACT_FINAL).def \
	    $(OPENROAD) -no_splash -exit scripts/spare_report.tcl | grep -E "^spares: "
