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

.PHONY: grade-equivalence
