# ECO 2 tool steps: synthesis of the patched copy, the metal-only layout ECO
# on release 2.0's routed database, and the four-state checks of the ECO

ECO2_SYN_DIR := $(ECO2_DIR)/syn
ECO2_SYNTH := $(ECO2_SYN_DIR)/ioc.synth.v

.PHONY: eco2-synth

# Resynthesize the patched RTL with the frozen script and constraints
$(ECO2_SYN_DIR)/synth.sha256: $(ECO2_DESIGN)
	@mkdir -p $(@D)
	@next=$@.$$$$; \
	{ $(GATESYN) --version; echo $(ECO2_RTL) $(SYNTH_SDC); sha256sum tools/synth.tcl constraints/*.sdc $(ECO2_RTL); } > $$next \
	    || { rm -f $$next; exit 1; }; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "eco2: synthesis inputs changed"; fi

$(ECO2_SYNTH): $(ECO2_SYN_DIR)/synth.sha256
	@echo "eco2: synthesis of $(words $(ECO2_RTL)) patched RTL files"
	@rm -rf $(ECO2_SYN_DIR)/stages
	@$(GATESYN) tools/synth.tcl $(ECO2_SYN_DIR) $(SYNTH_SDC) $(ECO2_RTL) > $(ECO2_SYN_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO2_SYN_DIR)/synth.log; echo "eco2: synthesis failed, see $(ECO2_SYN_DIR)/synth.log"; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(ECO2_SYN_DIR)/synth.log
	@cat $(ECO2_SYN_DIR)/ioc.synth.summary.txt

eco2-synth: $(ECO2_SYNTH)

# The rewiring: the logic difference between release 2.0's routed netlist and
# the new netlist, as pins moved onto nets of the layout
ECO2_START_ROUTE := build/compact/route
ECO2_START := $(ECO2_START_ROUTE)/7_eco
ECO2_PATCH := $(ECO2_DIR)/patch/patch.tcl

$(ECO2_PATCH): $(ECO2_SYNTH) $(ECO2_START).def $(ECO2_START_ROUTE)/scan_chains.txt scripts/eco_rewire.py scripts/eco_patch.py
	@mkdir -p $(@D)
	@python3 scripts/eco_rewire.py $(ECO2_START).def $(ECO2_SYNTH) $(ECO2_START_ROUTE)/scan_chains.txt $@.next \
	    $(@D)/report.txt $(ECO_LIBS)
	@if cmp -s $@.next $@; then rm $@.next; touch $@; else mv $@.next $@; fi

# The metal-only ECO on release 2.0's routed database
ECO2_ROUTE := $(ECO2_DIR)/route
ECO2_FINAL := $(ECO2_ROUTE)/8_eco2
ECO2_INPUTS := $(ECO2_PATCH) $(ECO2_START).odb $(ECO2_START).spef $(ECO2_START_ROUTE)/scan_chains.txt \
    flow/settings.tcl flow/settings_route.tcl flow/settings_eco.tcl flow/settings_eco2.tcl \
    flow/settings_compact.tcl flow/settings_compact_route.tcl flow/spares.tcl flow/timing.tcl flow/scan.tcl \
    flow/clock_nets.tcl flow/eco2.tcl flow/merge_gds.py $(ROUTE_SDC)
ECO2_RUN = LAYOUT_VARIANT=compact ECO2_START_DIR=$(ECO2_START_ROUTE) ECO2_ROUTE_DIR=$(ECO2_ROUTE) ECO2_PATCH=$(ECO2_PATCH) \
    ROUTE_DIR=$(ECO2_START_ROUTE) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit

$(ECO2_ROUTE)/eco2.sha256: route-inputs $(ECO2_PATCH) $(ECO2_START).def
	$(call route_stamp,$(ECO2_INPUTS))

$(ECO2_FINAL).def: $(ECO2_ROUTE)/eco2.sha256
	@echo "eco2: rewiring the routed layout of release 2.0"
	@$(ECO2_RUN) flow/eco2.tcl > $(ECO2_ROUTE)/8_eco2.log 2>&1 || { tail -20 $(ECO2_ROUTE)/8_eco2.log; exit 1; }
	@grep -E "^eco2: " $(ECO2_ROUTE)/8_eco2.log

$(ECO2_FINAL).gds: $(ECO2_FINAL).def
	@echo "eco2: merging the cell layouts into $@"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/merge_gds.py -rd inputs=$(ECO2_FINAL).gds.json \
	    > $(ECO2_ROUTE)/8_eco2_gds.log 2>&1 || { tail -20 $(ECO2_ROUTE)/8_eco2_gds.log; exit 1; }
	@grep -E "^gds: " $(ECO2_ROUTE)/8_eco2_gds.log

# Release 2.0's layout first, in its own make, then the ECO's files
.PHONY: eco2-patch eco2-layout
eco2-patch: compact-layout
	@$(MAKE) --no-print-directory $(ECO2_PATCH)

eco2-layout: compact-layout
	@$(MAKE) --no-print-directory $(ECO2_FINAL).gds

# No control output unknown after reset, in four states, with the patched
# reset bench: on the patched RTL and on the ECO's routed netlist
ECO2_XCHECK_TB := $(ECO2_SRC)/tb/xcheck_tb.sv
.PHONY: eco2-xcheck eco2-xcheck-netlist

eco2-xcheck: $(ECO2_DESIGN)
	$(call poppy_check,xcheck,$(SIM_DIR)/xcheck_eco2,xcheck_tb,\
	    $(ECO2_RTL) $(MACRO_MODELS) tb/kit_cells.v tb/tb_clocks.sv $(ECO2_XCHECK_TB),,XCHECK)

eco2-xcheck-netlist: $(ECO2_FINAL).v $(CELL_MODELS) $(ECO2_DESIGN)
	$(call poppy_check,xcheck,$(SIM_DIR)/xcheck_eco2_netlist,xcheck_tb,\
	    $(CELL_MODELS) $(MACRO_MODELS) $(ECO2_FINAL).v tb/tb_clocks.sv $(ECO2_XCHECK_TB),,XCHECK)
