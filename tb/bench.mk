# Testbench in Verilator

BUILD         ?= build
BENCH_DIR     ?= $(BUILD)/tb
BENCH_THREADS ?= 3
BENCH_PERIOD  ?= 1.111
BENCH_LIMIT   ?= 120

# Design sources, as design.json lists them
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

BENCH_MACROS = \
  macros/fakeram_256x64.sv \
  macros/fakeregfile_128x64.sv \
  macros/fakeram7_64x28.sv \
  macros/fakeram7_64x21.sv \
  macros/cells/ICGx1_ASAP7_75t_R.sv

BENCH_FILES = model/wou_ref_model.sv tb/wou_tb.sv tb/wou_slot_bounds.sv

# One entry per run, with commas between plusargs. The invalidate run ends with the
# phases of test=wrap_stale, which make bench-one TEST=wrap_stale also runs alone.
BENCH_RUNS ?= \
  test=workload \
  test=mix \
  test=miss \
  test=invalidate \
  test=slots \
  test=credits \
  test=registers \
  test=flush_response \
  test=reset_core \
  test=reset_reg \
  test=reset_both \
  test=random,seed=1 \
  test=random,seed=2

BENCH_BIN = $(BENCH_DIR)/obj/wou_tb

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -Wno-fatal --top-module wou_tb -Mdir $(BENCH_DIR)/obj \
	  -j $(BENCH_THREADS) -o wou_tb $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Run one entry and keep its log; the run passes only on a last line of BENCH PASS
BENCH_RUN_ONE = \
	args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	log=$(BENCH_DIR)/logs/$$run.log; \
	start=$$(date +%s%N); \
	timeout $(BENCH_LIMIT) $(BENCH_BIN) $$args $(BENCH_MORE) > $$log 2>&1; \
	code=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] && ! grep -q '%Error' $$log; then \
	  printf '%-24s PASS %4d.%d s\n' "$$run" $$((tenths / 10)) $$((tenths % 10)); \
	else \
	  printf '%-24s FAIL %4d.%d s  (exit %s, see %s)\n' "$$run" $$((tenths / 10)) $$((tenths % 10)) $$code $$log; \
	  grep -m 3 '%Error' $$log | sed 's/^/    /'; \
	  echo $$run >> $(BENCH_DIR)/failed; \
	fi

.PHONY: bench bench-one bench-build
bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@rm -f $(BENCH_DIR)/failed
	@for run in $(BENCH_RUNS); do $(BENCH_RUN_ONE); done
	@grep -h '^FIGURE' $(BENCH_DIR)/logs/test=workload.log || true
	@if [ -f $(BENCH_DIR)/failed ]; then echo "bench: $$(wc -l < $(BENCH_DIR)/failed) runs failed"; exit 1; fi
	@echo "bench: every run passed"

bench-one: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@rm -f $(BENCH_DIR)/failed
	@run=test=$(TEST)$(if $(SEED),$(comma)seed=$(SEED)); $(BENCH_RUN_ONE)
	@if [ -f $(BENCH_DIR)/failed ]; then exit 1; fi

comma := ,
