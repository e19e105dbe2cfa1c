# Release 1.4: status and clear (opcode 0x08) as a functional ECO on the
# final layouts of release 1.2 (1.067 GHz) and release 1.3 (1.2 GHz). The
# released sources stay as they are. The patches in eco/status_clear apply to
# a copy in the build folder, which is simulated and synthesized, and whose
# netlists are the references of the ECO layouts.

CLEAR_DIR := $(BUILD)/clear
CLEAR_SRC := $(CLEAR_DIR)/src
CLEAR_PATCHES := eco/status_clear
CLEAR_COPIED := rtl tb model/reference tests/cases
CLEAR_SOURCES := $(sort $(foreach folder,$(CLEAR_COPIED),$(wildcard $(folder)/*.*))) $(wildcard $(CLEAR_PATCHES)/*)
CLEAR_RTL := $(addprefix $(CLEAR_SRC)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
CLEAR_MAKEFILES := $(FLOW_MAKEFILES) flow/clear.mk

# Patched copy
$(CLEAR_DIR)/copy.stamp: $(CLEAR_SOURCES) scripts/eco_copy.py $(CLEAR_MAKEFILES)
	$(PYTHON) scripts/eco_copy.py --series $(CLEAR_PATCHES)/series --out $(CLEAR_SRC) $(CLEAR_COPIED)
	touch $@

$(CLEAR_RTL): $(CLEAR_DIR)/copy.stamp

clear-copy: $(CLEAR_DIR)/copy.stamp

.PHONY: clear-copy

# Synthesis of the copy at each grade's constraints. These netlists are the
# references of the ECO layouts (files.synth and equivalence); the layouts
# themselves are not built from them.
CLEAR_SYNTH_DIR := $(CLEAR_DIR)/synth
CLEAR_1200_SYNTH_DIR := $(CLEAR_DIR)/g1200/synth
CLEAR_SYNTH_STAMP := $(CLEAR_SYNTH_DIR)/synth.stamp
CLEAR_1200_SYNTH_STAMP := $(CLEAR_1200_SYNTH_DIR)/synth.stamp

ifneq ($(SYNTH_DIR),$(CLEAR_SYNTH_DIR))
ifneq ($(SYNTH_DIR),$(CLEAR_1200_SYNTH_DIR))
$(CLEAR_SYNTH_STAMP): $(CLEAR_DIR)/copy.stamp $(CLEAR_MAKEFILES)
	$(MAKE) --no-print-directory SYNTH_DIR=$(CLEAR_SYNTH_DIR) RTL_FILES="$(CLEAR_RTL)" $@

$(CLEAR_1200_SYNTH_STAMP): $(CLEAR_DIR)/copy.stamp $(CLEAR_MAKEFILES)
	$(MAKE) --no-print-directory MDP_GRADE=1200 THREADS=$(GRADE_THREADS) SYNTH_DIR=$(CLEAR_1200_SYNTH_DIR) \
	  RTL_FILES="$(CLEAR_RTL)" $@
endif
endif

clear-synth: $(CLEAR_SYNTH_STAMP)

clear-1200-synth: $(CLEAR_1200_SYNTH_STAMP)

.PHONY: clear-synth clear-1200-synth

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
