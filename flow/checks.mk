# Checks of the seven-layer stack, and failing cases of the floorplan check's
# scan-chain and routed-wiring parts

STACK_TOP := M7
STACK_BAD_DIR := $(BUILD)/stack_bad
FLOORPLAN_CASE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Derived stack against the kit
check-stack: $(PLATFORM_STAMP)
	$(PYTHON) scripts/check_stack.py --kit $(KIT_DIR) --stack $(PLATFORM_DIR) --top $(STACK_TOP)

# The check must fail on a copy of the stack with the M7 spacing widened, and
# name M7 in that miss alone
check-stack-bad-case: $(PLATFORM_STAMP) | $(FLOW_DIR)
	$(PYTHON) tests/cases/stack_bad_m7.py --stack $(PLATFORM_DIR) --out $(STACK_BAD_DIR)
	@if $(PYTHON) scripts/check_stack.py --kit $(KIT_DIR) --stack $(STACK_BAD_DIR) --top $(STACK_TOP) \
	  > $(FLOW_DIR)/stack_bad.out 2>&1; then \
	  cat $(FLOW_DIR)/stack_bad.out; echo "check_stack passed a stack with a changed M7 rule"; exit 1; fi
	@grep "FAIL every kept layer unchanged (.*LAYER M7: 'SPACING 0.032 ;' is 'SPACING 0.036 ;' in the stack)" \
	  $(FLOW_DIR)/stack_bad.out
	@test "$$(grep -c '^FAIL' $(FLOW_DIR)/stack_bad.out)" = 1 || { cat $(FLOW_DIR)/stack_bad.out; \
	  echo "check_stack failed the bad stack on more than the M7 rule"; exit 1; }
	@echo "check_stack failed the changed M7 rule, as it must"

# Scan chains: a small design whose 17 chains trace cleanly. With the chain
# files as traced the comparison must pass; with chain 0 listed in the wrong
# order it must fail, while the tracing rules still pass.
CHAINS_CASE_DIR := $(FLOW_DIR)/scan_chains_case
check-floorplan-chains-bad-case: $(PLATFORM_STAMP) | $(FLOW_DIR)
	$(PYTHON) tests/cases/scan_chains_case.py --out $(CHAINS_CASE_DIR)
	@$(PYTHON) scripts/check_floorplan.py --def $(CHAINS_CASE_DIR)/scan_chains.def --settings flow/settings.tcl \
	  --lef $(FLOORPLAN_CASE_LEFS) --chains $(CHAINS_CASE_DIR)/chains > $(FLOW_DIR)/scan_chains_good.out 2>&1 || true
	@grep -q "^PASS chain files match the traced chains$$" $(FLOW_DIR)/scan_chains_good.out || { \
	  cat $(FLOW_DIR)/scan_chains_good.out; echo "check_floorplan did not match the chain files as traced"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py --def $(CHAINS_CASE_DIR)/scan_chains.def --settings flow/settings.tcl \
	  --lef $(FLOORPLAN_CASE_LEFS) --chains $(CHAINS_CASE_DIR)/chains_swapped > $(FLOW_DIR)/scan_chains_swapped.out 2>&1; then \
	  cat $(FLOW_DIR)/scan_chains_swapped.out; echo "check_floorplan passed a chain file in the wrong order"; exit 1; fi
	@grep "FAIL chain files match the traced chains (chain_00.txt differs)" $(FLOW_DIR)/scan_chains_swapped.out
	@grep -q "PASS every chain runs from its scan_in to its scan_out" $(FLOW_DIR)/scan_chains_swapped.out
	@grep -q "PASS every scan flop is on exactly one chain" $(FLOW_DIR)/scan_chains_swapped.out
	@grep -q "PASS chains 0 to 15 on clk_core and chain 16 on clk_uncore" $(FLOW_DIR)/scan_chains_swapped.out
	@grep -q "PASS clk_core chains balanced" $(FLOW_DIR)/scan_chains_swapped.out
	@echo "check_floorplan failed the chain file in the wrong order, as it must"

# Routed wiring: one signal net routed on M8, above the top routing layer
check-floorplan-routed-bad-case: $(PLATFORM_STAMP) | $(FLOW_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/routed_wire_m8.def --settings flow/settings.tcl \
	  --lef $(FLOORPLAN_CASE_LEFS) --routed > $(FLOW_DIR)/routed_wire_m8.out 2>&1; then \
	  cat $(FLOW_DIR)/routed_wire_m8.out; echo "check_floorplan passed a wire on M8"; exit 1; fi
	@grep "FAIL no routed wire above M7 (M8)" $(FLOW_DIR)/routed_wire_m8.out
	@grep -q "PASS clock wires on M5/M6" $(FLOW_DIR)/routed_wire_m8.out
	@echo "check_floorplan failed the wire on M8, as it must"

.PHONY: check-stack check-stack-bad-case check-floorplan-chains-bad-case check-floorplan-routed-bad-case

# Worst clock slews at the typical corner on the flow's extraction, a report
# without a limit
clock-slew: $(FLOW_DIR)/9_final.stamp $(FLOW_DIR)/final.spef.stamp flow/clock_slew.tcl
	CLOCK_SLEW_LIBS="$(TYPICAL_LIBS)" CLOCK_SLEW_OUT=$(FLOW_DIR)/clock_slew.rpt \
	  $(PNR) flow/clock_slew.tcl > $(FLOW_DIR)/clock_slew.log 2>&1 || (tail -20 $(FLOW_DIR)/clock_slew.log; false)
	@cat $(FLOW_DIR)/clock_slew.rpt

.PHONY: clock-slew
