# ECO 1 tool steps: synthesis of the patched copy, the layout ECO on release
# 1.0's routed database, and equivalence of the ECO's netlists

ECO_SYN_DIR := $(ECO_DIR)/syn
# Release 1.0's routed layout, named here in full because the hand-off and
# the checks of the ECO run in a make that points ROUTE_DIR and FINAL at the ECO
ECO_START_ROUTE := build/route
ECO_START := $(ECO_START_ROUTE)/7_eco
ECO_SYNTH := $(ECO_SYN_DIR)/ioc.synth.v

.PHONY: eco1-synth eco1-layout eco1-xcheck eco1-xcheck-netlist

# Resynthesize the patched RTL with the frozen script and constraints
$(ECO_SYN_DIR)/synth.sha256: $(ECO_DESIGN)
	@mkdir -p $(@D)
	@next=$@.$$$$; \
	{ $(GATESYN) --version; echo $(ECO_RTL) $(SYNTH_SDC); sha256sum tools/synth.tcl constraints/*.sdc $(ECO_RTL); } > $$next \
	    || { rm -f $$next; exit 1; }; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "eco: synthesis inputs changed"; fi

$(ECO_SYNTH): $(ECO_SYN_DIR)/synth.sha256
	@echo "eco: synthesis of $(words $(ECO_RTL)) patched RTL files"
	@rm -rf $(ECO_SYN_DIR)/stages
	@$(GATESYN) tools/synth.tcl $(ECO_SYN_DIR) $(SYNTH_SDC) $(ECO_RTL) > $(ECO_SYN_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_SYN_DIR)/synth.log; echo "eco: synthesis failed, see $(ECO_SYN_DIR)/synth.log"; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(ECO_SYN_DIR)/synth.log
	@cat $(ECO_SYN_DIR)/ioc.synth.summary.txt

eco1-synth: $(ECO_SYNTH)

# The patch: the cells of the new netlist that the routed layout lacks
ECO_PATCH := $(ECO_DIR)/patch/patch.tcl
ECO_LIBS := $(filter-out %.lib,$(ASAP7_SS_LIBS)) $(filter %.lib,$(ASAP7_SS_LIBS))

$(ECO_PATCH): $(ECO_SYNTH) $(ECO_START).def scripts/eco_patch.py eco/$(ECO_NAME)/siblings.txt
	@mkdir -p $(@D)
	@python3 scripts/eco_patch.py $(ECO_START).def $(ECO_SYNTH) eco/$(ECO_NAME)/siblings.txt $@.next $(@D)/report.txt \
	    BUFx2_ASAP7_75t_R $(ECO_LIBS) | grep -v " takes "
	@mv $@.next $@

# The layout ECO on release 1.0's routed database
ECO_ROUTE := $(ECO_DIR)/route
ECO_FINAL := $(ECO_ROUTE)/8_eco1
ECO1_INPUTS := $(ECO_PATCH) $(ECO_START).odb flow/settings.tcl flow/settings_route.tcl flow/settings_eco.tcl \
    flow/settings_eco1.tcl flow/timing.tcl flow/scan.tcl flow/clock_nets.tcl flow/eco1.tcl flow/merge_gds.py $(ROUTE_SDC)
ECO_RUN = ECO_START_DIR=$(ECO_START_ROUTE) ECO_ROUTE_DIR=$(ECO_ROUTE) ECO_PATCH=$(ECO_PATCH) ROUTE_DIR=$(ECO_START_ROUTE) \
    LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit

$(ECO_ROUTE)/eco1.sha256: route-inputs $(ECO_PATCH) $(ECO_START).def
	$(call route_stamp,$(ECO1_INPUTS))

$(ECO_FINAL).def: $(ECO_ROUTE)/eco1.sha256
	@echo "eco: new logic added to the routed layout of release 1.0"
	@$(ECO_RUN) flow/eco1.tcl > $(ECO_ROUTE)/8_eco1.log 2>&1 || { tail -20 $(ECO_ROUTE)/8_eco1.log; exit 1; }
	@grep -E "^eco1: " $(ECO_ROUTE)/8_eco1.log

$(ECO_FINAL).gds: $(ECO_FINAL).def
	@echo "eco: merging the cell layouts into $@"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/merge_gds.py -rd inputs=$(ECO_FINAL).gds.json \
	    > $(ECO_ROUTE)/8_eco1_gds.log 2>&1 || { tail -20 $(ECO_ROUTE)/8_eco1_gds.log; exit 1; }
	@grep -E "^gds: " $(ECO_ROUTE)/8_eco1_gds.log

eco1-layout: $(ECO_FINAL).gds

# No control output unknown after reset, in four states, with the patched
# reset bench: on the patched RTL and on the ECO's routed netlist
ECO_XCHECK_TB := $(ECO_SRC)/tb/xcheck_tb.sv

eco1-xcheck: $(ECO_DESIGN)
	$(call poppy_check,xcheck,$(SIM_DIR)/xcheck_eco1,xcheck_tb,\
	    $(ECO_RTL) $(MACRO_MODELS) tb/kit_cells.v tb/tb_clocks.sv $(ECO_XCHECK_TB),,XCHECK)

eco1-xcheck-netlist: $(ECO_FINAL).v $(CELL_MODELS) $(ECO_DESIGN)
	$(call poppy_check,xcheck,$(SIM_DIR)/xcheck_eco1_netlist$(XCHECK_NETLIST_CASE),xcheck_tb,\
	    $(CELL_MODELS) $(MACRO_MODELS) $(ECO_FINAL).v tb/tb_clocks.sv $(ECO_XCHECK_TB),,XCHECK)
