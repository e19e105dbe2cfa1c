# Testbench: event files from the reference model and the bench runs

SIM_VERILATOR ?= verilator
TB_BUILD := $(BUILD)/tb
TB_THREADS ?= 4
TB_PERIOD := +period_ns=0.9372
TB_RUNS := smoke random_1 random_2 workload violations lqfull flush predict config fifofull core_reset uncore_reset hoist oldest suppress_oldest age_wrap
TB_DIRECTED := smoke violations lqfull flush predict config fifofull core_reset uncore_reset hoist
TB_DEPTHS := 32 76 96
TB_BAD := smoke_bad_output smoke_bad_commit fifofull_bad_hint fifofull_bad_ready
TB_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_MODELS := models/fakeregfile_128x64.v models/fakeram_256x64.v tb/kit_cells.sv
TB_BODY := tb/mdp_tb_body.svh
TB_VERILATOR_FLAGS := --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb

# Each run passes when its last line is BENCH PASS, ahead of the simulator's own closing report.
define tb_run
	@mkdir -p $(dir $(3)); \
	start=$$(date +%s.%N); \
	$(1) $(2) $(TB_PERIOD) > $(3) 2>&1; \
	end=$$(date +%s.%N); \
	if [ "$$(grep -v '^- ' $(3) | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; fi; \
	printf "%-40s %s %6.2f s\n" "$(2)" $$verdict $$(echo "$$end - $$start" | bc); \
	[ $$verdict = pass ] || echo "$(2)" >> $(TB_BUILD)/failed
endef

.PHONY: cases bench bench-verilator bench-depth bench-bad

cases:
	$(PYTHON) model/reference/gen_cases.py --out tests/cases $(TB_RUNS)
	$(PYTHON) model/reference/gen_cases.py --out tests/cases --bad $(TB_BAD)
	$(foreach depth,$(TB_DEPTHS),$(PYTHON) model/reference/gen_cases.py --depth $(depth) --out tests/cases/depth$(depth) $(TB_DIRECTED)$(newline))

$(TB_BUILD)/verilator/mdp_tb: tb/mdp_tb.sv $(TB_BODY) $(TB_MODELS) $(TB_RTL)
	@mkdir -p $(TB_BUILD)/verilator
	$(SIM_VERILATOR) $(TB_VERILATOR_FLAGS) --top-module mdp_tb $(TB_MODELS) $(TB_RTL) tb/mdp_tb.sv \
		--Mdir $(TB_BUILD)/verilator -o mdp_tb > $(TB_BUILD)/verilator.log 2>&1 || (tail -20 $(TB_BUILD)/verilator.log; false)

$(TB_BUILD)/depth%/mdp_depth_tb: tb/mdp_depth_tb.sv $(TB_BODY) $(TB_MODELS) $(TB_RTL)
	@mkdir -p $(TB_BUILD)/depth$*
	$(SIM_VERILATOR) $(TB_VERILATOR_FLAGS) --top-module mdp_depth_tb -GDEPTH=$* $(TB_MODELS) $(TB_RTL) \
		tb/mdp_depth_tb.sv --Mdir $(TB_BUILD)/depth$* -o mdp_depth_tb > $(TB_BUILD)/depth$*.log 2>&1 || \
		(tail -20 $(TB_BUILD)/depth$*.log; false)

bench-verilator: $(TB_BUILD)/verilator/mdp_tb
	@rm -f $(TB_BUILD)/failed
	$(foreach run,$(TB_RUNS),$(call tb_run,$<,+case=$(run),$(TB_BUILD)/verilator/$(run).log)$(newline))
	@grep FIGURE $(TB_BUILD)/verilator/workload.log
	@[ ! -f $(TB_BUILD)/failed ] || (echo "failed: $$(cat $(TB_BUILD)/failed | tr '\n' ' ')"; false)

bench-depth: $(foreach depth,$(TB_DEPTHS),$(TB_BUILD)/depth$(depth)/mdp_depth_tb)
	@rm -f $(TB_BUILD)/failed
	$(foreach depth,$(TB_DEPTHS),$(foreach run,$(TB_DIRECTED),$(call tb_run,$(TB_BUILD)/depth$(depth)/mdp_depth_tb,+case=$(run),$(TB_BUILD)/depth$(depth)/$(run).log)$(newline)))
	@[ ! -f $(TB_BUILD)/failed ] || (echo "failed: $$(cat $(TB_BUILD)/failed | tr '\n' ' ')"; false)

# The corrupted cases must fail: an expected prediction, an early commit for the protocol
# checker, an expected hint word, and a full window that starts before the FIFO can be full.
bench-bad: $(TB_BUILD)/verilator/mdp_tb
	@for run in $(TB_BAD); do \
		$< +case=$$run $(TB_PERIOD) > $(TB_BUILD)/verilator/$$run.log 2>&1; \
		if [ "$$(grep -v '^- ' $(TB_BUILD)/verilator/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "$$run passed but must fail"; exit 1; \
		fi; \
		grep -m 1 MISMATCH $(TB_BUILD)/verilator/$$run.log || (echo "$$run failed without a mismatch"; exit 1); \
	done

# The simulator's command comes from the tools include: it takes a file list and a top module.
$(TB_BUILD)/files.f: design.json
	@mkdir -p $(TB_BUILD)
	@echo $(TB_MODELS) $(TB_RTL) tb/mdp_tb.sv | tr ' ' '\n' > $@

bench: $(TB_BUILD)/files.f
	@[ -n "$(SIM_RTL_RUN)" ] || (echo "SIM_RTL_RUN is not defined by the tools include"; false)
	@rm -f $(TB_BUILD)/failed
	$(foreach run,$(TB_RUNS),$(call tb_run,$(call SIM_RTL_RUN,$<,mdp_tb),+case=$(run),$(TB_BUILD)/sim/$(run).log)$(newline))
	@[ ! -f $(TB_BUILD)/failed ] || (echo "failed: $$(cat $(TB_BUILD)/failed | tr '\n' ' ')"; false)

define newline


endef

# Netlist runs in the simulator: unknown control outputs after reset, and a scan shift
# through every chain. The kit's Verilog has RVT cells only, so every cell model is
# written from the Liberty functions into the build folder.
XCHECK_NETLIST ?= $(BUILD)/synth/mdp.v
NETLIST_BUILD := $(TB_BUILD)/netlist
NETLIST_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_*.lib*)
NETLIST_MODELS := models/fakeregfile_128x64.v models/fakeram_256x64.v

# $(1) netlist, $(2) run name, $(3) bench top, $(4) more files
define netlist_run
	@mkdir -p $(NETLIST_BUILD)/$(2)
	$(PYTHON) scripts/liberty_models.py --netlist $(1) --lib $(NETLIST_LIBS) --out $(NETLIST_BUILD)/$(2)/cells.v
	@echo $(NETLIST_BUILD)/$(2)/cells.v $(NETLIST_MODELS) $(1) $(4) | tr ' ' '\n' > $(NETLIST_BUILD)/$(2)/files.f
	$(call SIM_NETLIST_RUN,$(NETLIST_BUILD)/$(2)/files.f,$(3)) > $(NETLIST_BUILD)/$(2)/sim.log 2>&1; \
		echo "exit $$?" >> $(NETLIST_BUILD)/$(2)/sim.log
endef

.PHONY: netlist-xcheck netlist-xcheck-bad

netlist-xcheck:
	$(call netlist_run,$(XCHECK_NETLIST),xcheck,mdp_xcheck_tb,tb/mdp_xcheck_tb.sv)
	@grep -E "unknown|iss_ready|XCHECK" $(NETLIST_BUILD)/xcheck/sim.log | head -8
	@grep -q "^XCHECK PASS" $(NETLIST_BUILD)/xcheck/sim.log && grep -q "^exit 0" $(NETLIST_BUILD)/xcheck/sim.log

# The core reset synchronizer cut from its pin leaves the core domain unknown, so this must fail.
netlist-xcheck-bad:
	@mkdir -p $(NETLIST_BUILD)
	$(PYTHON) scripts/netlist_fault.py --netlist $(XCHECK_NETLIST) --instance 'u_core_reset_sync\.reset_stage' --pin RESETN \
		--value "1'b1" --all --out $(NETLIST_BUILD)/mdp_no_reset.v
	$(call netlist_run,$(NETLIST_BUILD)/mdp_no_reset.v,xcheck_bad,mdp_xcheck_tb,tb/mdp_xcheck_tb.sv)
	@grep -E "unknown|XCHECK" $(NETLIST_BUILD)/xcheck_bad/sim.log | head -4
	@if grep -q "^XCHECK PASS" $(NETLIST_BUILD)/xcheck_bad/sim.log; then echo "the netlist without core reset passed"; false; fi
	@grep -q "^XCHECK FAIL" $(NETLIST_BUILD)/xcheck_bad/sim.log

# The chain files of the stitching give each chain's length; the pattern is checked at
# scan_out after exactly that many shifts.
SCAN_NETLIST ?= $(BUILD)/flow/final.v
SCAN_CHAIN_DIR ?= $(BUILD)/flow/scan
SCAN_CUT_CHAIN := 05
SCAN_CUT_AT := 300

define scan_lengths
	@[ $$(ls $(SCAN_CHAIN_DIR)/chain_*.txt | wc -l) -eq 17 ] || (echo "expected 17 chain files in $(SCAN_CHAIN_DIR)"; false)
	@for f in $(SCAN_CHAIN_DIR)/chain_*.txt; do \
		echo "+length_$$(basename $$f .txt | sed 's/chain_//')=$$(grep -vc '^#' $$f)"; \
	done > $(NETLIST_BUILD)/$(1)/lengths.f
endef

.PHONY: netlist-scan netlist-scan-bad

netlist-scan:
	@mkdir -p $(NETLIST_BUILD)/scan
	$(call scan_lengths,scan)
	$(call netlist_run,$(SCAN_NETLIST),scan,mdp_scan_tb,tb/mdp_scan_tb.sv -f $(NETLIST_BUILD)/scan/lengths.f)
	@grep -E "^chain|SCAN" $(NETLIST_BUILD)/scan/sim.log
	@grep -q "^SCAN PASS" $(NETLIST_BUILD)/scan/sim.log && grep -q "^exit 0" $(NETLIST_BUILD)/scan/sim.log

# One flop of one chain loses its scan input, so this must fail.
netlist-scan-bad:
	@mkdir -p $(NETLIST_BUILD)/scan_bad
	$(call scan_lengths,scan_bad)
	$(PYTHON) scripts/netlist_fault.py --netlist $(SCAN_NETLIST) --pin SI --value "1'b0" --out $(NETLIST_BUILD)/mdp_cut_scan.v \
		--instance "^$$($(PYTHON) -c "import re, sys; n = open('$(SCAN_CHAIN_DIR)/chain_$(SCAN_CUT_CHAIN).txt').read().split(chr(10))[$(SCAN_CUT_AT)]; print(re.escape(n.replace(chr(92), '')))")\$$"
	$(call netlist_run,$(NETLIST_BUILD)/mdp_cut_scan.v,scan_bad,mdp_scan_tb,tb/mdp_scan_tb.sv -f $(NETLIST_BUILD)/scan_bad/lengths.f)
	@grep -E "^chain $(SCAN_CUT_CHAIN)|SCAN" $(NETLIST_BUILD)/scan_bad/sim.log
	@if grep -q "^SCAN PASS" $(NETLIST_BUILD)/scan_bad/sim.log; then echo "the cut chain passed"; false; fi
	@grep -q "^SCAN FAIL" $(NETLIST_BUILD)/scan_bad/sim.log
