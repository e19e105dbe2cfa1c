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
