# Buteo-MDP build. Results go to build/, which is never committed.

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8
LQ_DEPTH ?= 72
BUILD := build

include tools/tools.mk
include tools/equivalence.mk
include flow/flow.mk
include flow/checks.mk
include flow/views.mk
include tb/tb.mk
include flow/ir.mk
include flow/integration.mk
include model/model.mk

.PHONY: help test ci clean

test:
	$(PYTHON) scripts/ci_checks.py

help:
	@echo "make test       the checks that CI runs (bench, design, floorplan through placement)"
	@echo "make bench      testbench runs on the RTL"
	@echo "make model      Murphi models (outside CI)"
	@echo "make synth      synthesis at the slow corner"
	@echo "make place      floorplan, power grid, scan swap and placement"

clean:
	rm -rf $(BUILD)/*
