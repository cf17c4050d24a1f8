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

# Scan shift through every chain of the routed netlist
# The kit models only RVT cells, so the LVT and SLVT names get renamed copies
# of those models at run time.
SCAN_DIR      ?= $(BUILD)/checks/scan
SCAN_NETLIST  ?= $(BUILD)/layout/final.v
SCAN_THREADS  ?= 4
SCAN_CELL_DIR  = $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_CELLS = $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(SCAN_CELL_DIR)/empty.v)
SCAN_MACROS    = macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv macros/fakeram7_64x28.sv macros/fakeram7_64x21.sv

.PHONY: scan-sim

$(SCAN_DIR)/cells/.done: $(SCAN_KIT_CELLS)
	@test -n "$(SCAN_KIT_CELLS)" || { echo "scan-sim: no cell models in $(SCAN_CELL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	for file in $(SCAN_KIT_CELLS); do \
	  name=$$(basename $$file .v); \
	  sed -E 's/(_ASAP7_75t)_R\b/\1_L/g' $$file > $(@D)/$${name}_L.v; \
	  sed -E 's/(_ASAP7_75t)_R\b/\1_SL/g' $$file > $(@D)/$${name}_SL.v; \
	done
	@touch $@

scan-sim: $(SCAN_NETLIST) $(SCAN_DIR)/cells/.done tb/wou_scan_tb.sv scripts/scan_chains.py
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --output $(SCAN_DIR)/wou_scan_chains.svh $(CHECK_ECO_OPTION)
	@$(POPPY) sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify --top wou_scan_tb \
	  +incdir+$(SCAN_DIR) $(addprefix -v ,$(SCAN_KIT_CELLS) $(wildcard $(SCAN_DIR)/cells/*.v) $(SCAN_MACROS)) \
	  $(SCAN_NETLIST) tb/wou_scan_tb.sv > $(SCAN_DIR)/scan.log 2>&1; \
	code=$$?; grep -E '^scan: chain|SCAN|Error|error' $(SCAN_DIR)/scan.log | head -40; \
	if [ $$code -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log; then echo "scan-sim: PASS"; \
	else echo "scan-sim: FAIL (exit $$code, see $(SCAN_DIR)/scan.log)"; exit 1; fi
