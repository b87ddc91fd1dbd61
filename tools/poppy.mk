# Testbench runs in Poppy, the four-state simulator

POPPY ?= poppy
BENCH_POPPY_DIR := build/tb/poppy

.PHONY: bench-poppy

bench-poppy:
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
