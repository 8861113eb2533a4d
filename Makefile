SHELL := /bin/bash
.DEFAULT_GOAL := help

include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/backend.mk

.PHONY: help ci signoff-quick

# the checks of every landing
ci:
	scripts/ci_steps.sh

help:
	@echo "targets: cases model-test sim latency fourstate synth floorplan pdn scan place place-check cts route finish views ci"

signoff-quick:
	signoff run signoff/tmr.toml --only lock,design,bench
