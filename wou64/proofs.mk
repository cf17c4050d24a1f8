# Formal proofs of the derivative

W64_PROOFS_DIR = $(W64_BUILD)/proofs
W64_PROVE = wou64/proofs/prove.sh
W64_PROOF_FILES = $(wildcard wou64/proofs/*.sv wou64/proofs/*.svh wou64/proofs/*.v wou64/proofs/*.sby) $(W64_PROVE)

# One entry per proof: name, sby file, task, verdict expected on the derivative's sources
# The witness run refutes two lines changing in one edge outside reset, so its
# counterexample is the trace of such an edge. The PASID gate's second run leaves
# scan_en free, and must fail, to show that the assumption of scan_en low is applied.
# The pair runs check the solver on the slot match: Yices 2.7.0 misjudges x & (x - 1)
# on a 64-bit vector of single bits, and ABC proves the same assertion. A yices run that
# passes means the solver changed, and the slot count proof may no longer need its workaround.
# The two reset proofs run again under ABC's pdr, which does not rest on that solver; they
# are kept out of the CI list by their names.
W64_PROOFS = \
  pairs_yices:pairs_solver:yices:FAIL \
  pairs_abc:pairs_solver:abc:PASS \
  reset_active:reset_search:active:PASS \
  reset_lines:reset_search:lines:PASS \
  pdr_active:reset_search:active_pdr:PASS \
  pdr_lines:reset_search:lines_pdr:PASS \
  lines_witness:reset_search:witness:FAIL \
  pasid_gate:reset_search:pasid:PASS \
  pasid_gate_scan:reset_search:pasid_scan:FAIL \
  slot_bindings:slot_count:bindings:PASS \
  slot_count:slot_count:counts:PASS

# The same proofs on sources with a planted fault, where each must fail
W64_PROOFS_BAD = \
  reset_active:reset_search:active:FAIL:reset \
  reset_lines:reset_search:lines:FAIL:reset \
  slot_count:slot_count:counts:FAIL:count

# Run each entry of a list in turn, and fail at the end if any verdict was not the one expected
# The runs are serial: each solver takes one thread.
W64_PROVE_LIST = \
	status=0; \
	for entry in $(1); do \
	  name=$$(echo $$entry | cut -d: -f1); file=$$(echo $$entry | cut -d: -f2); \
	  task=$$(echo $$entry | cut -d: -f3); expected=$$(echo $$entry | cut -d: -f4); \
	  fault=$$(echo $$entry | cut -d: -f5); \
	  sources=$(if $(2),$(W64_PROOFS_DIR)/bad/$$fault,$(W64_SRC)); \
	  bash $(W64_PROVE) $$name wou64/proofs/$$file.sby "$$task" $$expected $$sources $(3) || status=1; \
	done; \
	exit $$status

.PHONY: wou64-proofs wou64-proofs-bad
wou64-proofs: $(W64_STAMP) $(W64_PROOF_FILES)
	@$(call W64_PROVE_LIST,$(W64_PROOFS),,$(W64_PROOFS_DIR))

# Copy the derivative's sources and plant one fault in each copy
$(W64_PROOFS_DIR)/bad/%/.planted: wou64/proofs/bad_%.patch $(W64_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(W64_SRC)/rtl $(W64_SRC)/macros $(@D)/
	patch -p1 -s --no-backup-if-mismatch -d $(@D) < $<
	touch $@

wou64-proofs-bad: $(W64_PROOF_FILES) $(W64_PROOFS_DIR)/bad/reset/.planted $(W64_PROOFS_DIR)/bad/count/.planted
	@$(call W64_PROVE_LIST,$(W64_PROOFS_BAD),bad,$(W64_PROOFS_DIR)/bad)
