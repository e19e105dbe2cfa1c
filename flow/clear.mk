# Status and clear (opcode 0x08). The patches in eco/status_clear apply to a
# copy of the sources in the build folder, which is simulated and synthesized.
# The sources themselves stay as they are.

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
