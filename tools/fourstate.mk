# Testbench runs in Poppy, the four-state simulator

POPPY ?= poppy
BENCH_POPPY_DIR ?= build/tb/poppy

.PHONY: bench-fourstate

bench-fourstate:
	@mkdir -p $(BENCH_POPPY_DIR)
	@printf '%s\n' $(BENCH_FILES) $(BENCH_DUT) > $(BENCH_POPPY_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_POPPY_DIR)/$$run.log; \
	    args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	    start=$$(date +%s.%N); \
	    $(POPPY) sim -f $(BENCH_POPPY_DIR)/files.f --top $(BENCH_TOP) --cache $(BENCH_POPPY_DIR)/cache \
	        $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^ERROR|error:' $$log; then \
	        passed=$$((passed + 1)); \
	        echo "PASS $$run ($$seconds s)"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL $$run ($$seconds s): $$(grep -m 1 -E 'ERROR|BENCH FAIL|error:' $$log)"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Project checks in Poppy: reset, scan shift and mode switching

SIM_DIR := build/sims
CELL_MODELS := $(SIM_DIR)/cells/asap7_cells.v
POPPY_SIM := $(POPPY) sim --threads 2 --build-threads 2 --timescale 1ns/1ps --seed 1
SCAN_NETLIST ?= $(PNR_DIR)/3_place.v
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
SWITCH_NETLIST ?= $(SYNTH_NETLIST)
SWITCH_TB ?= tb/tb_clocks.sv tb/switch_tb.sv
SWITCH_OPTIONS ?=

.PHONY: xcheck xcheck-fault scan-shift scan-shift-fault switch-sim switch-sim-fault

# Run a bench: $(1) name, $(2) folder, $(3) top, $(4) files, $(5) options, $(6) closing word.
# The run shows the bench's own progress lines and passes on exit 0 with the closing PASS line.
define poppy_check
	@mkdir -p $(2)
	@printf '%s\n' $(4) > $(2)/files.f
	@echo "$(1): $(words $(4)) files, log in $(2)/run.log"
	@start=$$(date +%s); : > $(2)/run.log; \
	$(POPPY_SIM) -f $(2)/files.f --top $(3) --cache $(2)/cache $(5) > $(2)/run.log 2>&1 & pid=$$!; \
	tail -n +1 --pid=$$pid -f $(2)/run.log | grep --line-buffered -E '^[a-z ]+: |^ERROR'; \
	wait $$pid; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q '^$(6) PASS$$' $(2)/run.log; then \
	    echo "PASS $(1) ($$seconds s)"; \
	else \
	    echo "FAIL $(1) ($$seconds s, exit $$status)"; exit 1; \
	fi
endef

# Expect a check to fail on a bad input
define poppy_fault
	@if $(MAKE) --no-print-directory $(1) $(2); then \
	    echo "FAIL $@: $(1) passed a bad input"; exit 1; \
	else \
	    echo "PASS $@: $(1) failed on the bad input, as it must"; \
	fi
endef

# Simulation models of the kit cells, written from the Liberty views at run time
$(CELL_MODELS): scripts/kit_cell_models.tcl
	@mkdir -p $(@D)
	@yosys -q -p "tcl scripts/kit_cell_models.tcl $@"

# No control output unknown after the resets, from an all-unknown start
XCHECK_RTL ?= $(RTL)

xcheck:
	$(call poppy_check,xcheck,$(SIM_DIR)/xcheck$(XCHECK_CASE),xcheck_tb,\
	    $(XCHECK_RTL) $(MACRO_MODELS) tb/kit_cells.v tb/tb_clocks.sv tb/xcheck_tb.sv,,XCHECK)

xcheck-fault:
	@tests/cases/credit_flop_without_reset.sh $(SIM_DIR)/xcheck_case/rtl
	$(call poppy_fault,xcheck,XCHECK_CASE=_case \
	    XCHECK_RTL="$$(ls $(SIM_DIR)/xcheck_case/rtl/*.v | tr '\n' ' ')")

# Shift a pattern through every chain of the placed netlist
scan-shift: $(SCAN_NETLIST) $(CELL_MODELS)
	$(call poppy_check,scan-shift,$(SIM_DIR)/scan$(SCAN_CASE),scan_shift_tb,\
	    $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) tb/tb_clocks.sv tb/scan_shift_tb.sv,+chains=$(SCAN_CHAINS),SCAN SHIFT)

scan-shift-fault: $(PNR_DIR)/3_place.v
	@mkdir -p $(SIM_DIR)/scan_case
	@tclsh tests/cases/scan_swapped_inputs.tcl $(PNR_DIR)/3_place.v $(SCAN_CHAINS) $(SIM_DIR)/scan_case/swapped.v
	$(call poppy_fault,scan-shift,SCAN_CASE=_case SCAN_NETLIST=$(SIM_DIR)/scan_case/swapped.v)

# Switch FULL to HALF and back 100 times under quiesce, on the synthesized netlist
switch-sim: $(SWITCH_NETLIST) $(CELL_MODELS)
	$(call poppy_check,switch-sim,$(SIM_DIR)/switch$(SWITCH_CASE),switch_tb,\
	    $(CELL_MODELS) $(MACRO_MODELS) $(SWITCH_NETLIST) $(SWITCH_TB),-D NETLIST $(SWITCH_OPTIONS),SWITCH)

switch-sim-fault: $(SYNTH_NETLIST)
	@mkdir -p $(SIM_DIR)/switch_case
	@tclsh tests/cases/clock_mux_rising_enable.tcl $(SYNTH_NETLIST) $(SIM_DIR)/switch_case/rising_enable.v
	$(call poppy_fault,switch-sim,SWITCH_CASE=_case SWITCH_NETLIST=$(SIM_DIR)/switch_case/rising_enable.v)
