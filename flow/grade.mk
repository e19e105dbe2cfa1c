# The 1.2 GHz speed grade of mdp (mdp_1200): the same RTL, outline, pins and
# SRAMs as the 1.067 GHz grade, built in a folder of its own with the
# constraints of constraints/mdp_grade.sdc at MDP_GRADE = 1200. The outline is
# the 1.067 GHz grade's, sized from that grade's netlist, and is not sized
# again from the grade's own.

GRADE := 1200
GRADE_DIR := $(BUILD)/g$(GRADE)
GRADE_VIEWS := views/$(GRADE)
# Pinned, so that the grade's layout repeats exactly; with the 1.067 GHz
# flow at 8 threads beside it, the two fill the machine.
GRADE_THREADS := 7

# The grade's bench and netlist runs take its period; the own IR check takes
# the specified SRAM load scaled with frequency (1.8 and 2.2 mW at 1.067 GHz)
# and holds both loads to the 2.5% that release 1.2 left to the block.
GRADE_PERIOD_NS := 0.8333
GRADE_MACRO_MW := fakeregfile_128x64 2.02 fakeram_256x64 2.47
GRADE_IR_LIMIT_PCT := 2.5

GRADE_SUBMAKE = $(MAKE) --no-print-directory MDP_GRADE=$(GRADE) THREADS=$(GRADE_THREADS) \
  SYNTH_DIR=$(GRADE_DIR)/synth FLOW_DIR=$(GRADE_DIR)/flow SIZE_NETLIST=$(SYNTH_DIR)/$(TOP).v \
  VIEW_DIR=$(GRADE_DIR)/views IR_DIR=$(GRADE_DIR)/ir INTEGRATION_DIR=$(GRADE_DIR)/integration \
  TB_PERIOD=+period_ns=$(GRADE_PERIOD_NS) IR_MACRO_MW="$(GRADE_MACRO_MW)" IR_LIMIT_PCT=$(GRADE_IR_LIMIT_PCT) \
  IR_JUDGE_FLAGS=--limit-views SIGNOFF_CONFIG=signoff/mdp_$(GRADE).toml VIEWS_COPY_DIR=$(GRADE_VIEWS) \
  SCAN_NETLIST=$(GRADE_DIR)/flow/final.v XCHECK_NETLIST=$(GRADE_DIR)/flow/final.v

# The grade's stages, after the 1.067 GHz grade's synthesis, whose netlist
# sizes the outline
grade-synth grade-place grade-report grade-route grade-final: $(SYNTH_STAMP)
	$(GRADE_SUBMAKE) $(patsubst grade-%,%,$@)

grade-path-classes-placed: grade-place
	$(GRADE_SUBMAKE) path-classes-placed

grade-signoff-early: grade-place
	$(GRADE_SUBMAKE) signoff-early

grade-route-report grade-check-route grade-flow-timing grade-check-layout grade-check-floorplan grade-views \
  grade-views-copy grade-check-views grade-integration-figures grade-check-ir grade-ir-report grade-netlist-xcheck \
  grade-netlist-scan grade-path-classes-final: grade-final
	$(GRADE_SUBMAKE) $(patsubst grade-%,%,$@)

# The grade's sign-off: its flow to GDS, the project's own checks on it, then
# the sign-off command on signoff/mdp_1200.toml. The configuration's frozen
# check starts at the 1.067 GHz grade's final DEF, whose outline and pins are
# release 1.1's, so that layout is built first.
signoff-$(GRADE): $(SYNTH_STAMP) $(FLOW_DIR)/9_final.stamp
	$(GRADE_SUBMAKE) signoff

# The small picture of the grade's final layout, as runs/layout.png is of the
# 1.067 GHz grade's
runs/layout-$(GRADE).png: grade-final scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py --def $(GRADE_DIR)/flow/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) -o $@

.PHONY: grade-synth grade-place grade-report grade-route grade-final grade-route-report grade-check-route \
  grade-flow-timing grade-check-layout grade-check-floorplan grade-views grade-views-copy grade-check-views \
  grade-integration-figures grade-check-ir grade-ir-report grade-netlist-xcheck grade-netlist-scan grade-signoff-early \
  signoff-$(GRADE)
