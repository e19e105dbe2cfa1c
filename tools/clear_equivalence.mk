# Equivalence of the status-and-clear layout ECO (flow/clear_layout.mk); not
# part of the build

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

.PHONY: clear-equivalence clear-1200-equivalence clear-equivalence-bad
