SHELL := /bin/bash
.DEFAULT_GOAL := help

include model/model.mk
-include tb/tb.mk
-include flow/flow.mk

.PHONY: help ci signoff-quick

help:
	@echo "targets: cases model-test sim latency fourstate synth floorplan pdn scan place place-check ci signoff"

signoff-quick:
	signoff run signoff/tmr.toml --only lock,design,bench
