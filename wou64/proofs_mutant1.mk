# Proof that mutant 1 of the derivative is not seen at the ports

MUTANT1_DIR = $(W64_BUILD)/proofs/mutant1
MUTANT1_SBY = wou64/proofs/mutant1/mutant1.sby
MUTANT1_JOBS = 4
MUTANT1_GROUPS = lines leaves inner0 inner1 inner2 inner3 inner4 inner5 inner6 inner7 entries drain mutant hit
MUTANT1_RUNS = $(MUTANT1_GROUPS) reach

.PHONY: wou64-proof-mutant1 wou64-proof-mutant1-bad

# Prove every group of facts, and reach a state in which the mutant differs
# The verdict is PASS only if every run reports PASS in its own status file.
wou64-proof-mutant1: $(W64_STAMP)
	@rm -rf $(MUTANT1_DIR)/proof
	@mkdir -p $(MUTANT1_DIR)/proof
	@echo "wou64-proof-mutant1: running $(words $(MUTANT1_RUNS)) runs on $(W64_SRC), $(MUTANT1_JOBS) at a time, log in $(MUTANT1_DIR)/proof/sby.log"
	@start=$$(date +%s); \
	MUTANT1_SRC=$(abspath $(W64_SRC)) MUTANT1_PROOF=$(CURDIR)/wou64/proofs/mutant1/mutant1.sv sby -f -j $(MUTANT1_JOBS) \
	  --prefix $(MUTANT1_DIR)/proof/mutant1 $(MUTANT1_SBY) $(MUTANT1_RUNS) > $(MUTANT1_DIR)/proof/sby.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	missed=""; \
	for run in $(MUTANT1_RUNS); do \
	  status=$$(cut -d' ' -f1 $(MUTANT1_DIR)/proof/mutant1_$$run/status 2>/dev/null); \
	  echo "wou64-proof-mutant1: $$run $${status:-MISSING}"; \
	  [ "$$status" = PASS ] || missed="$$missed $$run"; \
	done; \
	if [ -z "$$missed" ]; then \
	  echo "wou64-proof-mutant1: PASS in $$seconds s, $(words $(MUTANT1_RUNS)) of $(words $(MUTANT1_RUNS)) runs, on the facts taken from the slot count proof"; \
	else \
	  echo "wou64-proof-mutant1: FAIL in $$seconds s, not proved:$$missed (see $(MUTANT1_DIR)/proof/sby.log)"; \
	  exit 1; \
	fi

# Run the proof on a copy of the RTL that frees a miss entry one line early
# The run succeeds only if a bounded search from reset finds the mutant's response term
# differing from the design's, and the proof itself does not pass.
MUTANT1_BAD_SRC = $(MUTANT1_DIR)/bad_src
wou64-proof-mutant1-bad: $(W64_STAMP)
	@rm -rf $(MUTANT1_DIR)/bad $(MUTANT1_BAD_SRC)
	@mkdir -p $(MUTANT1_DIR)/bad $(MUTANT1_BAD_SRC)
	cp -r $(W64_SRC)/rtl $(W64_SRC)/macros $(MUTANT1_BAD_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(MUTANT1_BAD_SRC) < wou64/proofs/mutant1/early_free.patch
	@echo "wou64-proof-mutant1-bad: running $(words $(MUTANT1_GROUPS) trace) runs on $(MUTANT1_BAD_SRC), log in $(MUTANT1_DIR)/bad/sby.log"
	@start=$$(date +%s); \
	MUTANT1_SRC=$(abspath $(MUTANT1_BAD_SRC)) MUTANT1_PROOF=$(CURDIR)/wou64/proofs/mutant1/mutant1.sv sby -f -j $(MUTANT1_JOBS) \
	  --prefix $(MUTANT1_DIR)/bad/mutant1 $(MUTANT1_SBY) $(MUTANT1_GROUPS) trace > $(MUTANT1_DIR)/bad/sby.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	failed=""; broken=""; \
	for run in $(MUTANT1_GROUPS) trace; do \
	  status=$$(cut -d' ' -f1 $(MUTANT1_DIR)/bad/mutant1_$$run/status 2>/dev/null); \
	  echo "wou64-proof-mutant1-bad: $$run $${status:-MISSING}"; \
	  case "$$status" in \
	    PASS) ;; \
	    FAIL|UNKNOWN) failed="$$failed $$run" ;; \
	    *) broken="$$broken $$run" ;; \
	  esac; \
	done; \
	trace=$$(cut -d' ' -f1 $(MUTANT1_DIR)/bad/mutant1_trace/status 2>/dev/null); \
	if [ -z "$$broken" ] && [ "$$trace" = FAIL ] && [ "$$failed" != " trace" ]; then \
	  echo "wou64-proof-mutant1-bad: FAIL as expected in $$seconds s, not proved:$$failed"; \
	else \
	  echo "wou64-proof-mutant1-bad: not failed as expected in $$seconds s (see $(MUTANT1_DIR)/bad/sby.log)"; \
	  exit 1; \
	fi
