# Release 1.2 rebuilt to its recorded digests
# The derivative shares the flow's scripts and settings with release 1.1, whose
# routed layout is the start of the 1.2 ECO. Run this after every change to a
# shared script or setting: it rebuilds the 1.1 final DEF and the ECO's final
# DEF from the committed sources and fails unless both equal the digests of run
# records Release 1.1 and Release 1.2.
RELEASE_11_DEF_SHA256 = d96e3982d3aaeea5d1aa03350878efdae8e252e8bb113e747e0456e2d41f3d1c
RELEASE_12_DEF_SHA256 = c9faa6149518b21017ef1f5db4a203420b55ac87e95e98ac3a1f91d044e9bb92

.PHONY: release-digests
release-digests:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory fill
	$(MAKE) --no-print-directory $(ECO_DIR)/final.def
	@status=0; \
	for pair in $(LAYOUT_DIR)/final.def=$(RELEASE_11_DEF_SHA256) $(ECO_DIR)/final.def=$(RELEASE_12_DEF_SHA256); do \
	  file=$${pair%%=*}; expected=$${pair##*=}; \
	  found=$$(sha256sum $$file 2>/dev/null | cut -d' ' -f1); \
	  if [ "$$found" = "$$expected" ]; then echo "release-digests: $$file sha256 $$found, as recorded"; \
	  else echo "release-digests: FAIL: $$file sha256 $${found:-missing}, recorded $$expected"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "release-digests: PASS"; fi; exit $$status
