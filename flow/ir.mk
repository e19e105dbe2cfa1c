# Static IR drop of the final layout at the workload's activity, typical corner

IR_DIR := $(BUILD)/ir
IR_SIM_DIR := $(IR_DIR)/sim
IR_NETLIST ?= $(FLOW_DIR)/final.v
IR_DB ?= $(FLOW_DIR)/final.odb
IR_SPEF ?= $(FLOW_DIR)/final.spef
IR_SDC := constraints/mdp_func.sdc
IR_POWER_TOML := signoff/mdp.power.toml
IR_CASE := workload
IR_VCD := $(IR_SIM_DIR)/mdp_power.vcd
IR_VCD_SCOPE := mdp_power_tb/bench/dut
IR_LIMIT_PCT := 3

# The specification's estimate of each SRAM's power, in mW
IR_MACRO_MW := fakeregfile_128x64 1.8 fakeram_256x64 2.2

# The flow's slow-corner views, at the typical corner
IR_LIBS := $(subst _SS_,_TT_,$(CELL_LIBS) $(DRIVER_LIB)) $(MACRO_LIBS)

IR_ENV = IR_LIBS="$(IR_LIBS)" IR_SPEF=$(IR_SPEF) IR_SDC=$(IR_SDC) IR_VCD=$(IR_VCD) IR_VCD_SCOPE=$(IR_VCD_SCOPE) \
  IR_SIM_LOG=$(IR_SIM_DIR)/sim.log IR_SOURCES=$(IR_DIR)/sources.txt IR_MACRO_MW="$(IR_MACRO_MW)"
# Both loads are held to the limit: the specified one, and the SRAM views'
# own, at which the sign-off command judges.
IR_JUDGE_FLAGS ?= --limit-views
IR_JUDGE = $(PYTHON) scripts/check_ir.py --sources $(IR_DIR)/sources.txt --macro-mw $(IR_MACRO_MW) --limit $(IR_LIMIT_PCT) $(IR_JUDGE_FLAGS)

$(IR_DIR) $(IR_SIM_DIR):
	mkdir -p $@

# Workload run on the final netlist, with the cell models of the netlist runs
IR_CELLS_STAMP := $(IR_SIM_DIR)/cells.stamp
$(IR_CELLS_STAMP): $(FLOW_DIR)/9_final.stamp scripts/liberty_models.py flow/ir.mk | $(IR_SIM_DIR)
	$(STAMP) $@ --in $(IR_NETLIST) scripts/liberty_models.py $(NETLIST_LIBS) --out $(IR_SIM_DIR)/cells.v -- \
	  $(PYTHON) scripts/liberty_models.py --netlist $(IR_NETLIST) --lib $(NETLIST_LIBS) --out $(IR_SIM_DIR)/cells.v

IR_BENCH := tb/mdp_power_tb.sv tb/mdp_tb.sv tb/mdp_tb_body.svh tests/cases/$(IR_CASE).txt
IR_SIM_STAMP := $(IR_SIM_DIR)/sim.stamp
$(IR_SIM_STAMP): $(IR_CELLS_STAMP) $(IR_BENCH) $(NETLIST_MODELS) flow/ir.mk $(FLOW_MAKEFILES)
	@printf '%s\n' $(IR_SIM_DIR)/cells.v $(NETLIST_MODELS) $(IR_NETLIST) tb/mdp_tb.sv tb/mdp_power_tb.sv \
	  +case=$(IR_CASE) $(TB_PERIOD) +vcd=$(IR_VCD) > $(IR_SIM_DIR)/files.f
	$(STAMP) $@ --in $(IR_SIM_DIR)/files.f $(IR_SIM_DIR)/cells.v $(NETLIST_MODELS) $(IR_NETLIST) $(IR_BENCH) \
	  --out $(IR_VCD) --log $(IR_SIM_DIR)/sim.log -- $(call SIM_NETLIST_RUN,$(IR_SIM_DIR)/files.f,mdp_power_tb)
	@grep "^POWER WINDOW\|^FIGURE\|^BENCH" $(IR_SIM_DIR)/sim.log
	@grep -q "^BENCH PASS" $(IR_SIM_DIR)/sim.log || (echo "the workload run did not pass"; rm -f $@; false)
	@echo "dump: $(IR_VCD), $$(du -m $(IR_VCD) | cut -f1) MB"

ir-sim: $(IR_SIM_STAMP)

# Feed points and supply
$(IR_DIR)/sources.txt: $(IR_POWER_TOML) scripts/ir_sources.py flow/ir.mk | $(IR_DIR)
	$(PYTHON) scripts/ir_sources.py --power $(IR_POWER_TOML) --lib $(IR_LIBS) --out $@

# Both rails at both loads, with each layer's share in the drop
IR_LOADS_OUT := $(foreach load,spec views,$(foreach net,VDD VSS,$(IR_DIR)/$(load)/$(net).voltage.csv $(IR_DIR)/$(load)/$(net).em.csv))
IR_STAMP := $(IR_DIR)/ir_check.stamp
$(IR_STAMP): $(IR_SIM_STAMP) $(IR_DIR)/sources.txt $(FLOW_DIR)/9_final.stamp $(FLOW_DIR)/final.spef.stamp flow/ir_check.tcl \
  $(IR_SDC) $(SDC_SOURCED) flow/ir.mk $(FLOW_MAKEFILES)
	$(IR_ENV) IR_DB=$(IR_DB) IR_OUT=$(IR_DIR) IR_LAYERS=1 \
	$(STAMP) $@ --in $(IR_DB) $(IR_SPEF) $(IR_VCD) $(IR_SIM_DIR)/sim.log $(IR_DIR)/sources.txt $(IR_LIBS) flow/ir_check.tcl \
	  $(IR_SDC) $(SDC_SOURCED) $(PLATFORM_DIR)/setRC.tcl --env IR_LIBS IR_MACRO_MW IR_VCD_SCOPE IR_LAYERS THREADS MDP_GRADE \
	  --out $(IR_DIR)/power.rpt $(IR_DIR)/macros.rpt $(IR_DIR)/macros.txt $(IR_DIR)/physical.txt $(IR_DIR)/annotation.rpt \
	  $(IR_DIR)/VDD.vsrc $(IR_DIR)/VSS.vsrc $(IR_LOADS_OUT) --log $(IR_DIR)/ir_check.log -- $(PNR) flow/ir_check.tcl

check-ir: $(IR_STAMP)
	$(IR_JUDGE) --results $(IR_DIR)

# Where the drop builds up, for the grid's design
ir-report: $(IR_STAMP)
	$(PYTHON) scripts/ir_buildup.py --results $(IR_DIR) --sources $(IR_DIR)/sources.txt | tee $(IR_DIR)/buildup.txt

# Bad cases: the final layout with every second M6 strap of each rail and its
# vias taken out must fail on its drop figures. Counted from the first strap
# this takes the M6 straps under the VDD feed points and VDD fails; counted
# from the second it takes the VSS straps beside them and VSS fails. With
# every M6 strap taken out the grid falls apart and the check must fail on
# the rails that were not solved.
IR_BAD_DIR := $(IR_DIR)/bad
define ir_bad_case
	@rm -rf $(IR_BAD_DIR)/$(1) && mkdir -p $(IR_BAD_DIR)/$(1)
	$(2) IR_STRIP_DB_IN=$(IR_DB) IR_STRIP_DB_OUT=$(IR_BAD_DIR)/$(1)/final.odb \
	  $(PNR) scripts/ir_strip_straps.tcl > $(IR_BAD_DIR)/$(1)/strip.log 2>&1 || (tail -5 $(IR_BAD_DIR)/$(1)/strip.log; false)
	@grep "removed" $(IR_BAD_DIR)/$(1)/strip.log
	$(IR_ENV) IR_DB=$(IR_BAD_DIR)/$(1)/final.odb IR_OUT=$(IR_BAD_DIR)/$(1) $(PNR) flow/ir_check.tcl \
	  > $(IR_BAD_DIR)/$(1)/ir_check.log 2>&1 || echo "$(1): the layout tool stopped with an error"
	@if $(IR_JUDGE) --results $(IR_BAD_DIR)/$(1) > $(IR_BAD_DIR)/$(1)/check.out 2>&1; then \
	  cat $(IR_BAD_DIR)/$(1)/check.out; echo "check_ir passed the layout with supply straps removed ($(1))"; exit 1; fi
endef

check-ir-bad-case: $(IR_SIM_STAMP) $(IR_DIR)/sources.txt $(FLOW_DIR)/9_final.stamp $(FLOW_DIR)/final.spef.stamp
	$(call ir_bad_case,half_m6,IR_STRIP_LAYER=M6 IR_STRIP_EVERY=2 IR_STRIP_FIRST=0)
	@grep -E "^FAIL VDD drop at the (specified SRAM load|SRAM views' own load): .* mV" $(IR_BAD_DIR)/half_m6/check.out
	$(call ir_bad_case,half_m6_second,IR_STRIP_LAYER=M6 IR_STRIP_EVERY=2 IR_STRIP_FIRST=1)
	@grep -E "^FAIL VSS drop at the (specified SRAM load|SRAM views' own load): .* mV" $(IR_BAD_DIR)/half_m6_second/check.out
	$(call ir_bad_case,no_m6,IR_STRIP_LAYER=M6 IR_STRIP_EVERY=1)
	@grep "^FAIL tool run: IR RUN FAILED spec V[DS][DS]" $(IR_BAD_DIR)/no_m6/check.out
	@echo "check_ir failed the three layouts with M6 straps removed, as it must"

.PHONY: ir-sim check-ir ir-report check-ir-bad-case
