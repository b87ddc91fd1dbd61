# ECO 1, poisoned completion log: the patched copy of the design and its bench

ECO_NAME := poison_log
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_BASE := $(RTL) $(MACRO_MODELS) model/ioc_ref.sv $(sort $(wildcard tb/*.sv tb/*.v)) design.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_DESIGN := $(ECO_DIR)/design.json

.PHONY: eco1-src eco1-bench eco-inputs

# Apply the patches to a copy of the frozen sources. A file of the copy is
# replaced only when its content changes, so that a new copy of the same
# patch redoes no later stage.
$(ECO_DIR)/src.sha256: eco-inputs
	@mkdir -p $(@D)
	@next=$@.$$$$; sha256sum $(ECO_PATCHES) $(ECO_BASE) eco/eco.mk > $$next; \
	if cmp -s $$next $@ && [ -e $(ECO_DESIGN) ]; then rm $$next; else mv $$next $@; echo "eco: inputs of the patched copy changed"; fi

$(ECO_DESIGN): $(ECO_DIR)/src.sha256
	@rm -rf $(ECO_SRC).next && mkdir -p $(ECO_SRC).next
	@tar cf - $(ECO_BASE) | tar xf - -C $(ECO_SRC).next
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC).next < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	    echo "eco: applied $$patch"; \
	done
	@find $(ECO_SRC).next -name '*.orig' -delete
	@cd $(ECO_SRC).next && find . -type f | while read -r file; do \
	    mkdir -p $(abspath $(ECO_SRC))/$$(dirname $$file); \
	    cmp -s $$file $(abspath $(ECO_SRC))/$$file || cp $$file $(abspath $(ECO_SRC))/$$file; \
	done
	@rm -rf $(ECO_SRC).next
	@python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@.next
	@if cmp -s $@.next $@; then rm $@.next; touch $@; else mv $@.next $@; fi
	@echo "eco: patched copy in $(ECO_SRC), design in $@"

eco1-src: $(ECO_DESIGN)

# Testbench runs of the patched design, every run that its design lists
ECO_BENCH_DIR := $(ECO_DIR)/tb/bench

eco1-bench: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH_DIR) \
	    BENCH_FILES="$$(python3 scripts/eco_design.py --bench $(ECO_DESIGN))" \
	    BENCH_DUT="$$(python3 scripts/eco_design.py --dut $(ECO_DESIGN)) $(MACRO_MODELS) tb/kit_cells.v" \
	    BENCH_RUNS="$$(python3 scripts/eco_design.py --runs $(ECO_DESIGN))"

# Hand-off views and project checks of the ECO's layout. Each runs the target
# of release 1.0 in a make that points the layout variables at the ECO.
ECO_LAYOUT_VARS = ROUTE_DIR=$(ECO_DIR)/route FINAL=$(ECO_DIR)/route/8_eco1 HANDOFF_DIR=$(ECO_DIR)/handoff
ECO_CHECK_VARS = $(ECO_LAYOUT_VARS) SCAN_NETLIST=$(ECO_DIR)/route/8_eco1.v SCAN_CHAINS=$(ECO_DIR)/route/scan_chains.txt \
    SWITCH_NETLIST=$(ECO_DIR)/route/8_eco1.v SCAN_CASE=_eco1 SWITCH_CASE=_eco1
ECO_CHECK_ENV = PLACED_DEF=$(ECO_DIR)/route/8_eco1.def CHAIN_FILE=$(ECO_DIR)/route/scan_chains.txt

.PHONY: eco1-handoff eco1-checks

eco1-handoff: eco1-layout
	@$(MAKE) --no-print-directory handoff $(ECO_LAYOUT_VARS)

# The project's own checks on the ECO's netlist and layout; every one runs.
# The four-state check runs with the patched reset bench, on the patched RTL
# and on the routed netlist.
eco1-checks: eco1-handoff
	@status=0; for check in $(filter-out xcheck,$(SIGNOFF_SCRIPTS)) eco1-xcheck eco1-xcheck-netlist; do \
	    $(ECO_CHECK_ENV) $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || status=1; \
	done; \
	exit $$status

# Picture of the region that the ECO changed, with the patch's cells highlighted
.PHONY: eco1-pictures
$(ECO_DIR)/route/eco1_region.png: $(ECO_DIR)/route/8_eco1.def flow/eco1_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_DIR)/route/8_eco1.def IMAGE_FILE=$@ ECO_PATCH=$(ECO_DIR)/patch/patch.tcl \
	    $(OPENROAD) -no_splash -exit flow/eco1_image.tcl > $(ECO_DIR)/route/eco1_image.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/route/eco1_image.log; exit 1; }
	@grep -E "^eco1-image: " $(ECO_DIR)/route/eco1_image.log

eco1-pictures: $(ECO_DIR)/route/eco1_region.png
	convert $< -resize 640x -colors 64 PNG8:runs/eco1-region.png
