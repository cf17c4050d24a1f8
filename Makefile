# Equuleus-WOU build

BUILD ?= build
THREADS ?= 4

.PHONY: all
all: synth place

include tools/tools.mk
include tools/sim.mk
include tb/bench.mk
include flow/flow.mk
include flow/eco.mk
include eco/eco.mk
include flow/digests.mk
include wou64/wou64.mk
include signoff/checks.mk
include model/model.mk

# Landing checks
.PHONY: ci
ci:
	bash scripts/ci.sh
