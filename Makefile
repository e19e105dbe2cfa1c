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
include tb/reopen.mk
include flow/ir.mk
include flow/integration.mk
include flow/grade.mk
include flow/clear.mk
include flow/clear_bench.mk
include model/model.mk

.PHONY: help test ci clean

test:
	$(PYTHON) scripts/ci_checks.py

help:
	@echo "make test              the checks that CI runs (scripts/ci_checks.py): sign-off's lock, design,"
	@echo "                       bench, coverage and mutants; the failing cases of the own checks; the flow"
	@echo "                       through detailed routing, ECO and extraction with its reports; floorplan,"
	@echo "                       layout and stack checks; early sign-off; equivalence; netlist runs;"
	@echo "                       depth runs; the views and their checks; the IR check"
	@echo "make bench             testbench runs on the RTL (bench-verilator, bench-depth, bench-bad)"
	@echo "make model             Murphi models (outside CI)"
	@echo "make synth             synthesis at the slow corner"
	@echo "make place             floorplan, power grid, scan swap and placement"
	@echo "make route             clock tree and detailed routing"
	@echo "make final             ECO, fill, final netlist, DEF and GDS"
	@echo "make route-report      checks and timing of the final layout on its extraction"
	@echo "make flow-timing       setup and hold of every mode at SS and FF, a session each"
	@echo "make check-layout      grid track share, SLVT share, floorplan and routed-layer checks"
	@echo "make check-ir          static IR drop at the specified SRAM load"
	@echo "make views             hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in build/views"
	@echo "make views-copy        copy the text views into views/"
	@echo "make integration-figures  the figures of the integration notes"
	@echo "make signoff           the flow to GDS, the own layout checks, then the sign-off command"

clean:
	rm -rf $(BUILD)/*
