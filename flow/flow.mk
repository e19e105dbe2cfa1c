# Synthesis, floorplan, scan, power grid and placement of mdp

TOP := mdp
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(BUILD)/platform
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMP := $(PYTHON) scripts/stamp.py

# Make starts a stage when any of these is newer, and the stamp then decides
# by content whether it runs.
FLOW_MAKEFILES := flow/flow.mk tools/tools.mk

# Design sources and constraints
ifeq ($(wildcard design.json),)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
else
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
endif
SDC_FILE ?= constraints/mdp_func.sdc
# The mode file sources these
SDC_SOURCED := constraints/mdp_grade.sdc constraints/mdp_common.sdc constraints/mdp_crossings.sdc
SDC_HELPER_DIR ?= /opt/signoff

# Kit views: slow corner, LVT and SLVT
LIB_DIR := $(KIT_DIR)/lib/NLDM
VT_TAGS := L SL
VT_NAMES := LVT SLVT
CELL_LIBS := $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
FAST_CELL_LIBS := $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
# The boundary driver of the constraints is an RVT buffer, which is read but
# never placed.
DRIVER_LIB := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
FAST_DRIVER_LIB := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
MACRO_NAMES := fakeregfile_128x64 fakeram_256x64
MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lef/$(m).lef)
TECH_LEF := $(PLATFORM_DIR)/asap7_tech_7m.lef

# Flops without a scan twin, and SLVT sequential cells (flops stay LVT)
DONT_USE := *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFLQN* \
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# Speed grade of the constraints (constraints/mdp_grade.sdc): empty for the
# 1.067 GHz grade, 1200 for the 1.2 GHz grade
MDP_GRADE ?=
GRADE_SETTINGS := $(if $(MDP_GRADE),flow/settings_$(MDP_GRADE).tcl)
export MDP_GRADE DONT_USE TOP KIT_DIR PLATFORM_DIR SYNTH_DIR FLOW_DIR TECH_LEF CELL_LEFS MACRO_LEFS SDC_FILE SDC_HELPER_DIR
export SLOW_LIBS := $(CELL_LIBS) $(DRIVER_LIB) $(MACRO_LIBS)
# The SRAM views are typical only and serve both corners.
export FAST_LIBS := $(FAST_CELL_LIBS) $(FAST_DRIVER_LIB) $(MACRO_LIBS)
export NETLIST := $(SYNTH_DIR)/$(TOP).v

$(PLATFORM_DIR) $(SYNTH_DIR) $(FLOW_DIR):
	mkdir -p $@

# Seven-layer stack
PLATFORM_STAMP := $(PLATFORM_DIR)/platform.stamp
$(PLATFORM_STAMP): scripts/setup_stack.py $(FLOW_MAKEFILES) | $(PLATFORM_DIR)
	$(STAMP) $@ --in scripts/setup_stack.py $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/setRC.tcl \
	  $(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/KLayout/asap7.lyt $(KIT_DIR)/KLayout/asap7.lyp \
	  --out $(TECH_LEF) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/make_tracks.tcl \
	  -- $(PYTHON) scripts/setup_stack.py --kit $(KIT_DIR) --out $(PLATFORM_DIR)

platform: $(PLATFORM_STAMP)

# Synthesis
SYNTH_STAMP := $(SYNTH_DIR)/synth.stamp
$(SYNTH_STAMP): $(RTL_FILES) $(SDC_FILE) $(SDC_SOURCED) $(SYNTH_SCRIPT) $(FLOW_MAKEFILES) | $(SYNTH_DIR)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL under rtl/"; exit 1; }
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) \
	SYNTH_SDC_DIR=$(SDC_HELPER_DIR) LQ_DEPTH=$(LQ_DEPTH) \
	$(STAMP) $@ --in $(RTL_FILES) $(SDC_FILE) $(SDC_SOURCED) $(SYNTH_SCRIPT) \
	  --env SYNTH_LIBS SYNTH_DONT_USE LQ_DEPTH MDP_GRADE \
	  --out $(NETLIST) --log $(SYNTH_DIR)/synth.log -- $(SYNTH)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_STAMP)

# Core size from the netlist. A speed grade takes the outline of the
# 1.067 GHz grade and names that grade's netlist here.
SIZE_NETLIST ?= $(NETLIST)
SIZE_STAMP := $(FLOW_DIR)/size.stamp
$(SIZE_STAMP): $(SYNTH_STAMP) $(SIZE_NETLIST) scripts/floorplan_size.py scripts/settings.py flow/settings.tcl $(FLOW_MAKEFILES) | $(FLOW_DIR)
	$(STAMP) $@ --in $(SIZE_NETLIST) scripts/floorplan_size.py scripts/settings.py flow/settings.tcl $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $(FLOW_DIR)/size.tcl $(FLOW_DIR)/size.json \
	  -- $(PYTHON) scripts/floorplan_size.py --netlist $(SIZE_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings flow/settings.tcl --out-tcl $(FLOW_DIR)/size.tcl --out-json $(FLOW_DIR)/size.json
	@cat $(FLOW_DIR)/size.json

size: $(SIZE_STAMP)

# Layout stages: name, script, previous stamp, further prerequisites, hashed
# inputs, further outputs
PLATFORM_FILES := $(TECH_LEF) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/make_tracks.tcl
define layout_stage
$(FLOW_DIR)/$(1).stamp: $(3) flow/$(2) flow/settings.tcl flow/open.tcl $(GRADE_SETTINGS) $(4) $(FLOW_MAKEFILES) | $(FLOW_DIR)
	STAGE=$(1) $(STAMP) $$@ --in $(filter-out %.stamp,$(3) $(4)) $(5) $(SDC_SOURCED) $(PLATFORM_FILES) flow/$(2) flow/settings.tcl flow/open.tcl $(GRADE_SETTINGS) \
	  --env THREADS SLOW_LIBS FAST_LIBS DONT_USE MDP_GRADE --out $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def $(6) \
	  --log $(FLOW_DIR)/$(1).log -- $(PNR) flow/$(2)
endef

$(eval $(call layout_stage,1_floorplan,floorplan.tcl,$(PLATFORM_STAMP) $(SIZE_STAMP),$(SDC_FILE),$(NETLIST) $(FLOW_DIR)/size.tcl))
$(eval $(call layout_stage,2_scan,scan_swap.tcl,$(FLOW_DIR)/1_floorplan.stamp,$(SDC_FILE),$(FLOW_DIR)/1_floorplan.odb,$(FLOW_DIR)/nonscan.txt))
$(eval $(call layout_stage,3_pdn,pdn.tcl,$(FLOW_DIR)/2_scan.stamp,flow/supply_metal.tcl flow/eco_ir_metal.tcl,$(FLOW_DIR)/2_scan.odb))
SCAN_CHAINS := $(foreach chain,00 01 02 03 04 05 06 07 08 09 10 11 12 13 14 15 16,$(FLOW_DIR)/scan/chain_$(chain).txt)
$(eval $(call layout_stage,4_place,place.tcl,$(FLOW_DIR)/3_pdn.stamp,$(SDC_FILE) flow/scan_stitch.tcl,$(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/size.tcl,$(SCAN_CHAINS)))

$(eval $(call layout_stage,6_cts,cts.tcl,$(FLOW_DIR)/4_place.stamp,$(SDC_FILE),$(FLOW_DIR)/4_place.odb))
$(eval $(call layout_stage,7_route,route.tcl,$(FLOW_DIR)/6_cts.stamp,$(SDC_FILE),$(FLOW_DIR)/6_cts.odb,$(FLOW_DIR)/7_route/drc.rpt))

# Parasitics of a routed layout, extracted from its DEF with the kit's rules
# by the extraction tool of the tools include
RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
export RCX_RULES
define extract_stage
$(FLOW_DIR)/$(1).spef.stamp: $(FLOW_DIR)/$(2) flow/extract.tcl $(FLOW_MAKEFILES) | $(FLOW_DIR)
	STAGE=$(1)_extract EXTRACT_STAGE=$(1) $$(STAMP) $$@ --in $(FLOW_DIR)/$(1).def $(RCX_RULES) $(PLATFORM_FILES) flow/extract.tcl \
	  --env THREADS SLOW_LIBS CELL_LEFS MACRO_LEFS --out $(FLOW_DIR)/$(1).spef \
	  --log $(FLOW_DIR)/$(1)_extract.log -- $$(EXTRACT) flow/extract.tcl
endef
$(eval $(call extract_stage,7_route,7_route.stamp))
$(eval $(call extract_stage,final,9_final.stamp))

# The ECO repairs where the routed layout's own parasitics show a violation,
# then twice more on the parasitics of the wires that it routed again. On the
# 1.067 GHz layout of the age-group select the second pass left one net,
# rerouted round the south band, 55 ps over its slew limit.
define eco_stage
$(FLOW_DIR)/$(1).stamp: $(FLOW_DIR)/$(2).stamp $(FLOW_DIR)/$(2).spef.stamp flow/eco.tcl flow/settings.tcl flow/open.tcl $(GRADE_SETTINGS) $(SDC_FILE) $(FLOW_MAKEFILES) | $(FLOW_DIR)
	STAGE=$(1) ECO_FROM=$(2) $$(STAMP) $$@ --in $(SDC_FILE) $(SDC_SOURCED) $(FLOW_DIR)/$(2).odb $(FLOW_DIR)/$(2).spef $(PLATFORM_FILES) flow/eco.tcl \
	  flow/settings.tcl flow/open.tcl $(GRADE_SETTINGS) --env THREADS SLOW_LIBS FAST_LIBS DONT_USE MDP_GRADE ECO_FROM \
	  --out $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def --log $(FLOW_DIR)/$(1).log -- $$(PNR) flow/eco.tcl
endef
$(eval $(call eco_stage,8_eco,7_route))
$(eval $(call extract_stage,8_eco,8_eco.stamp))
$(eval $(call eco_stage,8_eco2,8_eco))
$(eval $(call extract_stage,8_eco2,8_eco2.stamp))
$(eval $(call eco_stage,8_eco3,8_eco2))

# Supply metal after routing, for a grade whose settings ask for it
$(eval $(call layout_stage,8_metal,metal.tcl,$(FLOW_DIR)/8_eco3.stamp,flow/supply_metal.tcl flow/eco_ir_metal.tcl,$(FLOW_DIR)/8_eco3.odb flow/supply_metal.tcl flow/eco_ir_metal.tcl))

$(FLOW_DIR)/9_final.stamp: $(FLOW_DIR)/8_metal.stamp flow/final.tcl flow/settings.tcl flow/open.tcl $(GRADE_SETTINGS) $(FLOW_MAKEFILES) | $(FLOW_DIR)
	STAGE=9_final $(STAMP) $@ --in $(FLOW_DIR)/8_metal.odb $(PLATFORM_FILES) flow/final.tcl flow/settings.tcl flow/open.tcl $(GRADE_SETTINGS) \
	  --env THREADS SLOW_LIBS FAST_LIBS DONT_USE MDP_GRADE --out $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v \
	  --log $(FLOW_DIR)/9_final.log -- $(PNR) flow/final.tcl

# GDS of the final layout, with the kit's cell layouts; the SRAM views have
# no layout and stay empty cells.
CELL_GDS := $(foreach vt,$(VT_TAGS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_STAMP := $(FLOW_DIR)/gds.stamp
$(GDS_STAMP): $(FLOW_DIR)/9_final.stamp scripts/stream_gds.py $(FLOW_MAKEFILES)
	$(STAMP) $@ --in $(FLOW_DIR)/final.def scripts/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --out $(FLOW_DIR)/final.gds --log $(FLOW_DIR)/gds.log -- \
	  $(PYTHON) scripts/stream_gds.py --def $(FLOW_DIR)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty '^fake(ram|regfile)_' \
	  --top $(TOP) --out $(FLOW_DIR)/final.gds

floorplan: $(FLOW_DIR)/1_floorplan.stamp
scan: $(FLOW_DIR)/2_scan.stamp
pdn: $(FLOW_DIR)/3_pdn.stamp
place: $(FLOW_DIR)/4_place.stamp
cts: $(FLOW_DIR)/6_cts.stamp
route: $(FLOW_DIR)/7_route.stamp
eco: $(FLOW_DIR)/8_metal.stamp
gds: $(GDS_STAMP)
final: $(FLOW_DIR)/9_final.stamp $(GDS_STAMP) $(FINAL_PICTURE_STAMP)

# Reports and pictures of the placed design
REPORT_STAMP := $(FLOW_DIR)/5_report.stamp
PICTURE_STAMP := $(FLOW_DIR)/5_picture.stamp
$(REPORT_STAMP): $(FLOW_DIR)/4_place.stamp flow/report.tcl flow/open.tcl $(GRADE_SETTINGS) flow/settings.tcl $(SDC_FILE) $(FLOW_MAKEFILES)
	STAGE=5_report $(STAMP) $@ --in $(FLOW_DIR)/4_place.odb flow/report.tcl flow/open.tcl $(GRADE_SETTINGS) flow/settings.tcl $(SDC_FILE) $(SDC_SOURCED) \
	  --env THREADS SLOW_LIBS DONT_USE MDP_GRADE --out $(FLOW_DIR)/5_report/timing.rpt $(FLOW_DIR)/5_report/summary.rpt \
	  --log $(FLOW_DIR)/5_report.log -- $(PNR) flow/report.tcl

$(PICTURE_STAMP): $(FLOW_DIR)/4_place.stamp flow/picture.tcl $(FLOW_MAKEFILES)
	PICTURE_DEF=$(FLOW_DIR)/4_place.def PICTURE_DIR=$(FLOW_DIR)/5_report \
	$(STAMP) $@ --in $(FLOW_DIR)/4_place.def flow/picture.tcl \
	  --out $(FLOW_DIR)/5_report/placed.png \
	  --log $(FLOW_DIR)/5_picture.log -- $(VIEWER) flow/picture.tcl

report: $(REPORT_STAMP) $(PICTURE_STAMP)
	@cat $(FLOW_DIR)/5_report/summary.rpt

# Picture of the final layout
FINAL_PICTURE_STAMP := $(FLOW_DIR)/final_picture.stamp
$(FINAL_PICTURE_STAMP): $(FLOW_DIR)/9_final.stamp flow/picture.tcl $(FLOW_MAKEFILES)
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_DIR=$(FLOW_DIR) PICTURE_NAME=final.png \
	$(STAMP) $@ --in $(FLOW_DIR)/final.def flow/picture.tcl --out $(FLOW_DIR)/final.png \
	  --log $(FLOW_DIR)/final_picture.log -- $(VIEWER) flow/picture.tcl

picture: $(FINAL_PICTURE_STAMP)

# The small picture of the final layout that runs/ keeps: cells coloured by
# unit, macros and the M6 and M7 straps
runs/layout.png: $(FLOW_DIR)/9_final.stamp scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py --def $(FLOW_DIR)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) -o $@

# A unit renamed in a copy of the final DEF must leave its cells grey and fail
check-picture-bad-case: $(FLOW_DIR)/9_final.stamp
	sed 's/u_lfst\./u_lastst./g' $(FLOW_DIR)/final.def > $(FLOW_DIR)/picture_bad.def
	@if $(PYTHON) scripts/unit_picture.py --def $(FLOW_DIR)/picture_bad.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  -o $(FLOW_DIR)/picture_bad.png > $(FLOW_DIR)/picture_bad.out 2>&1; then \
	  cat $(FLOW_DIR)/picture_bad.out; echo "unit_picture passed a DEF with a renamed unit"; exit 1; fi
	@grep -q "FAIL .* cells stand under u_lastst, which is no unit of the picture" $(FLOW_DIR)/picture_bad.out
	@grep -q "FAIL no cell is named under u_lfst" $(FLOW_DIR)/picture_bad.out
	@rm -f $(FLOW_DIR)/picture_bad.def
	@echo "unit_picture failed the DEF with a renamed unit, as it must"

# Checks and timing of the routed design
ROUTE_REPORT_STAMP := $(FLOW_DIR)/route_report.stamp
$(ROUTE_REPORT_STAMP): $(FLOW_DIR)/9_final.stamp $(FLOW_DIR)/final.spef.stamp flow/route_report.tcl flow/open.tcl $(GRADE_SETTINGS) flow/settings.tcl $(SDC_FILE) $(FLOW_MAKEFILES)
	STAGE=route_report $(STAMP) $@ --in $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/route_report.tcl flow/open.tcl $(GRADE_SETTINGS) flow/settings.tcl $(SDC_FILE) $(SDC_SOURCED) \
	  $(PLATFORM_FILES) --env THREADS SLOW_LIBS FAST_LIBS DONT_USE MDP_GRADE --out $(FLOW_DIR)/route_report/checks.rpt \
	  --log $(FLOW_DIR)/route_report.log -- $(PNR) flow/route_report.tcl

route-report: $(ROUTE_REPORT_STAMP)
	@cat $(FLOW_DIR)/route_report/checks.rpt

# The landing rule on the routed flow: no unconstrained endpoint, constraint
# that matches nothing, illegal macro, open supply or unrouted net, and no
# router violation or negative slack that signoff/pending does not list
check-route: $(ROUTE_REPORT_STAMP)
	$(PYTHON) scripts/check_flow_reports.py --checks $(FLOW_DIR)/route_report/checks.rpt \
	  --logs $(FLOW_DIR)/route_report.log --pending signoff/pending

check-route-bad-case: | $(FLOW_DIR)
	@if $(PYTHON) scripts/check_flow_reports.py --checks tests/cases/route_checks_bad.rpt \
	  --logs tests/cases/route_checks_bad_log.txt --pending tests/cases/route_checks_pending.txt > $(FLOW_DIR)/route_checks_bad.out 2>&1; then \
	  cat $(FLOW_DIR)/route_checks_bad.out; echo "check_flow_reports passed a bad case"; exit 1; fi
	@grep -q "FAIL every constraint matches something (1 warnings" $(FLOW_DIR)/route_checks_bad.out
	@grep -q "FAIL router violations: 3" $(FLOW_DIR)/route_checks_bad.out
	@grep -q "FAIL pins over their slew limit at either corner: 2" $(FLOW_DIR)/route_checks_bad.out
	@grep -q "FAIL worst hold slack: -4" $(FLOW_DIR)/route_checks_bad.out
	@grep -q "PASS worst setup slack: -12, listed in pending" $(FLOW_DIR)/route_checks_bad.out
	@echo "check_flow_reports failed the bad case, as it must"

# Layout targets on the final design; the limits are the specification's.
GRID_SHARE_LIMIT := 25
SLVT_SHARE_LIMIT := 28
check-layout: $(FLOW_DIR)/9_final.stamp
	$(PYTHON) scripts/check_grid_share.py --def $(FLOW_DIR)/final.def --lef $(TECH_LEF) --layers M6 M7 --limit $(GRID_SHARE_LIMIT)
	$(PYTHON) scripts/check_vt_share.py --def $(FLOW_DIR)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) --limit $(SLVT_SHARE_LIMIT)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/final.def --start-def $(FLOW_DIR)/3_pdn.def \
	  --settings flow/settings.tcl --size $(FLOW_DIR)/size.json --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --nonscan $(FLOW_DIR)/nonscan.txt --chains $(FLOW_DIR)/scan --routed

check-layout-bad-cases: $(PLATFORM_STAMP) | $(FLOW_DIR)
	@if $(PYTHON) scripts/check_grid_share.py --def tests/cases/grid_share_dense.def --lef $(TECH_LEF) \
	  --layers M6 M7 --limit $(GRID_SHARE_LIMIT) > $(FLOW_DIR)/grid_share_dense.out 2>&1; then \
	  cat $(FLOW_DIR)/grid_share_dense.out; echo "check_grid_share passed a dense grid"; exit 1; fi
	@grep -q "FAIL supply grid takes .* of the M6 tracks" $(FLOW_DIR)/grid_share_dense.out
	@grep -q "FAIL supply grid takes .* of the M7 tracks" $(FLOW_DIR)/grid_share_dense.out
	@if $(PYTHON) scripts/check_vt_share.py --def tests/cases/vt_share_high.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --limit $(SLVT_SHARE_LIMIT) > $(FLOW_DIR)/vt_share_high.out 2>&1; then \
	  cat $(FLOW_DIR)/vt_share_high.out; echo "check_vt_share passed a high SLVT share"; exit 1; fi
	@grep -q "FAIL SLVT cells are 75.0% of the logic cells" $(FLOW_DIR)/vt_share_high.out
	@echo "check_grid_share and check_vt_share failed their bad cases, as they must"

SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/mdp.toml
# --record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

# Constraints and taps of the placed design, as sign-off reads them
signoff-early: $(FLOW_DIR)/4_place.stamp
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.def

# Sign-off from a clean checkout: the flow to GDS, the project's own layout
# and flow checks, then the sign-off command on the final files
signoff: final
	@failed=""; \
	$(MAKE) --no-print-directory check-layout || failed="$$failed check-layout"; \
	$(MAKE) --no-print-directory check-route || failed="$$failed check-route"; \
	$(MAKE) --no-print-directory flow-timing || failed="$$failed flow-timing"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory check-stack || failed="$$failed check-stack"; \
	$(MAKE) --no-print-directory netlist-xcheck XCHECK_NETLIST=$(FLOW_DIR)/final.v || failed="$$failed netlist-xcheck"; \
	$(MAKE) --no-print-directory netlist-scan || failed="$$failed netlist-scan"; \
	$(MAKE) --no-print-directory check-ir || failed="$$failed check-ir"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	$(MAKE) --no-print-directory check-views || failed="$$failed check-views"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/4_place.stamp
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/4_place.def --start-def $(FLOW_DIR)/3_pdn.def \
	  --settings flow/settings.tcl --size $(FLOW_DIR)/size.json --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --nonscan $(FLOW_DIR)/nonscan.txt

# With a frozen width other than the layout's, the check must fail on the
# outline
check-floorplan-frozen-bad-case: $(FLOW_DIR)/4_place.stamp
	sed 's/^set frozen_core_width .*/set frozen_core_width 255.96/' flow/settings.tcl > $(FLOW_DIR)/settings_frozen_bad.tcl
	@if $(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/4_place.def --start-def $(FLOW_DIR)/3_pdn.def \
	  --settings $(FLOW_DIR)/settings_frozen_bad.tcl --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --nonscan $(FLOW_DIR)/nonscan.txt > $(FLOW_DIR)/frozen_bad.out 2>&1; then \
	  cat $(FLOW_DIR)/frozen_bad.out; echo "check_floorplan passed an outline other than the frozen one"; exit 1; fi
	@grep "FAIL core width is the 255.96 um frozen at RTL freeze" $(FLOW_DIR)/frozen_bad.out
	@echo "check_floorplan failed the outline against another frozen width, as it must"

# The check must fail on a pin on an edge of the notch, and name that miss
check-floorplan-bad-case: $(PLATFORM_STAMP) | $(FLOW_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/pin_in_notch.def --settings flow/settings.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(FLOW_DIR)/pin_in_notch.out 2>&1; then \
	  cat $(FLOW_DIR)/pin_in_notch.out; echo "check_floorplan passed a pin in the notch"; exit 1; fi
	@grep "FAIL no pin on the edges facing the notch (1 found)" $(FLOW_DIR)/pin_in_notch.out
	@grep "FAIL east pins on the east edge" $(FLOW_DIR)/pin_in_notch.out
	@echo "check_floorplan failed the pin in the notch, as it must"

# Placed timing at the slow corner against this step's limit: 5% of the
# core period (47 ps)
PLACED_WNS_LIMIT_PS ?= -47
check-placed-timing: $(REPORT_STAMP)
	@$(PYTHON) -c "import sys; figures = dict(line.split() for line in open('$(FLOW_DIR)/5_report/summary.rpt')); \
	  wns = float(figures['wns_ps']); print(f'placed wns {wns} ps, tns {figures[\"tns_ps\"]} ps, limit $(PLACED_WNS_LIMIT_PS) ps'); \
	  sys.exit(0 if wns >= $(PLACED_WNS_LIMIT_PS) else 1)"

.PHONY: platform synth size floorplan scan pdn place cts route eco gds final picture report route-report check-route check-route-bad-case flow-timing \
  check-layout check-layout-bad-cases check-picture-bad-case signoff signoff-early check-floorplan check-floorplan-bad-case check-floorplan-frozen-bad-case check-placed-timing

# Setup and hold of the final layout in every mode at the slow and fast
# corners, each in a session of its own, on the flow's extraction
TIMING_MODES := func shift capture
TIMING_CORNERS := slow fast
TIMING_STAMPS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(FLOW_DIR)/timing/$(mode)_$(corner).stamp))
$(FLOW_DIR)/timing/%.stamp: $(FLOW_DIR)/9_final.stamp $(FLOW_DIR)/final.spef.stamp flow/timing.tcl $(SDC_FILE) $(SDC_SOURCED) \
  constraints/mdp_shift.sdc constraints/mdp_capture.sdc constraints/mdp_test.sdc $(FLOW_MAKEFILES)
	@mkdir -p $(FLOW_DIR)/timing
	STAGE=timing TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(STAMP) $@ --in $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/timing.tcl constraints/*.sdc \
	  --env SLOW_LIBS FAST_LIBS TIMING_MODE TIMING_CORNER MDP_GRADE --out $(FLOW_DIR)/timing/$*.txt --log $(FLOW_DIR)/timing/$*.log -- $(PNR) flow/timing.tcl

flow-timing: $(TIMING_STAMPS)
	@for stamp in $(TIMING_STAMPS); do echo "$$(basename $$stamp .stamp) $$(tr '\n' ' ' < $${stamp%.stamp}.txt)"; done

# Worst setup path of each class of the core clock, placed (estimated wires)
# and final (extracted), for the speed grade's budgets (doc/constraints.rst)
$(FLOW_DIR)/path_classes_%.rpt: flow/path_classes.tcl flow/settings.tcl $(SDC_FILE) $(SDC_SOURCED)
	CLASS_STAGE=$* $(PNR) flow/path_classes.tcl > $(FLOW_DIR)/path_classes_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/path_classes_$*.log; false)
	@cat $@

path-classes-placed: $(FLOW_DIR)/4_place.stamp
	@rm -f $(FLOW_DIR)/path_classes_placed.rpt
	$(MAKE) --no-print-directory $(FLOW_DIR)/path_classes_placed.rpt

path-classes-final: $(FLOW_DIR)/9_final.stamp $(FLOW_DIR)/final.spef.stamp
	@rm -f $(FLOW_DIR)/path_classes_final.rpt
	$(MAKE) --no-print-directory $(FLOW_DIR)/path_classes_final.rpt

.PHONY: path-classes-placed path-classes-final
