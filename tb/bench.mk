# Testbench runs

BENCH_DIR    := build/tb/bench
BENCH_TOP    := ioc_tb
BENCH_FILES  := model/ioc_ref.sv tb/tb_pkg.sv tb/tb_fabric.sv tb/tb_controller.sv tb/tb_registers.sv tb/tb_clocks.sv tb/ioc_tb.sv
BENCH_DUT    := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard rtl/macros/*.v)) tb/kit_cells.v
BENCH_PERIOD := 1.176

# Each run is named by its plusargs joined with commas, as the sign-off names it.
# The sign-off takes at most 12 runs from design.json, so scan_clock, the
# thirteenth, runs here and in CI only.
BENCH_RUNS := test=workload test=random,seed=1 test=merge_snoop test=snoop_latency test=alias \
              test=read_snoop test=producer_consumer test=multiline_read test=unaligned_write \
              test=io_reset test=mesh_reg_reset test=mode_switch test=scan_clock

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/$(BENCH_TOP)

$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_FILES) $(BENCH_DUT)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(BENCH_TOP) with $(words $(BENCH_DUT)) design files"
	@verilator --binary --timing -j 0 -Wno-fatal --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o ../$(BENCH_TOP) \
	    $(BENCH_FILES) $(BENCH_DUT) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/build.log; echo "bench: build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# A run passes when its last line before the simulator's own report is BENCH PASS and no line reports a failure
bench: $(BENCH_DIR)/$(BENCH_TOP)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$run.log; \
	    args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	    start=$$(date +%s.%N); \
	    $(BENCH_DIR)/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^%Error|^ERROR|Assertion failed' $$log; then \
	        passed=$$((passed + 1)); \
	        echo "PASS $$run ($$seconds s)"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL $$run ($$seconds s): $$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
