# Murphi models

MODEL_BUILD := $(BUILD)/model
MODEL_CHECK := model/check_model.sh
MODEL_MESSAGES := model/murphi/wou_messages.m
MODEL_PIPELINE := model/murphi/wou_pipeline.m

MESSAGE_RULES := RULE_JOIN_EPOCH RULE_RESPONSE_EPOCH RULE_INV_IN_ORDER \
	RULE_HELD_TO_LAST_FLIT RULE_RESPONDED_ENTRY
PIPELINE_RULES := RULE_EPOCH_IN_REGISTERS RULE_HELD_TO_LAST_FLIT \
	RULE_JOIN_IN_RESPONSE RULE_DROP_STALE_DOMAIN RULE_BIND_MISSES+RULE_EPOCH_IN_REGISTERS \
	RULE_POP_LINK_BYPASS RULE_MASK_CANDIDATES RULE_READY_COVERS_C3+NUM_MISSES=1 \
	RULE_RESPONDED_ENTRY RULE_ENTRY_EPOCH RULE_INV_IN_ORDER \
	RULE_CLEAR_DOMAIN RULE_TAIL_SAME_CYCLE RULE_FAULT_IN_DRAIN

.PHONY: model model-rules

# Check both models with every rule in place
model:
	@command -v rumur > /dev/null || { echo "FAIL model: rumur is not installed"; exit 1; }
	@$(MODEL_CHECK) $(MODEL_MESSAGES) $(MODEL_BUILD)
	@$(MODEL_CHECK) $(MODEL_PIPELINE) $(MODEL_BUILD)
	@echo "model: both models pass"

# Remove each rule in turn and expect a counterexample. The forced miss of a
# binding beat only matters once the epoch is incremented in u_ctx, so it is
# removed together with that rule. With two lines and two miss entries the
# lines run out first, so the tl_ready rule for entries is checked with one.
model-rules:
	@command -v rumur > /dev/null || { echo "FAIL model-rules: rumur is not installed"; exit 1; }
	@failed=0; \
	for rule in $(MESSAGE_RULES); do \
		$(MODEL_CHECK) $(MODEL_MESSAGES) $(MODEL_BUILD) $$rule || failed=1; \
	done; \
	for rule in $(PIPELINE_RULES); do \
		$(MODEL_CHECK) $(MODEL_PIPELINE) $(MODEL_BUILD) $$rule || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "model-rules: a rule showed no counterexample"; exit 1; fi; \
	echo "model-rules: every rule has a counterexample"
