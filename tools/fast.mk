# Release 3.1 tool steps: synthesis of release 2.1's patched RTL (with the
# speed grade's own changes) against the 1.0 ns constraints

.PHONY: fast-synth fast-survey

$(FAST_SYN_DIR)/synth.sha256: tools-inputs $(FAST_DESIGN)
	@mkdir -p $(@D)
	@next=$@.$$$$; \
	{ $(GATESYN) --version; echo $(FAST_RTL) $(FAST_SYNTH_SDC); sha256sum tools/synth.tcl $(FAST_SDC_ALL) $(FAST_RTL); } > $$next \
	    || { rm -f $$next; exit 1; }; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "fast: synthesis inputs changed"; fi

$(FAST_SYNTH): $(FAST_SYN_DIR)/synth.sha256
	@echo "fast: synthesis of $(words $(FAST_RTL)) RTL files against $(FAST_SYNTH_SDC)"
	@rm -rf $(FAST_SYN_DIR)/stages
	@$(GATESYN) tools/synth.tcl $(FAST_SYN_DIR) $(FAST_SYNTH_SDC) $(FAST_RTL) > $(FAST_SYN_DIR)/synth.log 2>&1 \
	    || { rm -f $@; tail -20 $(FAST_SYN_DIR)/synth.log; echo "fast: synthesis failed, see $(FAST_SYN_DIR)/synth.log"; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(FAST_SYN_DIR)/synth.log
	@cat $(FAST_SYN_DIR)/ioc.synth.summary.txt

fast-synth: $(FAST_SYNTH)

# Setup survey of a layout against the speed grade's constraints (the plan's
# numbers): SURVEY_DB, SURVEY_SPEF, SURVEY_CLOCKS and SURVEY_OUT as in the script
SURVEY_VARIANT ?= fast
fast-survey:
	@mkdir -p $(dir $(SURVEY_OUT))
	@LAYOUT_VARIANT=$(SURVEY_VARIANT) SURVEY_DB=$(SURVEY_DB) SURVEY_SPEF=$(SURVEY_SPEF) SURVEY_CLOCKS=$(SURVEY_CLOCKS) \
	    SURVEY_OUT=$(SURVEY_OUT) SDC_FULL=constraints/fast/ioc_full.sdc SDC_HALF=constraints/fast/ioc_half.sdc \
	    SDC_SHIFT=constraints/fast/ioc_shift.sdc $(LAYPNR) -threads 4 -no_splash -exit scripts/speed_survey.tcl \
	    > $(SURVEY_OUT).log 2>&1 || { tail -20 $(SURVEY_OUT).log; exit 1; }
	@grep -E "^survey: " $(SURVEY_OUT).log

# No control output unknown after reset, in four states, with release 2.1's
# reset bench: on release 3.1's RTL and on its routed netlist
FAST_XCHECK_TB := $(FAST_SRC)/tb/xcheck_tb.sv
.PHONY: fast-xcheck fast-xcheck-netlist

fast-xcheck: $(FAST_DESIGN)
	$(call poppy_check,xcheck,$(SIM_DIR)/xcheck_fast,xcheck_tb,\
	    $(FAST_RTL) $(MACRO_MODELS) tb/kit_cells.v tb/tb_clocks.sv $(FAST_XCHECK_TB),,XCHECK)

fast-xcheck-netlist: $(FAST_FINAL).v $(CELL_MODELS) $(FAST_DESIGN)
	$(call poppy_check,xcheck,$(SIM_DIR)/xcheck_fast_netlist,xcheck_tb,\
	    $(CELL_MODELS) $(MACRO_MODELS) $(FAST_FINAL).v tb/tb_clocks.sv $(FAST_XCHECK_TB),,XCHECK)

# The mended testbench on release 3.0's unmended RTL, in Poppy: every line of
# tests/cases/unmended_faults.txt must appear as an error of its run, and each
# of those runs must fail. fast-bench-premerge-faults does the same with
# tests/cases/premerge_faults.txt on release 3.1's RTL without the mend of a
# snoop that meets a waiting merge.
.PHONY: fast-bench-faults fast-bench-premerge-faults
FAULTS_DESIGN ?= $(FAST_UNMENDED_DESIGN)
FAULTS_DIR ?= $(FAST_UNMENDED_DIR)/bench
FAULTS_LIST ?= tests/cases/unmended_faults.txt

fast-bench-premerge-faults: $(FAST_PREMERGE_DESIGN)
	@$(MAKE) --no-print-directory fast-bench-faults FAULTS_DESIGN=$(FAST_PREMERGE_DESIGN) \
	    FAULTS_DIR=$(FAST_PREMERGE_DIR)/bench FAULTS_LIST=tests/cases/premerge_faults.txt

fast-bench-faults: $(FAULTS_DESIGN)
	@mkdir -p $(FAULTS_DIR)
	@printf '%s\n' $$(python3 scripts/eco_design.py --bench $(FAULTS_DESIGN)) \
	    $$(python3 scripts/eco_design.py --dut $(FAULTS_DESIGN)) $(MACRO_MODELS) tb/kit_cells.v > $(FAULTS_DIR)/files.f
	@status=0; \
	for run in $$(grep -v '^#' $(FAULTS_LIST) | awk '{print $$1}' | sort -u); do \
	    log=$(FAULTS_DIR)/$$run.log; \
	    $(POPPY) sim --threads 2 --build-threads 2 -f $(FAULTS_DIR)/files.f --top ioc_tb --cache $(FAULTS_DIR)/cache \
	        +test=$$run +period_ns=1.0 > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "FAIL $$run passed on the unmended RTL"; status=1; \
	    fi; \
	    grep -v '^#' $(FAULTS_LIST) | awk -v run=$$run '$$1 == run { $$1 = ""; sub(/^ +/, ""); print }' > $$log.expected; \
	    while IFS= read -r fragment; do \
	        if grep '^ERROR' $$log | grep -qF -- "$$fragment"; then \
	            echo "PASS $$run fails on the unmended RTL: $$fragment"; \
	        else \
	            echo "FAIL $$run printed no error '$$fragment' on the unmended RTL"; status=1; \
	        fi; \
	    done < $$log.expected; \
	done; \
	exit $$status

# The same check must fail on the mended RTL, where the tests pass
.PHONY: fast-bench-faults-fault
fast-bench-faults-fault: $(FAST_DESIGN)
	$(call poppy_fault,fast-bench-faults,FAULTS_DESIGN=$(FAST_DESIGN) FAULTS_DIR=$(FAST_DIR)/bench-faults)

# Every run of the design's testbench on the mended RTL, in Poppy
.PHONY: fast-bench-poppy
fast-bench-poppy: $(FAST_DESIGN)
	@$(MAKE) --no-print-directory bench-fourstate BENCH_POPPY_DIR=$(FAST_DIR)/tb/poppy BENCH_PERIOD=1.0 \
	    BENCH_FILES="$$(python3 scripts/eco_design.py --bench $(FAST_DESIGN))" \
	    BENCH_DUT="$$(python3 scripts/eco_design.py --dut $(FAST_DESIGN)) $(MACRO_MODELS) tb/kit_cells.v" \
	    BENCH_RUNS="$$(python3 scripts/eco_design.py --runs $(FAST_DESIGN))"
