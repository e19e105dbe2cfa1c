# Metal-only ECO on the final layout of release 1.1 (release 1.2): supply
# metal for the static drop at the SRAM views' load, and the blocked signal
# wires routed again. The ECO has its own build folder; the release 1.1
# layout in $(FLOW_DIR) is its start and is not changed.

ECO_DIR := $(BUILD)/eco
ECO_VIEWS := views/eco
ECO_MAKEFILES := $(FLOW_MAKEFILES) flow/eco_ir.mk

# The rules that make the ECO layout are left out of the calls below, which
# set FLOW_DIR to the ECO folder.
ifneq ($(FLOW_DIR),$(ECO_DIR))
$(ECO_DIR):
	mkdir -p $@

# The ECO stage: metal, routing around it, final netlist, DEF and database.
# Its stamp takes the name of the flow's last stage, so that the project's
# checks run on the ECO layout with FLOW_DIR set to the ECO folder (below).
# The placement-stage files that those checks also read are copied over; the
# ECO does not change them.
ECO_PLACED_FILES := 3_pdn.def size.json nonscan.txt
$(ECO_DIR)/9_final.stamp: $(FLOW_DIR)/9_final.stamp flow/eco_ir.tcl flow/supply_metal.tcl flow/eco_ir_metal.tcl flow/settings.tcl flow/open.tcl \
  $(SDC_FILE) $(ECO_MAKEFILES) | $(ECO_DIR)
	STAGE=eco_ir ECO_DIR=$(ECO_DIR) $(STAMP) $@ --in $(FLOW_DIR)/final.odb $(PLATFORM_FILES) flow/eco_ir.tcl \
	  flow/supply_metal.tcl flow/eco_ir_metal.tcl flow/settings.tcl flow/open.tcl $(SDC_FILE) --env THREADS SLOW_LIBS FAST_LIBS DONT_USE ECO_DIR \
	  --out $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/eco_ir/summary.rpt \
	  $(ECO_DIR)/eco_ir/metal.rpt --log $(ECO_DIR)/eco_ir.log -- $(PNR) flow/eco_ir.tcl
	cp $(addprefix $(FLOW_DIR)/,$(ECO_PLACED_FILES)) $(ECO_DIR)/
	rm -rf $(ECO_DIR)/scan && cp -r $(FLOW_DIR)/scan $(ECO_DIR)/scan
	@cat $(ECO_DIR)/eco_ir/summary.rpt

$(ECO_DIR)/final.spef.stamp: $(ECO_DIR)/9_final.stamp flow/extract.tcl $(ECO_MAKEFILES)
	STAGE=eco_extract EXTRACT_STAGE=final FLOW_DIR=$(ECO_DIR) $(STAMP) $@ --in $(ECO_DIR)/final.def $(RCX_RULES) \
	  $(PLATFORM_FILES) flow/extract.tcl --env THREADS SLOW_LIBS CELL_LEFS MACRO_LEFS --out $(ECO_DIR)/final.spef \
	  --log $(ECO_DIR)/final_extract.log -- $(EXTRACT) flow/extract.tcl

else
# Bad cases of the own IR check, in the ECO folder (eco-check-ir-bad-case
# below): the ECO's own straps of one rail taken out, as layer and centre
# line from the stage's metal report
eco_straps = $$(awk '$$1 == "$(1)" && ($$3 == "x" || $$3 == "y") {print $$2, $$4}' $(ECO_DIR)/eco_ir/metal.rpt)

define eco_ir_bad_case
	$(call ir_bad_case,no_eco_$(1),IR_STRIP_NETS=$(1) IR_STRIP_AT="$(call eco_straps,$(1))")
	@grep -Eq "^$(1): removed ([0-9]+) straps at the given centre lines \(\1 shapes\)" $(IR_BAD_DIR)/no_eco_$(1)/strip.log
	@grep "^FAIL $(1) drop at the SRAM views' own load: .* 2\.[5-9][0-9]% of .*; limit $(IR_LIMIT_PCT)%$$" \
	  $(IR_BAD_DIR)/no_eco_$(1)/check.out
	@grep -q "^PASS $(1) drop at the specified SRAM load" $(IR_BAD_DIR)/no_eco_$(1)/check.out
	@grep -q "^PASS $(2) drop at the SRAM views' own load" $(IR_BAD_DIR)/no_eco_$(1)/check.out
	@test "$$(grep -c '^FAIL' $(IR_BAD_DIR)/no_eco_$(1)/check.out)" -eq 1
endef

check-ir-eco-bad-case: $(IR_SIM_STAMP) $(IR_DIR)/sources.txt $(FLOW_DIR)/9_final.stamp $(FLOW_DIR)/final.spef.stamp
	$(call eco_ir_bad_case,VDD,VSS)
	$(call eco_ir_bad_case,VSS,VDD)
	@echo "check_ir failed the ECO layout without the ECO's VDD straps and without its VSS straps, as it must"
endif

# The project's own targets, run on the ECO layout: the flow's stamps of the
# ECO folder count as made (-o), so nothing before them is run again there.
ECO_SUBMAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) VIEW_DIR=$(ECO_DIR)/views IR_DIR=$(ECO_DIR)/ir \
  INTEGRATION_DIR=$(ECO_DIR)/integration -o $(ECO_DIR)/4_place.stamp -o $(ECO_DIR)/9_final.stamp -o $(ECO_DIR)/final.spef.stamp

eco-ir: $(ECO_DIR)/9_final.stamp $(ECO_DIR)/final.spef.stamp
	$(ECO_SUBMAKE) gds

eco-route-report eco-check-route eco-flow-timing eco-check-layout eco-ir-report eco-views eco-check-views \
  eco-check-views-bad-case eco-picture eco-integration-figures: eco-ir
	$(ECO_SUBMAKE) $(patsubst eco-%,%,$@)

# The own IR check on the ECO layout holds both loads to the ECO's goal of
# 2.5%: the specified SRAM load and the views' own load.
ECO_IR_GOAL_PCT := 2.5
ECO_IR_SUBMAKE = $(ECO_SUBMAKE) IR_LIMIT_PCT=$(ECO_IR_GOAL_PCT) IR_JUDGE_FLAGS=--limit-views
eco-check-ir: eco-ir
	$(ECO_IR_SUBMAKE) check-ir

# Its bad cases take the ECO's own straps of one rail, as the stage's metal
# report lists them, out of the ECO layout. That takes the rail back to
# about release 1.1's grid, so it must fail at the views' load with a drop
# between the goal and the 3% limit, while the other rail and the specified
# load pass.
eco-check-ir-bad-case: eco-ir
	$(ECO_IR_SUBMAKE) check-ir-eco-bad-case

# The small picture of the ECO layout, as runs/layout.png is of release 1.1's
runs/layout-eco.png: eco-ir scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py --def $(ECO_DIR)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) -o $@

# The text views of the ECO layout are committed in their own folder.
eco-views-copy: eco-views
	mkdir -p $(ECO_VIEWS)
	cp $(addprefix $(ECO_DIR)/views/,$(VIEW_TEXT)) $(ECO_VIEWS)/

# Sign-off of the ECO layout: its own checks, then the command on its own
# configuration, whose [frozen] table starts at release 1.1's final layout.
SIGNOFF_ECO_FLAGS ?=
signoff-eco: eco-ir
	@failed=""; \
	$(MAKE) --no-print-directory eco-check-layout || failed="$$failed eco-check-layout"; \
	$(MAKE) --no-print-directory eco-check-route || failed="$$failed eco-check-route"; \
	$(MAKE) --no-print-directory eco-check-timing || failed="$$failed eco-check-timing"; \
	$(MAKE) --no-print-directory eco-check-ir || failed="$$failed eco-check-ir"; \
	$(MAKE) --no-print-directory eco-views || failed="$$failed eco-views"; \
	$(MAKE) --no-print-directory eco-check-views || failed="$$failed eco-check-views"; \
	$(SIGNOFF) run signoff/mdp_eco.toml $(SIGNOFF_ECO_FLAGS) || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi

# The ECO's timing goals on the flow's own extraction: setup at the slow
# corner and hold at every corner, in every mode. The bad case misses both
# goals by under a picosecond.
ECO_SETUP_GOAL_PS := 60
ECO_HOLD_GOAL_PS := 8
eco-check-timing: eco-flow-timing
	$(PYTHON) scripts/check_timing_goals.py --timing $(ECO_DIR)/timing/*_slow.txt $(ECO_DIR)/timing/*_fast.txt \
	  --setup-min-ps $(ECO_SETUP_GOAL_PS) --hold-min-ps $(ECO_HOLD_GOAL_PS)

check-timing-goals-bad-case: | $(ECO_DIR)
	@if $(PYTHON) scripts/check_timing_goals.py --timing tests/cases/timing_goals/func_slow.txt tests/cases/timing_goals/func_fast.txt \
	  --setup-min-ps $(ECO_SETUP_GOAL_PS) --hold-min-ps $(ECO_HOLD_GOAL_PS) > $(ECO_DIR)/timing_goals_bad.out 2>&1; then \
	  cat $(ECO_DIR)/timing_goals_bad.out; echo "check_timing_goals passed slacks under the goals"; exit 1; fi
	@grep -q "FAIL worst setup slack 59.4 ps" $(ECO_DIR)/timing_goals_bad.out
	@grep -q "FAIL worst hold slack 7.9 ps" $(ECO_DIR)/timing_goals_bad.out
	@echo "check_timing_goals failed the slacks under the goals, as it must"

# The stage's count of nets with changed wires must equal a count made from
# the two DEFs. The bad case's summary gives 1, the count by wire length and
# shape count, which misses a jog moved at the same length and count and the
# new supply strap. A wire written out again in another order and direction
# must not count, and neither may the supply rails written in another order.
eco-check-count: $(ECO_DIR)/9_final.stamp
	$(PYTHON) scripts/check_eco_count.py --start $(FLOW_DIR)/final.def --end $(ECO_DIR)/final.def \
	  --summary $(ECO_DIR)/eco_ir/summary.rpt --list $(ECO_DIR)/eco_ir/changed_nets.txt

check-eco-count-bad-case: | $(ECO_DIR)
	@if $(PYTHON) scripts/check_eco_count.py --start tests/cases/eco_count/start.def --end tests/cases/eco_count/end.def \
	  --summary tests/cases/eco_count/summary.rpt --list $(ECO_DIR)/eco_count_bad.txt > $(ECO_DIR)/eco_count_bad.out 2>&1; then \
	  cat $(ECO_DIR)/eco_count_bad.out; echo "check_eco_count passed a summary that misses changed wires"; exit 1; fi
	@grep -q "FAIL nets_rerouted 1 in the summary, 3 nets with changed wires in the DEFs, 1 of them supply nets" \
	  $(ECO_DIR)/eco_count_bad.out
	@diff tests/cases/eco_count/changed.txt $(ECO_DIR)/eco_count_bad.txt
	@echo "check_eco_count failed the bad case, as it must"

# The ECO's configuration must be release 1.1's but for its own parts. Three
# copies of it must fail: one with a crossing's reason changed and
# base_layers dropped from [frozen], made here, and the changed case, with a
# name dropped from an [[allow]] entry, a pattern added to a crossing's to
# list, the include files swapped and a cell LEF ahead of the technology LEF.
# The reordered case, with every list whose order means nothing in another
# order, must pass.
ECO_CONFIG_CASES := tests/cases/eco_config
check-eco-config:
	$(PYTHON) scripts/check_eco_config.py --base signoff/mdp.toml --eco signoff/mdp_eco.toml

check-eco-config-bad-case: | $(ECO_DIR)
	sed -e 's/reason = "FIFO words, read only once the synchronized write pointer shows them"/reason = "FIFO words"/' \
	  -e 's/keep = \["netlist", "base_layers", "pins", "outline"\]/keep = ["netlist", "pins", "outline"]/' \
	  signoff/mdp_eco.toml > $(ECO_DIR)/mdp_eco_drifted.toml
	@if $(PYTHON) scripts/check_eco_config.py --base signoff/mdp.toml --eco $(ECO_DIR)/mdp_eco_drifted.toml \
	  > $(ECO_DIR)/mdp_eco_drifted.out 2>&1; then cat $(ECO_DIR)/mdp_eco_drifted.out; \
	  echo "check_eco_config passed a drifted configuration"; exit 1; fi
	@grep -q "FAIL \[crossing\] is not the same in both" $(ECO_DIR)/mdp_eco_drifted.out
	@grep -q "FAIL the ECO's \[frozen\] table does not keep base_layers" $(ECO_DIR)/mdp_eco_drifted.out
	@if $(PYTHON) scripts/check_eco_config.py --base signoff/mdp.toml --eco $(ECO_CONFIG_CASES)/changed.toml \
	  > $(ECO_DIR)/eco_config_changed.out 2>&1; then cat $(ECO_DIR)/eco_config_changed.out; \
	  echo "check_eco_config passed a configuration with changed lists"; exit 1; fi
	@grep -F '[[allow]] entry 3 (unread_input) names: "unc_cfg_data[55]" is in the base only' $(ECO_DIR)/eco_config_changed.out
	@grep -F '[[crossing]] entry 3 (synchroniser) to: "*.u_peer_rst_sync.sync_stage2" is in the ECO only' \
	  $(ECO_DIR)/eco_config_changed.out
	@grep -F 'include: the same entries in another order, and here the order counts' $(ECO_DIR)/eco_config_changed.out
	@grep -F '[platform] lef: first entry "build/platform/asap7_tech_7m.lef" in the base' $(ECO_DIR)/eco_config_changed.out
	@grep -q "check_eco_config: 4 misses" $(ECO_DIR)/eco_config_changed.out
	@$(PYTHON) scripts/check_eco_config.py --base signoff/mdp.toml --eco $(ECO_CONFIG_CASES)/reordered.toml \
	  > $(ECO_DIR)/eco_config_reordered.out 2>&1 || { cat $(ECO_DIR)/eco_config_reordered.out; \
	  echo "check_eco_config failed a configuration whose lists are only in another order"; exit 1; }
	@test "$$(grep -c ': the same entries in another order$$' $(ECO_DIR)/eco_config_reordered.out)" -eq 10 || \
	  { cat $(ECO_DIR)/eco_config_reordered.out; echo "the reordered case does not reorder the 10 lists it should"; exit 1; }
	@echo "check_eco_config failed the drifted and changed configurations and passed the reordered one, as it must"

.PHONY: eco-check-count check-eco-count-bad-case eco-check-ir eco-check-ir-bad-case check-ir-eco-bad-case eco-check-timing check-timing-goals-bad-case check-eco-config check-eco-config-bad-case eco-ir eco-route-report eco-check-route eco-flow-timing eco-check-layout eco-ir-report eco-views \
  eco-check-views eco-check-views-bad-case eco-picture eco-integration-figures eco-views-copy signoff-eco
