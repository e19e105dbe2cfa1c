# Equivalence of the flow's last netlist with the RTL (eqcheck)

EQCHECK ?= eqcheck
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_NETLIST ?= $(BUILD)/flow/final.v
EQCHECK_STAGES ?= $(BUILD)/synth/stages
EQCHECK_WALL ?= 3600
# The reference RTL: design.json, or an ECO's patched copy
EQCHECK_DESIGN ?= design.json

# Every threshold flavour that the layout may use
EQCHECK_KIT_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)
EQCHECK_LIBS ?= $(EQCHECK_KIT_LIBS) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# Scan is compared in mission mode, without the chain outputs.
eqcheck:
	mkdir -p $(EQCHECK_DIR)
	$(PYTHON) tools/eqcheck_job.py --design $(EQCHECK_DESIGN) --netlist $(EQCHECK_NETLIST) --stages $(EQCHECK_STAGES) \
	  $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) --param LQ_DEPTH=$(LQ_DEPTH) \
	  --scan-port scan_out --hold scan_en=0 --wall $(EQCHECK_WALL) --threads $(THREADS) --work $(EQCHECK_DIR)
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml

equivalence: eqcheck

.PHONY: eqcheck equivalence

# The 1.2 GHz grade's final netlist against the RTL
grade-equivalence: grade-final
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(GRADE_DIR)/flow/final.v EQCHECK_STAGES=$(GRADE_DIR)/synth/stages \
	  EQCHECK_DIR=$(GRADE_DIR)/eqcheck

# Each status-and-clear netlist against the patched copy, through the stages
# of the copy's synthesis at its grade
clear-equivalence: clear-eco clear-synth
	$(MAKE) --no-print-directory eqcheck EQCHECK_DESIGN=design_clear.json EQCHECK_NETLIST=$(CLEAR_ECO_DIR)/final.v \
	  EQCHECK_STAGES=$(CLEAR_SYNTH_DIR)/stages EQCHECK_DIR=$(CLEAR_DIR)/eqcheck

clear-1200-equivalence: clear-1200-eco clear-1200-synth
	$(MAKE) --no-print-directory eqcheck EQCHECK_DESIGN=design_1200_clear.json EQCHECK_NETLIST=$(CLEAR_1200_ECO_DIR)/final.v \
	  EQCHECK_STAGES=$(CLEAR_1200_SYNTH_DIR)/stages EQCHECK_DIR=$(CLEAR_DIR)/g1200/eqcheck

# Against the released RTL the 1.2 GHz ECO netlist must fail, on the
# difference that 0x08 makes.
clear-equivalence-bad: clear-1200-eco
	@if $(MAKE) --no-print-directory eqcheck EQCHECK_DESIGN=design_1200.json EQCHECK_NETLIST=$(CLEAR_1200_ECO_DIR)/final.v \
	  EQCHECK_STAGES=$(GRADE_DIR)/synth/stages EQCHECK_DIR=$(CLEAR_DIR)/g1200/eqcheck_bad > $(CLEAR_DIR)/eqcheck_bad.out 2>&1; then \
	  tail -5 $(CLEAR_DIR)/eqcheck_bad.out; echo "the ECO netlist passed against the released RTL"; exit 1; fi
	@grep -m 1 "Verdict: NOT-EQUIVALENT" $(CLEAR_DIR)/eqcheck_bad.out
	@echo "equivalence failed the ECO netlist against the released RTL, as it must"

.PHONY: grade-equivalence clear-equivalence clear-1200-equivalence clear-equivalence-bad
