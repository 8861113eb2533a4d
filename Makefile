SHELL := /bin/bash
.DEFAULT_GOAL := help

include model/model.mk
-include tb/tb.mk
-include tb/sram/sram.mk
-include flow/flow.mk
-include flow/backend.mk
-include flow/power.mk
-include flow/archive.mk
-include eco/eco.mk
-include flow/spares.mk
-include eco/metal/metal.mk
-include eco/release.mk

.PHONY: help ci signoff signoff-archive signoff-quick

# the checks of every landing
ci:
	scripts/ci_steps.sh

# the whole sign-off from a clean checkout: every stage from the RTL to GDS, views, the sign-off
# command and the project's checks
signoff:
	scripts/signoff_steps.sh

# the same on release 1.2's archived layout as it stands, in place of a new one
signoff-archive:
	LAYOUT_FROM=archive scripts/signoff_steps.sh

help:
	@echo "targets: cases model-test sim latency fourstate sram-duty sram-clock synth floorplan pdn scan spares place place-check"
	@echo "  check-spares check-spare-reach cts route eco finish power views final-check backend-checks signoff signoff-archive ci"
	@echo "  archive archive-check archive-open eco-copy eco-function eco-quality eco-mutants eco-synth eco-metal signoff-1.2.1"

signoff-quick:
	signoff run signoff/tmr.toml --only lock,design,bench
