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

GRADE_SUBMAKE = $(MAKE) --no-print-directory MDP_GRADE=$(GRADE) THREADS=$(GRADE_THREADS) \
  SYNTH_DIR=$(GRADE_DIR)/synth FLOW_DIR=$(GRADE_DIR)/flow SIZE_NETLIST=$(SYNTH_DIR)/$(TOP).v \
  VIEW_DIR=$(GRADE_DIR)/views IR_DIR=$(GRADE_DIR)/ir INTEGRATION_DIR=$(GRADE_DIR)/integration

# The grade's stages, after the 1.067 GHz grade's synthesis, whose netlist
# sizes the outline
grade-synth grade-place grade-report grade-route grade-final: $(SYNTH_STAMP)
	$(GRADE_SUBMAKE) $(patsubst grade-%,%,$@)

grade-route-report grade-check-route grade-flow-timing grade-check-layout grade-check-floorplan grade-views \
  grade-check-views grade-integration-figures grade-signoff-early: grade-final
	$(GRADE_SUBMAKE) $(patsubst grade-%,%,$@)

.PHONY: grade-synth grade-place grade-report grade-route grade-final grade-route-report grade-check-route \
  grade-flow-timing grade-check-layout grade-check-floorplan grade-views grade-check-views grade-integration-figures \
  grade-signoff-early
