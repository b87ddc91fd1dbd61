# ECO 2, LINES_OUT kept across io and mesh resets: the patched copy of the
# design and its bench. ECO 2's patches apply on top of ECO 1's.

ECO2_NAME := lines_out_reset
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/$(ECO2_NAME)/*.patch))
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_DESIGN := $(ECO2_DIR)/design.json

.PHONY: eco2-src eco2-bench

# Apply the patches to a copy of the frozen sources, as for ECO 1. A file of
# the copy is replaced only when its content changes.
$(ECO2_DIR)/src.sha256: eco-inputs
	@mkdir -p $(@D)
	@next=$@.$$$$; sha256sum $(ECO2_PATCHES) $(ECO_BASE) eco/eco.mk eco/eco2.mk > $$next; \
	if cmp -s $$next $@ && [ -e $(ECO2_DESIGN) ]; then rm $$next; else mv $$next $@; echo "eco2: inputs of the patched copy changed"; fi

$(ECO2_DESIGN): $(ECO2_DIR)/src.sha256
	@rm -rf $(ECO2_SRC).next && mkdir -p $(ECO2_SRC).next
	@tar cf - $(ECO_BASE) | tar xf - -C $(ECO2_SRC).next
	@for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s -d $(ECO2_SRC).next < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	    echo "eco2: applied $$patch"; \
	done
	@find $(ECO2_SRC).next -name '*.orig' -delete
	@cd $(ECO2_SRC).next && find . -type f | while read -r file; do \
	    mkdir -p $(abspath $(ECO2_SRC))/$$(dirname $$file); \
	    cmp -s $$file $(abspath $(ECO2_SRC))/$$file || cp $$file $(abspath $(ECO2_SRC))/$$file; \
	done
	@rm -rf $(ECO2_SRC).next
	@python3 scripts/eco_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) $@.next
	@if cmp -s $@.next $@; then rm $@.next; touch $@; else mv $@.next $@; fi
	@echo "eco2: patched copy in $(ECO2_SRC), design in $@"

eco2-src: $(ECO2_DESIGN)

# Testbench runs of the patched design, every run that its design lists
ECO2_BENCH_DIR := $(ECO2_DIR)/tb/bench

eco2-bench: $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO2_BENCH_DIR) \
	    BENCH_FILES="$$(python3 scripts/eco_design.py --bench $(ECO2_DESIGN))" \
	    BENCH_DUT="$$(python3 scripts/eco_design.py --dut $(ECO2_DESIGN)) $(MACRO_MODELS) tb/kit_cells.v" \
	    BENCH_RUNS="$$(python3 scripts/eco_design.py --runs $(ECO2_DESIGN))"

# Hand-off views and project checks of the ECO's layout. Each runs the target
# of release 2.0 in a make that points the layout variables at the ECO.
ECO2_LAYOUT_VARS = $(COMPACT_VARS) ROUTE_DIR=$(ECO2_DIR)/route FINAL=$(ECO2_DIR)/route/8_eco2 HANDOFF_DIR=$(ECO2_DIR)/handoff
ECO2_CHECK_VARS = $(ECO2_LAYOUT_VARS) SCAN_NETLIST=$(ECO2_DIR)/route/8_eco2.v SCAN_CHAINS=$(ECO2_DIR)/route/scan_chains.txt \
    SWITCH_NETLIST=$(ECO2_DIR)/route/8_eco2.v SCAN_CASE=_eco2 SWITCH_CASE=_eco2
# The floorplan check holds release 2.1 to the scan rule for synchroniser first stages
ECO2_CHECK_ENV = PLACED_DEF=$(ECO2_DIR)/route/8_eco2.def CHAIN_FILE=$(ECO2_DIR)/route/scan_chains.txt SCAN_FIRST_STAGES_OFF=1

.PHONY: eco2-handoff eco2-checks eco2-scan-rule-fault

eco2-handoff: eco2-layout
	@$(MAKE) --no-print-directory handoff $(ECO2_LAYOUT_VARS)

# The project's own checks on the ECO's netlist and layout; every one runs.
# The four-state check runs with the patched reset bench, on the patched RTL
# and on the routed netlist.
eco2-checks: eco2-handoff
	@status=0; for check in $(filter-out xcheck,$(SIGNOFF_SCRIPTS)) eco2-xcheck eco2-xcheck-netlist eco2-scan-rule-fault; do \
	    $(ECO2_CHECK_ENV) $(MAKE) --no-print-directory $$check $(ECO2_CHECK_VARS) || status=1; \
	done; \
	exit $$status

# The scan rule must fail on release 2.0's layout, where two first stages
# stand on chain 2
eco2-scan-rule-fault: compact-layout
	@mkdir -p $(ECO2_DIR)/cases
	@if RESULT_DIR=build/compact/pnr PLACED_DEF=build/compact/route/7_eco.def CHAIN_FILE=build/compact/route/scan_chains.txt \
	    SCAN_FIRST_STAGES_OFF=1 LAYOUT_VARIANT=compact $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(ECO2_DIR)/cases/scan_rule_check.log 2>&1; then \
	    cat $(ECO2_DIR)/cases/scan_rule_check.log; echo "eco2-scan-rule-fault: the check passed release 2.0"; exit 1; \
	elif grep -q "^FAIL synchroniser first stages off the chains: 2 on a chain" $(ECO2_DIR)/cases/scan_rule_check.log; then \
	    grep -E "^FAIL" $(ECO2_DIR)/cases/scan_rule_check.log; echo "eco2-scan-rule-fault: the check failed as it must"; \
	else \
	    cat $(ECO2_DIR)/cases/scan_rule_check.log; echo "eco2-scan-rule-fault: the check failed, but not on the scan rule"; exit 1; \
	fi

# Picture of the wires that the ECO changed, with the cells on them
.PHONY: eco2-pictures
$(ECO2_DIR)/route/eco2_nets.png: $(ECO2_DIR)/route/8_eco2.def flow/eco2_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO2_DIR)/route/8_eco2.def IMAGE_FILE=$@ ECO2_NETS=$(ECO2_DIR)/route/8_eco2_nets.txt \
	    LAYOUT_VARIANT=compact $(OPENROAD) -no_splash -exit flow/eco2_image.tcl > $(ECO2_DIR)/route/eco2_image.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/route/eco2_image.log; exit 1; }
	@grep -E "^eco2-image: " $(ECO2_DIR)/route/eco2_image.log

eco2-pictures: $(ECO2_DIR)/route/eco2_nets.png
	convert $< -resize 640x -colors 64 PNG8:runs/eco2-nets.png
