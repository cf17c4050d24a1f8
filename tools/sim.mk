# Simulator rules: four-state reset check and the testbench under Poppy

POPPY         ?= poppy
POPPY_THREADS ?= 3
XCHECK_DIR    ?= $(BUILD)/tb/xcheck
XCHECK_RTL    ?= $(BENCH_RTL)
XCHECK_RESETS  = core reg both

.PHONY: xcheck bench-poppy

# Every control output must be known after each reset; a run fails on $error or a missing pass line
xcheck: $(XCHECK_RTL) tb/wou_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@status=0; \
	for reset in $(XCHECK_RESETS); do \
	  log=$(XCHECK_DIR)/$$reset.log; \
	  $(POPPY) sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) --top wou_xcheck_tb \
	    $(BENCH_MACROS) $(XCHECK_RTL) tb/wou_xcheck_tb.sv +reset=$$reset > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^XCHECK PASS' $$log; then \
	    echo "xcheck reset=$$reset PASS"; \
	  else \
	    echo "xcheck reset=$$reset FAIL (exit $$code, see $$log)"; \
	    grep -m 3 -i 'error' $$log | sed 's/^/    /'; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# One testbench run in four states, for X that Verilator would hide
bench-poppy: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/poppy
	$(POPPY) sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) --top wou_tb \
	  $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) +test=$(or $(TEST),workload) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/poppy/$(or $(TEST),workload).log 2>&1; \
	code=$$?; tail -3 $(BENCH_DIR)/poppy/$(or $(TEST),workload).log; exit $$code
