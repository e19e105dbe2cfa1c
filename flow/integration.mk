# Figures of the integration notes, from the final layout and the own IR check

INTEGRATION_DIR := $(BUILD)/integration
INTEGRATION_CORNERS := ss ff
export INTEGRATION_LIBS_ss := $(SLOW_LIBS)
export INTEGRATION_LIBS_ff := $(FAST_LIBS)
INTEGRATION_CLOCKS := $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_DIR)/clocks_$(corner).txt)

$(INTEGRATION_DIR):
	mkdir -p $@

# Clock arrivals and scan paths, one session a corner
$(INTEGRATION_DIR)/clocks_%.stamp: $(FLOW_DIR)/9_final.stamp $(FLOW_DIR)/final.spef.stamp $(FLOW_DIR)/4_place.stamp \
  flow/integration_figures.tcl $(SDC_FILE) $(SDC_SOURCED) $(FLOW_MAKEFILES) flow/integration.mk | $(INTEGRATION_DIR)
	INTEGRATION_CORNER=$* INTEGRATION_LIBS="$$INTEGRATION_LIBS_$*" INTEGRATION_OUT=$(INTEGRATION_DIR)/clocks_$*.txt \
	$(STAMP) $@ --in $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(SCAN_CHAINS) $(SDC_FILE) $(SDC_SOURCED) \
	  $(SDC_HELPER_DIR)/sdc.tcl $(PLATFORM_DIR)/setRC.tcl flow/integration_figures.tcl \
	  --env INTEGRATION_CORNER INTEGRATION_LIBS THREADS MDP_GRADE --out $(INTEGRATION_DIR)/clocks_$*.txt \
	  --log $(INTEGRATION_DIR)/clocks_$*.log -- $(PNR) flow/integration_figures.tcl

# A failing IR check still gives its figures; anything else it prints is an error.
integration-figures: $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_DIR)/clocks_$(corner).stamp) $(IR_STAMP) \
  scripts/integration_figures.py | $(INTEGRATION_DIR)
	$(IR_JUDGE) --results $(IR_DIR) > $(INTEGRATION_DIR)/check_ir.txt 2>&1 || \
	  { tail -1 $(INTEGRATION_DIR)/check_ir.txt | grep -qx "IR CHECK FAIL" || { cat $(INTEGRATION_DIR)/check_ir.txt; exit 1; }; }
	$(PYTHON) scripts/integration_figures.py --def $(FLOW_DIR)/final.def --settings flow/settings.tcl \
	  --power $(IR_POWER_TOML) --chains $(FLOW_DIR)/scan --ir $(IR_DIR) --check-ir $(INTEGRATION_DIR)/check_ir.txt \
	  --clocks $(INTEGRATION_CLOCKS) --out $(INTEGRATION_DIR)/figures.txt

.PHONY: integration-figures
