# Release 3.1: the 1 GHz speed grade (release 3.0, a new implementation of
# release 2.1's function on the compact outline) with the mends of
# speed/mend_rtl.patch, from synthesis to GDS

FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
# Release 2.1's patched sources, with the speed grade's own RTL changes, if
# any, in speed/ on top; releases 1.0 to 2.1 never read speed/
FAST_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard speed/*.patch))
# Release 3.1's patches add rtl/reset_mark.v to the files of release 1.0
FAST_NEW_RTL := rtl/reset_mark.v
FAST_RTL = $(addprefix $(FAST_SRC)/,$(sort $(RTL) $(FAST_NEW_RTL)))
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_SYN_DIR := $(FAST_DIR)/syn
FAST_SYNTH := $(FAST_SYN_DIR)/ioc.synth.v
FAST_SYNTH_SDC := constraints/fast/ioc_full.sdc
FAST_SDC := constraints/fast/ioc_full.sdc constraints/fast/ioc_half.sdc constraints/fast/ioc_shift.sdc
FAST_SDC_ALL := $(sort $(wildcard constraints/fast/*.sdc)) constraints/ports.sdc constraints/crossings.sdc
FAST_SETTINGS := flow/settings_compact.tcl flow/settings_compact_route.tcl flow/settings_fast.tcl \
    flow/settings_fast_route.tcl flow/spares.tcl $(FAST_SDC_ALL)

.PHONY: fast-src fast-bench fast-place fast-cts fast-layout fast-handoff fast-pictures

$(FAST_DIR)/src.sha256: eco-inputs
	@mkdir -p $(@D)
	@next=$@.$$$$; sha256sum $(FAST_PATCHES) $(ECO_BASE) eco/eco.mk eco/eco2.mk flow/fast.mk scripts/fast_design.py > $$next; \
	if cmp -s $$next $@ && [ -e $(FAST_DESIGN) ]; then rm $$next; else mv $$next $@; echo "fast: inputs of the patched copy changed"; fi

# The copy is made as release 2.1's, and a file of it is replaced only when its content changes
$(FAST_DESIGN): $(FAST_DIR)/src.sha256
	@rm -rf $(FAST_SRC).next && mkdir -p $(FAST_SRC).next
	@tar cf - $(ECO_BASE) | tar xf - -C $(FAST_SRC).next
	@for patch in $(FAST_PATCHES); do \
	    patch -p1 -s -d $(FAST_SRC).next < $$patch || { echo "fast: $$patch does not apply"; exit 1; }; \
	    echo "fast: applied $$patch"; \
	done
	@find $(FAST_SRC).next -name '*.orig' -delete
	@cd $(FAST_SRC).next && find . -type f | while read -r file; do \
	    mkdir -p $(abspath $(FAST_SRC))/$$(dirname $$file); \
	    cmp -s $$file $(abspath $(FAST_SRC))/$$file || cp $$file $(abspath $(FAST_SRC))/$$file; \
	done
	@rm -rf $(FAST_SRC).next
	@python3 scripts/eco_design.py $(FAST_SRC)/design.json $(FAST_SRC) $@.copy
	@python3 scripts/fast_design.py $@.copy $@.next && rm $@.copy
	@if cmp -s $@.next $@; then rm $@.next; touch $@; else mv $@.next $@; fi
	@echo "fast: patched copy in $(FAST_SRC), design at the 1.0 ns period in $@"

fast-src: $(FAST_DESIGN)

# Testbench runs of release 3.1's design at the 1.0 ns fabric period
FAST_BENCH_DIR := $(FAST_DIR)/tb/bench

fast-bench: $(FAST_DESIGN)
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(FAST_BENCH_DIR) BENCH_PERIOD=1.0 \
	    BENCH_FILES="$$(python3 scripts/eco_design.py --bench $(FAST_DESIGN))" \
	    BENCH_DUT="$$(python3 scripts/eco_design.py --dut $(FAST_DESIGN)) $(MACRO_MODELS) tb/kit_cells.v" \
	    BENCH_RUNS="$$(python3 scripts/eco_design.py --runs $(FAST_DESIGN))"

# Every layout target of release 1.0, run in a make that points the layout at
# the speed grade's folders, settings, constraints and netlist
FAST_VARS = LAYOUT_VARIANT=fast PNR_NETLIST=$(FAST_SYNTH) VARIANT_INPUTS="$(FAST_SETTINGS)" \
    PNR_DIR=$(FAST_DIR)/pnr ROUTE_DIR=$(FAST_DIR)/route HANDOFF_DIR=$(FAST_DIR)/handoff \
    ROUTE_SDC="$(FAST_SDC_ALL)" SDC_FULL=constraints/fast/ioc_full.sdc SDC_HALF=constraints/fast/ioc_half.sdc \
    SDC_SHIFT=constraints/fast/ioc_shift.sdc
FAST_FINAL := $(FAST_DIR)/route/7_eco

fast-place: $(FAST_SYNTH)
	@$(MAKE) --no-print-directory place $(FAST_VARS)

fast-cts: $(FAST_SYNTH)
	@$(MAKE) --no-print-directory cts $(FAST_VARS)

fast-layout: $(FAST_SYNTH)
	@$(MAKE) --no-print-directory eco $(FAST_VARS)

fast-handoff: fast-layout
	@$(MAKE) --no-print-directory handoff $(FAST_VARS)

# The budgets, insertion delays and abstract of the integration notes
.PHONY: fast-handoff-tables
fast-handoff-tables: fast-handoff
	@$(MAKE) --no-print-directory handoff-sdc handoff-insertion handoff-abstract $(FAST_VARS)

fast-pictures: fast-layout
	@$(MAKE) --no-print-directory picture routed-picture $(FAST_VARS)
	convert $(FAST_DIR)/pnr/layout.png -resize 640x -colors 64 PNG8:runs/fast-placed.png
	convert $(FAST_DIR)/route/routed.png -resize 640x -colors 64 PNG8:runs/fast-routed.png

# The constraints and taps of the placed layout, against the speed grade's limits
.PHONY: fast-early fast-equiv fast-place-checks fast-checks
fast-early: fast-place
	signoff run signoff/ioc_fast.toml -j $(THREADS) --early $(FAST_DIR)/pnr/3_place.def

# The placed netlist, scan stitched, against release 3.1's RTL
fast-equiv: $(FAST_DESIGN)
	@$(MAKE) --no-print-directory equiv $(FAST_VARS) EQ_NETLIST=$(FAST_DIR)/pnr/3_place.v EQ_SCAN=1 \
	    EQ_SYN_DIR=$(FAST_SYN_DIR) SYNTH_RTL="$(FAST_RTL)"

# Floorplan, spare, scan and their faults on the placed layout
fast-place-checks: fast-place
	@status=0; for check in check-floorplan check-floorplan-fault check-floorplan-spare-fault scan-shift scan-shift-fault; do \
	    $(MAKE) --no-print-directory fast-placed-$$check || status=1; \
	done; \
	$(MAKE) --no-print-directory fast-scan-rule-fault || status=1; \
	exit $$status

# One check of the placed layout, with the speed grade's variables. Release
# 3.1's mends take the synthesized cells from 7,807 to 8,187 um2 on release
# 2.0's core, so its start utilization is 65%, not the 63% that the compact
# floorplan was sized for.
FAST_START_UTILIZATION := 0.65

fast-placed-%: fast-place
	@SCAN_FIRST_STAGES_OFF=1 START_UTILIZATION=$(FAST_START_UTILIZATION) \
	    $(MAKE) --no-print-directory $* $(FAST_VARS) SCAN_CASE=_fast_placed

# The scan rule must fail where the chain list holds a synchroniser first stage
.PHONY: fast-scan-rule-fault
fast-scan-rule-fault: fast-place
	@tests/cases/first_stage_on_chain.sh $(FAST_DIR)/pnr/scan_chains.txt $(FAST_DIR)/pnr/cases/first_stage_chains.txt
	@if RESULT_DIR=$(FAST_DIR)/pnr CHAIN_FILE=$(FAST_DIR)/pnr/cases/first_stage_chains.txt SCAN_FIRST_STAGES_OFF=1 \
	    LAYOUT_VARIANT=fast $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(FAST_DIR)/pnr/cases/scan_rule_check.log 2>&1; then \
	    cat $(FAST_DIR)/pnr/cases/scan_rule_check.log; echo "fast-scan-rule-fault: the check passed a first stage on a chain"; exit 1; \
	elif grep -q "^FAIL synchroniser first stages off the chains: 1 on a chain" $(FAST_DIR)/pnr/cases/scan_rule_check.log; then \
	    grep -E "^FAIL" $(FAST_DIR)/pnr/cases/scan_rule_check.log; echo "fast-scan-rule-fault: the check failed as it must"; \
	else \
	    cat $(FAST_DIR)/pnr/cases/scan_rule_check.log; echo "fast-scan-rule-fault: the check failed, but not on the scan rule"; exit 1; \
	fi

# The project's own checks on the routed netlist and layout; every one runs.
# The switching simulation runs at the speed grade's periods, with the mesh
# switch's pulse limit taken from the run's period (speed/switch_tb.patch).
FAST_CHECK_VARS = $(FAST_VARS) SCAN_NETLIST=$(FAST_FINAL).v SCAN_CHAINS=$(FAST_DIR)/route/scan_chains.txt \
    SWITCH_NETLIST=$(FAST_FINAL).v SCAN_CASE=_fast SWITCH_CASE=_fast \
    SWITCH_TB="tb/tb_clocks.sv $(FAST_SRC)/tb/switch_tb.sv" SWITCH_OPTIONS=+period_ns=1.0
FAST_CHECK_ENV = PLACED_DEF=$(FAST_FINAL).def CHAIN_FILE=$(FAST_DIR)/route/scan_chains.txt SCAN_FIRST_STAGES_OFF=1 \
    START_UTILIZATION=$(FAST_START_UTILIZATION)

fast-checks: fast-handoff
	@status=0; for check in $(filter-out xcheck,$(SIGNOFF_SCRIPTS)) fast-xcheck fast-xcheck-netlist; do \
	    $(FAST_CHECK_ENV) $(MAKE) --no-print-directory $$check $(FAST_CHECK_VARS) || status=1; \
	done; \
	exit $$status

# Copies with the mended testbench and without some of the RTL mends, so
# that every new test can be seen to fail on the faults that it was written
# for: release 3.0's RTL (no mend), and release 3.1's RTL before the mend of
# a snoop that meets a merge waiting for the write register
FAST_UNMENDED_DIR := build/fast-unmended
FAST_UNMENDED_PATCHES := $(filter-out speed/mend_rtl.patch speed/snoop_merge_rtl.patch,$(FAST_PATCHES))
FAST_UNMENDED_DESIGN := $(FAST_UNMENDED_DIR)/design.json
FAST_PREMERGE_DIR := build/fast-premerge
FAST_PREMERGE_PATCHES := $(filter-out speed/snoop_merge_rtl.patch,$(FAST_PATCHES))
FAST_PREMERGE_DESIGN := $(FAST_PREMERGE_DIR)/design.json

# $(call fast_partial_copy,DIR,PATCHES,WHAT)
define fast_partial_copy
	@rm -rf $(1)/src && mkdir -p $(1)/src
	@tar cf - $(ECO_BASE) | tar xf - -C $(1)/src
	@for patch in $(2); do \
	    patch -p1 -s -d $(1)/src < $$patch || { echo "fast: $$patch does not apply to $(1)"; exit 1; }; \
	done
	@find $(1)/src -name '*.orig' -delete
	@python3 scripts/eco_design.py $(1)/src/design.json $(1)/src $@.copy
	@python3 scripts/fast_design.py $@.copy $@ && rm $@.copy
	@echo "fast: $(3) in $(1)/src"
endef

$(FAST_UNMENDED_DESIGN): $(FAST_DIR)/src.sha256
	$(call fast_partial_copy,$(FAST_UNMENDED_DIR),$(FAST_UNMENDED_PATCHES),release 3.0's RTL with the mended testbench)

$(FAST_PREMERGE_DESIGN): $(FAST_DIR)/src.sha256
	$(call fast_partial_copy,$(FAST_PREMERGE_DIR),$(FAST_PREMERGE_PATCHES),release 3.1's RTL without speed/snoop_merge_rtl.patch)
