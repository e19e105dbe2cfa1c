# Layout ECO of status and clear on the final layouts of releases 1.2 and
# 1.3, with its sign-off targets and the bench runs of its netlists. It needs
# the IR ECO's layout (flow/eco_ir.mk) and the patched copy (flow/clear.mk),
# and is not part of the build: the layouts that it starts at are no longer
# built.

# Layout ECO, one folder for each grade. Each starts at its release's final
# layout, which its own target builds: release 1.2's (make eco-ir) and
# release 1.3's (make grade-final).
CLEAR_ECO_DIR := $(CLEAR_DIR)/flow
CLEAR_1200_ECO_DIR := $(CLEAR_DIR)/g1200/flow
CLEAR_1200_START_DIR := $(BUILD)/g1200/flow
CLEAR_PLACED_FILES := 3_pdn.def size.json nonscan.txt

ifneq ($(FLOW_DIR),$(CLEAR_ECO_DIR))
ifneq ($(FLOW_DIR),$(CLEAR_1200_ECO_DIR))
$(CLEAR_ECO_DIR) $(CLEAR_1200_ECO_DIR):
	mkdir -p $@

# The stage's stamp takes the name of the flow's last stage, so that the
# project's checks run on the ECO layout with FLOW_DIR set to its folder.
$(CLEAR_ECO_DIR)/9_final.stamp: $(ECO_DIR)/9_final.stamp flow/eco_clear.tcl flow/settings.tcl flow/open.tcl $(SDC_FILE) \
  $(CLEAR_MAKEFILES) | $(CLEAR_ECO_DIR)
	STAGE=eco_clear FLOW_DIR=$(ECO_DIR) CLEAR_ECO_DIR=$(CLEAR_ECO_DIR) $(STAMP) $@ --in $(ECO_DIR)/final.odb \
	  $(PLATFORM_FILES) flow/eco_clear.tcl flow/settings.tcl flow/open.tcl $(SDC_FILE) $(SDC_SOURCED) \
	  --env THREADS SLOW_LIBS FAST_LIBS DONT_USE CLEAR_ECO_DIR MDP_GRADE \
	  --out $(CLEAR_ECO_DIR)/final.odb $(CLEAR_ECO_DIR)/final.def $(CLEAR_ECO_DIR)/final.v \
	  $(CLEAR_ECO_DIR)/eco_clear/summary.rpt $(CLEAR_ECO_DIR)/eco_clear/paths_placed.rpt \
	  --log $(CLEAR_ECO_DIR)/eco_clear.log -- $(PNR) flow/eco_clear.tcl
	cp $(addprefix $(ECO_DIR)/,$(CLEAR_PLACED_FILES)) $(CLEAR_ECO_DIR)/
	rm -rf $(CLEAR_ECO_DIR)/scan && cp -r $(ECO_DIR)/scan $(CLEAR_ECO_DIR)/scan
	@cat $(CLEAR_ECO_DIR)/eco_clear/summary.rpt

$(CLEAR_1200_ECO_DIR)/9_final.stamp: grade-final flow/eco_clear.tcl flow/settings.tcl flow/settings_1200.tcl flow/open.tcl \
  $(SDC_FILE) $(CLEAR_MAKEFILES) | $(CLEAR_1200_ECO_DIR)
	STAGE=eco_clear MDP_GRADE=1200 FLOW_DIR=$(CLEAR_1200_START_DIR) CLEAR_ECO_DIR=$(CLEAR_1200_ECO_DIR) $(STAMP) $@ \
	  --in $(CLEAR_1200_START_DIR)/final.odb $(PLATFORM_FILES) flow/eco_clear.tcl flow/settings.tcl flow/settings_1200.tcl \
	  flow/open.tcl $(SDC_FILE) $(SDC_SOURCED) --env THREADS SLOW_LIBS FAST_LIBS DONT_USE CLEAR_ECO_DIR MDP_GRADE \
	  --out $(CLEAR_1200_ECO_DIR)/final.odb $(CLEAR_1200_ECO_DIR)/final.def $(CLEAR_1200_ECO_DIR)/final.v \
	  $(CLEAR_1200_ECO_DIR)/eco_clear/summary.rpt $(CLEAR_1200_ECO_DIR)/eco_clear/paths_placed.rpt \
	  --log $(CLEAR_1200_ECO_DIR)/eco_clear.log -- $(PNR) flow/eco_clear.tcl
	cp $(addprefix $(CLEAR_1200_START_DIR)/,$(CLEAR_PLACED_FILES)) $(CLEAR_1200_ECO_DIR)/
	rm -rf $(CLEAR_1200_ECO_DIR)/scan && cp -r $(CLEAR_1200_START_DIR)/scan $(CLEAR_1200_ECO_DIR)/scan
	@cat $(CLEAR_1200_ECO_DIR)/eco_clear/summary.rpt

$(CLEAR_ECO_DIR)/final.spef.stamp $(CLEAR_1200_ECO_DIR)/final.spef.stamp: %/final.spef.stamp: %/9_final.stamp flow/extract.tcl \
  $(CLEAR_MAKEFILES)
	STAGE=clear_extract EXTRACT_STAGE=final FLOW_DIR=$* $(STAMP) $@ --in $*/final.def $(RCX_RULES) $(PLATFORM_FILES) \
	  flow/extract.tcl --env THREADS SLOW_LIBS CELL_LEFS MACRO_LEFS --out $*/final.spef --log $*/final_extract.log \
	  -- $(EXTRACT) flow/extract.tcl
endif
endif

# The project's own targets on the ECO layouts: the stamps of the ECO folders
# count as made (-o), so nothing before them runs again there, and as new
# (-W), so that every later stage asks its stamp whether its inputs changed.
CLEAR_SUBMAKE = $(MAKE) --no-print-directory FLOW_DIR=$(CLEAR_ECO_DIR) VIEW_DIR=$(CLEAR_DIR)/views \
  IR_DIR=$(CLEAR_DIR)/ir INTEGRATION_DIR=$(CLEAR_DIR)/integration -o $(CLEAR_ECO_DIR)/4_place.stamp \
  -o $(CLEAR_ECO_DIR)/9_final.stamp -o $(CLEAR_ECO_DIR)/final.spef.stamp \
  -W $(CLEAR_ECO_DIR)/9_final.stamp -W $(CLEAR_ECO_DIR)/final.spef.stamp \
  SCAN_NETLIST=$(CLEAR_ECO_DIR)/final.v SCAN_CHAIN_DIR=$(CLEAR_ECO_DIR)/scan XCHECK_NETLIST=$(CLEAR_ECO_DIR)/final.v \
  VIEWS_COPY_DIR=views/clear
CLEAR_1200_SUBMAKE = $(MAKE) --no-print-directory MDP_GRADE=1200 THREADS=$(GRADE_THREADS) FLOW_DIR=$(CLEAR_1200_ECO_DIR) \
  VIEW_DIR=$(CLEAR_DIR)/g1200/views IR_DIR=$(CLEAR_DIR)/g1200/ir INTEGRATION_DIR=$(CLEAR_DIR)/g1200/integration \
  -o $(CLEAR_1200_ECO_DIR)/4_place.stamp -o $(CLEAR_1200_ECO_DIR)/9_final.stamp \
  -o $(CLEAR_1200_ECO_DIR)/final.spef.stamp -W $(CLEAR_1200_ECO_DIR)/9_final.stamp \
  -W $(CLEAR_1200_ECO_DIR)/final.spef.stamp SIZE_NETLIST=$(SYNTH_DIR)/$(TOP).v \
  SCAN_NETLIST=$(CLEAR_1200_ECO_DIR)/final.v SCAN_CHAIN_DIR=$(CLEAR_1200_ECO_DIR)/scan \
  XCHECK_NETLIST=$(CLEAR_1200_ECO_DIR)/final.v TB_PERIOD=+period_ns=$(GRADE_PERIOD_NS) \
  IR_MACRO_MW="$(GRADE_MACRO_MW)" IR_LIMIT_PCT=$(GRADE_IR_LIMIT_PCT) IR_JUDGE_FLAGS=--limit-views \
  VIEWS_COPY_DIR=views/1200_clear

clear-eco: $(CLEAR_ECO_DIR)/9_final.stamp $(CLEAR_ECO_DIR)/final.spef.stamp
	$(CLEAR_SUBMAKE) gds

clear-1200-eco: $(CLEAR_1200_ECO_DIR)/9_final.stamp $(CLEAR_1200_ECO_DIR)/final.spef.stamp
	$(CLEAR_1200_SUBMAKE) gds

CLEAR_CHECKS := route-report check-route flow-timing check-layout check-stack views check-views views-copy ir-report \
  integration-figures netlist-xcheck netlist-scan picture
$(addprefix clear-,$(CLEAR_CHECKS)): clear-eco
	$(CLEAR_SUBMAKE) $(patsubst clear-%,%,$@)

$(addprefix clear-1200-,$(CLEAR_CHECKS)): clear-1200-eco
	$(CLEAR_1200_SUBMAKE) $(patsubst clear-1200-%,%,$@)

# Timing goals of each ECO on the flow's own extraction: the release's setup
# goal at the slow corner, and 8 ps of hold at every corner, in every mode
CLEAR_SETUP_GOAL_PS := 60
CLEAR_1200_SETUP_GOAL_PS := 12
CLEAR_HOLD_GOAL_PS := 8
clear-check-timing: clear-flow-timing
	$(PYTHON) scripts/check_timing_goals.py --timing $(CLEAR_ECO_DIR)/timing/*_slow.txt $(CLEAR_ECO_DIR)/timing/*_fast.txt \
	  --setup-min-ps $(CLEAR_SETUP_GOAL_PS) --hold-min-ps $(CLEAR_HOLD_GOAL_PS)

clear-1200-check-timing: clear-1200-flow-timing
	$(PYTHON) scripts/check_timing_goals.py --timing $(CLEAR_1200_ECO_DIR)/timing/*_slow.txt \
	  $(CLEAR_1200_ECO_DIR)/timing/*_fast.txt --setup-min-ps $(CLEAR_1200_SETUP_GOAL_PS) --hold-min-ps $(CLEAR_HOLD_GOAL_PS)

# The own IR check holds both loads to the release's 2.5% per rail.
clear-check-ir: clear-eco
	$(CLEAR_SUBMAKE) IR_LIMIT_PCT=$(ECO_IR_GOAL_PCT) IR_JUDGE_FLAGS=--limit-views check-ir

clear-1200-check-ir: clear-1200-eco
	$(CLEAR_1200_SUBMAKE) check-ir

.PHONY: clear-eco clear-1200-eco $(addprefix clear-,$(CLEAR_CHECKS)) $(addprefix clear-1200-,$(CLEAR_CHECKS)) \
  clear-check-timing clear-1200-check-timing clear-check-ir clear-1200-check-ir

# The pictures of the ECO layouts, with the new cells marked
runs/layout-clear.png: clear-eco scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py --def $(CLEAR_ECO_DIR)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) --mark eco_clear_ -o $@

runs/layout-1200-clear.png: clear-1200-eco scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py --def $(CLEAR_1200_ECO_DIR)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) --mark eco_clear_ -o $@

# Sign-off of each ECO layout: its own checks, then the command on its own
# configuration, whose [frozen] table starts at its release's final layout
SIGNOFF_CLEAR_FLAGS ?=
signoff-clear: clear-eco $(CLEAR_SYNTH_STAMP)
	@failed=""; \
	$(MAKE) --no-print-directory clear-check-layout || failed="$$failed clear-check-layout"; \
	$(MAKE) --no-print-directory clear-check-route || failed="$$failed clear-check-route"; \
	$(MAKE) --no-print-directory clear-check-timing || failed="$$failed clear-check-timing"; \
	$(MAKE) --no-print-directory clear-check-ir || failed="$$failed clear-check-ir"; \
	$(MAKE) --no-print-directory clear-netlist-xcheck || failed="$$failed clear-netlist-xcheck"; \
	$(MAKE) --no-print-directory clear-netlist-scan || failed="$$failed clear-netlist-scan"; \
	$(MAKE) --no-print-directory clear-equivalence || failed="$$failed clear-equivalence"; \
	$(MAKE) --no-print-directory clear-released-cases CLEAR_NETLIST=$(CLEAR_ECO_DIR)/final.v || failed="$$failed clear-released-cases"; \
	$(MAKE) --no-print-directory clear-views || failed="$$failed clear-views"; \
	$(MAKE) --no-print-directory clear-check-views || failed="$$failed clear-check-views"; \
	$(SIGNOFF) run signoff/mdp_clear.toml $(SIGNOFF_CLEAR_FLAGS) || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "make signoff-clear: failed:$$failed"; exit 1; fi

signoff-1200-clear: clear-1200-eco $(CLEAR_1200_SYNTH_STAMP)
	@failed=""; \
	$(MAKE) --no-print-directory clear-1200-check-layout || failed="$$failed clear-1200-check-layout"; \
	$(MAKE) --no-print-directory clear-1200-check-route || failed="$$failed clear-1200-check-route"; \
	$(MAKE) --no-print-directory clear-1200-check-timing || failed="$$failed clear-1200-check-timing"; \
	$(MAKE) --no-print-directory clear-1200-check-ir || failed="$$failed clear-1200-check-ir"; \
	$(MAKE) --no-print-directory clear-1200-netlist-xcheck || failed="$$failed clear-1200-netlist-xcheck"; \
	$(MAKE) --no-print-directory clear-1200-netlist-scan || failed="$$failed clear-1200-netlist-scan"; \
	$(MAKE) --no-print-directory clear-1200-equivalence || failed="$$failed clear-1200-equivalence"; \
	$(MAKE) --no-print-directory clear-released-cases CLEAR_NETLIST=$(CLEAR_1200_ECO_DIR)/final.v \
	  TB_PERIOD=+period_ns=$(GRADE_PERIOD_NS) || failed="$$failed clear-released-cases"; \
	$(MAKE) --no-print-directory clear-1200-views || failed="$$failed clear-1200-views"; \
	$(MAKE) --no-print-directory clear-1200-check-views || failed="$$failed clear-1200-check-views"; \
	$(SIGNOFF) run signoff/mdp_1200_clear.toml $(SIGNOFF_CLEAR_FLAGS) || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "make signoff-1200-clear: failed:$$failed"; exit 1; fi

.PHONY: signoff-clear signoff-1200-clear

# Each ECO configuration must be its release's but for its own parts: its
# files, its [frozen] table, which starts at the release's final DEF and
# keeps placement, clock tree, pins, pin order and outline, its goals and its
# views.
CLEAR_FROZEN_KEEP := placement clock_tree pins pin_order outline
clear-check-config:
	$(PYTHON) scripts/check_eco_config.py --base signoff/mdp_eco.toml --eco signoff/mdp_clear.toml \
	  --start $(ECO_DIR)/final.def --keep $(CLEAR_FROZEN_KEEP)
	$(PYTHON) scripts/check_eco_config.py --base signoff/mdp_1200.toml --eco signoff/mdp_1200_clear.toml \
	  --start $(CLEAR_1200_START_DIR)/final.def --keep $(CLEAR_FROZEN_KEEP)

.PHONY: clear-check-config

# Cases on a netlist
# The runs go to the simulator with the cell models of the netlist runs. The first run writes the
# cell models and the others reuse them.
CLEAR_NETLIST ?=
CLEAR_RELEASED_NETLIST ?= $(ECO_DIR)/final.v
CLEAR_NETLIST_BUILD := $(CLEAR_BENCH)/netlist
CLEAR_NETLIST_RUNS = $(CLEAR_NETLIST_BUILD)/$(subst /,-,$(patsubst /%,%,$(abspath $(CLEAR_NETLIST))))

# $(1) folder of the runs, $(2) case, $(3) the first case; the files of the first run with the
# case's plusargs
define clear_netlist_case
	@start=$$(date +%s.%N); \
	sed 's#/$(3)\.f$$#/$(2).f#' $(1)/files.f > $(1)/$(2).files.f; \
	$(call SIM_NETLIST_RUN,$(1)/$(2).files.f,mdp_tb) > $(1)/$(2).log 2>&1; echo "exit $$?" >> $(1)/$(2).log; \
	end=$$(date +%s.%N); echo "$(2) $$(echo "$$end - $$start" | bc)" >> $(1)/times
endef

# $(1) netlist, $(2) folder, $(3) runs, $(4) bench and include folder, $(5) folder of the case files,
# empty for the bench's own
define clear_netlist_runs
	@$(if $(value SIM_NETLIST_RUN),true,echo "SIM_NETLIST_RUN is not defined by the tools include"; false)
	@rm -rf $(2) && mkdir -p $(2)
	@$(foreach run,$(3),echo $(if $(5),+file=$(5)/$(run).txt,+case=$(run)) $(TB_PERIOD) | tr ' ' '\n' > $(2)/$(run).f;)
	@date +%s.%N > $(2)/start
	$(call netlist_run,$(1),$(notdir $(2)),mdp_tb,$(4) -f $(2)/$(firstword $(3)).f)
	@mv $(2)/sim.log $(2)/$(firstword $(3)).log
	@echo "$(firstword $(3)) $$(echo "$$(date +%s.%N) - $$(cat $(2)/start)" | bc)" > $(2)/times
	$(foreach run,$(wordlist 2,$(words $(3)),$(3)),$(call clear_netlist_case,$(2),$(run),$(firstword $(3)))$(newline))
	@for run in $(3); do \
		if grep -q "^BENCH PASS" $(2)/$$run.log && grep -q "^exit 0" $(2)/$$run.log; then verdict=pass; else verdict=FAIL; fi; \
		printf "%-40s %s %7.1f s\n" "+case=$$run" $$verdict $$(grep "^$$run " $(2)/times | cut -d' ' -f2); \
		[ $$verdict = pass ] || echo $$run >> $(2)/failed; \
	done
endef

# The bench, its cases and the twelve runs of sign-off as released
clear-released-cases: NETLIST_BUILD := $(CLEAR_NETLIST_BUILD)
clear-released-cases:
	@[ -n "$(CLEAR_NETLIST)" ] && [ -f "$(CLEAR_NETLIST)" ] || (echo "CLEAR_NETLIST must name a netlist, not '$(CLEAR_NETLIST)'"; false)
	$(call clear_netlist_runs,$(CLEAR_NETLIST),$(CLEAR_NETLIST_RUNS),$(CLEAR_SIGNOFF_RUNS),tb/mdp_tb.sv -Itb)
	@echo "$(words $(CLEAR_SIGNOFF_RUNS)) runs on $(CLEAR_NETLIST) $(TB_PERIOD), $$(echo "$$(date +%s.%N) - $$(cat $(CLEAR_NETLIST_RUNS)/start)" | bc | cut -d. -f1) s with the cell models"
	@[ ! -f $(CLEAR_NETLIST_RUNS)/failed ] || (echo "failed: $$(cat $(CLEAR_NETLIST_RUNS)/failed | tr '\n' ' ')"; false)

# The rollback flop's input tied low loses every rollback, so smoke must fail on that netlist.
clear-released-cases-bad: NETLIST_BUILD := $(CLEAR_NETLIST_BUILD)
clear-released-cases-bad:
	@[ -n "$(CLEAR_NETLIST)" ] && [ -f "$(CLEAR_NETLIST)" ] || (echo "CLEAR_NETLIST must name a netlist, not '$(CLEAR_NETLIST)'"; false)
	@mkdir -p $(CLEAR_NETLIST_BUILD)
	$(PYTHON) scripts/netlist_fault.py --netlist $(CLEAR_NETLIST) --instance 'u_violation\.rbk_valid' --pin D \
		--out $(CLEAR_NETLIST_BUILD)/no_rollback.v
	$(call clear_netlist_runs,$(CLEAR_NETLIST_BUILD)/no_rollback.v,$(CLEAR_NETLIST_BUILD)/no_rollback,smoke,tb/mdp_tb.sv -Itb)
	@[ -f $(CLEAR_NETLIST_BUILD)/no_rollback/failed ] || (echo "smoke passed on the netlist without rollbacks"; false)
	@grep -m 1 MISMATCH $(CLEAR_NETLIST_BUILD)/no_rollback/smoke.log

# The copy's bench and its three changed cases on a netlist, for the function of the packet at gate
# level
clear-netlist-cases: NETLIST_BUILD := $(CLEAR_NETLIST_BUILD)
clear-netlist-cases: $(CLEAR_DIR)/copy.stamp
	@[ -n "$(CLEAR_NETLIST)" ] && [ -f "$(CLEAR_NETLIST)" ] || (echo "CLEAR_NETLIST must name a netlist, not '$(CLEAR_NETLIST)'"; false)
	$(call clear_netlist_runs,$(CLEAR_NETLIST),$(CLEAR_NETLIST_RUNS)-copy,$(CLEAR_CHANGED),$(CLEAR_SRC)/tb/mdp_tb.sv \
		-I$(CLEAR_SRC)/tb,$(CLEAR_SRC)/tests/cases)
	@grep -h "status and clear group" $(addprefix $(CLEAR_NETLIST_RUNS)-copy/,$(addsuffix .log,$(CLEAR_CHANGED)))
	@[ ! -f $(CLEAR_NETLIST_RUNS)-copy/failed ] || (echo "failed: $$(cat $(CLEAR_NETLIST_RUNS)-copy/failed | tr '\n' ' ')"; false)

# A released netlist ignores the packet, so each changed case must fail on it.
clear-netlist-cases-bad: NETLIST_BUILD := $(CLEAR_NETLIST_BUILD)
clear-netlist-cases-bad: $(CLEAR_DIR)/copy.stamp
	@[ -f "$(CLEAR_RELEASED_NETLIST)" ] || (echo "CLEAR_RELEASED_NETLIST must name a netlist, not '$(CLEAR_RELEASED_NETLIST)'"; false)
	$(call clear_netlist_runs,$(CLEAR_RELEASED_NETLIST),$(CLEAR_NETLIST_BUILD)/released-copy,$(CLEAR_CHANGED),\
		$(CLEAR_SRC)/tb/mdp_tb.sv -I$(CLEAR_SRC)/tb,$(CLEAR_SRC)/tests/cases)
	@for run in $(CLEAR_CHANGED); do \
		grep -qx $$run $(CLEAR_NETLIST_BUILD)/released-copy/failed 2>/dev/null || (echo "$$run passed on the released netlist"; exit 1); \
		grep -m 1 MISMATCH $(CLEAR_NETLIST_BUILD)/released-copy/$$run.log; \
	done

.PHONY: clear-released-cases clear-released-cases-bad clear-netlist-cases clear-netlist-cases-bad
