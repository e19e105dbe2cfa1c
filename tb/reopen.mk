# Link reopen testbench on the current and the released RTL

REOPEN_BUILD = $(BUILD)/reopen
REOPEN_TRIALS ?= 1000
REOPEN_DELAY_PS ?= 935
REOPEN_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
REOPEN_MODELS := models/fakeregfile_128x64.v models/fakeram_256x64.v tb/kit_cells.sv
# The RTL of releases 1.1 to 1.3, which raises up one edge after the clear
REOPEN_RELEASED_COMMIT := 1c53e09
REOPEN_HEAD = $(REOPEN_BUILD)/released_rtl

# $(1) run name, $(2) prefix of the RTL files, $(3) plusargs
define reopen_run
	@mkdir -p $(REOPEN_BUILD)/$(1)
	@echo $(REOPEN_MODELS) $(addprefix $(2),$(REOPEN_RTL)) tb/mdp_reopen_tb.sv | tr ' ' '\n' > $(REOPEN_BUILD)/$(1)/files.f
	$(call SIM_RTL_RUN,$(REOPEN_BUILD)/$(1)/files.f,mdp_reopen_tb) +seed=1 +trials=$(REOPEN_TRIALS) $(3) \
		> $(REOPEN_BUILD)/$(1)/sim.log 2>&1; echo "exit $$?" >> $(REOPEN_BUILD)/$(1)/sim.log
	@grep "^REOPEN trials" $(REOPEN_BUILD)/$(1)/sim.log || (tail -5 $(REOPEN_BUILD)/$(1)/sim.log; echo "$(1): no summary"; false)
endef

define reopen_pass
	@grep -q "^REOPEN PASS" $(REOPEN_BUILD)/$(1)/sim.log && grep -q "^exit 0" $(REOPEN_BUILD)/$(1)/sim.log || \
		(echo "$(1): the reopen check failed"; false)
endef

# A run on a bad input passes only on the stale words that it must report
define reopen_stale
	@grep -q "^REOPEN FAIL" $(REOPEN_BUILD)/$(1)/sim.log && grep -Eq "stale words [1-9]" $(REOPEN_BUILD)/$(1)/sim.log || \
		(echo "$(1): no stale word was reported"; false)
	@echo "$(1): stale words reported, as they must be"
endef

.PHONY: reopen-head reopen-bench reopen-bench-released reopen-bench-sanity

reopen-head:
	@rm -rf $(REOPEN_HEAD)
	@for file in $(REOPEN_RTL); do \
		mkdir -p $(REOPEN_HEAD)/$$(dirname $$file); \
		git show $(REOPEN_RELEASED_COMMIT):$$file > $(REOPEN_HEAD)/$$file || exit 1; \
	done

# The handshake needs no minimum reset width of its own, so the short runs
# take core resets from 0.3 ns up to the interface's 7.6 ns. From 7.6 ns on,
# the released RTL clears its pointers inside its own reset and raises up two
# core edges later or more, and only a shorter reset leaves the single edge
# between them. The pointer path is 1000 ps in the short runs, the
# constrained 935 ps and 65 ps of clock skew, which the constraints leave out.
REOPEN_SHORT := +pointer_delay_ps=1000 +reset_min_ps=300 +reset_max_ps=7600

reopen-bench:
	$(call reopen_run,current,,+pointer_delay_ps=$(REOPEN_DELAY_PS))
	$(call reopen_run,current_short,,$(REOPEN_SHORT))
	$(call reopen_pass,current)
	$(call reopen_pass,current_short)

reopen-bench-released: reopen-head
	$(call reopen_run,released_short,$(REOPEN_HEAD)/,$(REOPEN_SHORT))
	$(call reopen_stale,released_short)

# Without the delay both RTLs must pass
reopen-bench-sanity: reopen-head
	$(call reopen_run,current_nodelay,,+pointer_delay_ps=0)
	$(call reopen_run,released_nodelay,$(REOPEN_HEAD)/,+pointer_delay_ps=0)
	$(call reopen_pass,current_nodelay)
	$(call reopen_pass,released_nodelay)
