# Hand-off views of the final mdp and their test

VIEW_DIR := $(BUILD)/views
VIEW_CHECK_DIR := $(VIEW_DIR)/check
VIEW_MODES := func shift capture
VIEW_CORNERS := ss ff tt
VIEW_FLAT_CORNERS := ss ff
VIEW_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
# Files that are committed under views/
VIEW_TEXT := mdp.lef $(foreach corner,$(VIEW_CORNERS),mdp_$(corner).lib) $(foreach mode,$(VIEW_MODES),mdp_$(mode).sdc)

# Typical corner, for the typical model only
TYPICAL_LIBS := $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $(MACRO_LIBS)

# Sessions read their corner's libraries from VIEW_LIBS, set from these.
export VIEW_LIBS_ss := $(SLOW_LIBS)
export VIEW_LIBS_ff := $(FAST_LIBS)
export VIEW_LIBS_tt := $(TYPICAL_LIBS)

VIEW_FINAL := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(PLATFORM_DIR)/setRC.tcl
VIEW_FINAL_STAMPS := $(FLOW_DIR)/9_final.stamp $(FLOW_DIR)/final.spef.stamp
SDC_ALL := $(wildcard constraints/*.sdc) $(SDC_HELPER_DIR)/sdc.tcl
KIT_LYT := $(KIT_DIR)/KLayout/asap7.lyt
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
POWER_SOURCES := signoff/mdp.power.toml
# Model against flat timing, per port and edge. The model is written by the
# same timer from the same parasitics and constraints, so the two differ only
# where a table is read between its points: the outputs' 10 fF load falls
# between load columns some 9 fF apart, and reading there in a straight line
# came within 0.9 ps of the timer's own delay. 2 ps leaves room for that and
# is a twenty-fifth of the 50 ps fault that the bad case plants.
VIEW_TOLERANCE_PS := 2

$(VIEW_DIR) $(VIEW_DIR)/raw $(VIEW_CHECK_DIR) $(VIEW_DIR)/bad:
	mkdir -p $@

# Stand-alone constraints, one session a mode
$(VIEW_DIR)/sdc_%.stamp: $(VIEW_FINAL_STAMPS) flow/views_sdc.tcl $(SDC_ALL) $(FLOW_MAKEFILES) flow/views.mk | $(VIEW_DIR)/raw
	VIEW_MODE=$* VIEW_SDC_SOURCE=constraints/mdp_$*.sdc VIEW_SDC_OUT=$(VIEW_DIR)/mdp_$*.sdc \
	VIEW_MODEL_SDC_OUT=$(VIEW_DIR)/raw/mdp_$*_model.sdc VIEW_LIBS="$$VIEW_LIBS_ss" \
	$(STAMP) $@ --in $(VIEW_FINAL) $(SDC_ALL) flow/views_sdc.tcl --env VIEW_MODE VIEW_LIBS THREADS \
	  --out $(VIEW_DIR)/mdp_$*.sdc $(VIEW_DIR)/raw/mdp_$*_model.sdc --log $(VIEW_DIR)/sdc_$*.log -- $(PNR) flow/views_sdc.tcl

# Worst slacks of each mode at the slow corner, committed and stand-alone
$(VIEW_CHECK_DIR)/sdc_%_committed.stamp: $(VIEW_FINAL_STAMPS) flow/views_sdc_check.tcl $(SDC_ALL) $(FLOW_MAKEFILES) flow/views.mk | $(VIEW_CHECK_DIR)
	VIEW_SDC=constraints/mdp_$*.sdc VIEW_FIGURES=$(VIEW_CHECK_DIR)/sdc_$*_committed.txt VIEW_LIBS="$$VIEW_LIBS_ss" \
	$(STAMP) $@ --in $(VIEW_FINAL) $(SDC_ALL) flow/views_sdc_check.tcl --env VIEW_SDC VIEW_LIBS THREADS \
	  --out $(VIEW_CHECK_DIR)/sdc_$*_committed.txt --log $(VIEW_CHECK_DIR)/sdc_$*_committed.log -- $(PNR) flow/views_sdc_check.tcl

$(VIEW_CHECK_DIR)/sdc_%_standalone.stamp: $(VIEW_DIR)/sdc_%.stamp flow/views_sdc_check.tcl $(FLOW_MAKEFILES) flow/views.mk | $(VIEW_CHECK_DIR)
	VIEW_SDC=$(VIEW_DIR)/mdp_$*.sdc VIEW_FIGURES=$(VIEW_CHECK_DIR)/sdc_$*_standalone.txt VIEW_LIBS="$$VIEW_LIBS_ss" \
	$(STAMP) $@ --in $(VIEW_FINAL) $(VIEW_DIR)/mdp_$*.sdc flow/views_sdc_check.tcl --env VIEW_SDC VIEW_LIBS THREADS \
	  --out $(VIEW_CHECK_DIR)/sdc_$*_standalone.txt --log $(VIEW_CHECK_DIR)/sdc_$*_standalone.log -- $(PNR) flow/views_sdc_check.tcl

# Abstract, supply wires and netlists
$(VIEW_DIR)/layout.stamp: $(VIEW_FINAL_STAMPS) flow/views_layout.tcl $(FLOW_MAKEFILES) flow/views.mk | $(VIEW_DIR)/raw
	VIEW_DIR=$(VIEW_DIR) VIEW_LIBS="$$VIEW_LIBS_ss" $(STAMP) $@ --in $(FLOW_DIR)/final.odb flow/views_layout.tcl --env VIEW_LIBS THREADS \
	  --out $(VIEW_DIR)/raw/mdp.lef $(VIEW_DIR)/raw/supply_wires.txt $(VIEW_DIR)/mdp.v $(VIEW_DIR)/mdp_physical.v \
	  --log $(VIEW_DIR)/layout.log -- $(PNR) flow/views_layout.tcl

$(VIEW_DIR)/lef.stamp: $(VIEW_DIR)/layout.stamp scripts/views_lef.py $(POWER_SOURCES) $(FLOW_MAKEFILES) flow/views.mk
	$(STAMP) $@ --in $(VIEW_DIR)/raw/mdp.lef $(VIEW_DIR)/raw/supply_wires.txt $(POWER_SOURCES) $(FLOW_DIR)/final.def \
	  scripts/views_lef.py --out $(VIEW_DIR)/mdp.lef -- \
	  $(PYTHON) scripts/views_lef.py --abstract $(VIEW_DIR)/raw/mdp.lef --supply-wires $(VIEW_DIR)/raw/supply_wires.txt \
	  --power $(POWER_SOURCES) --def $(FLOW_DIR)/final.def --out $(VIEW_DIR)/mdp.lef

# Timing models, one session a corner: with several corners loaded, the fast
# model would get the slow clock-to-output.
$(VIEW_DIR)/model_%.stamp: $(VIEW_FINAL_STAMPS) $(VIEW_DIR)/sdc_func.stamp flow/views.tcl scripts/views_liberty.py $(FLOW_MAKEFILES) flow/views.mk
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_MODEL_SDC=$(VIEW_DIR)/raw/mdp_func_model.sdc VIEW_LIBS="$$VIEW_LIBS_$*" \
	$(STAMP) $(VIEW_DIR)/raw/model_$*.stamp --in $(VIEW_FINAL) $(VIEW_DIR)/raw/mdp_func_model.sdc flow/views.tcl \
	  --env VIEW_CORNER VIEW_LIBS THREADS --out $(VIEW_DIR)/raw/mdp_$*.lib $(VIEW_DIR)/raw/mdp_$*.power \
	  --log $(VIEW_DIR)/model_$*.log -- $(PNR) flow/views.tcl
	$(STAMP) $@ --in $(VIEW_DIR)/raw/mdp_$*.lib $(VIEW_DIR)/raw/mdp_$*.power scripts/views_liberty.py \
	  --out $(VIEW_DIR)/mdp_$*.lib -- $(PYTHON) scripts/views_liberty.py --model $(VIEW_DIR)/raw/mdp_$*.lib \
	  --power $(VIEW_DIR)/raw/mdp_$*.power --corner $* --out $(VIEW_DIR)/mdp_$*.lib

# The GDS that sign-off judged, copied once nothing above M7 is found in it
$(VIEW_DIR)/gds.stamp: $(GDS_STAMP) scripts/check_views.py $(FLOW_MAKEFILES) flow/views.mk | $(VIEW_DIR)
	$(STAMP) $@ --in $(FLOW_DIR)/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyt $(KIT_LYT) scripts/check_views.py \
	  --out $(VIEW_DIR)/mdp.gds --log $(VIEW_DIR)/gds.log -- $(VIEW_PYTHON) scripts/check_views.py gds \
	  --gds $(FLOW_DIR)/final.gds --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --kit-lyt $(KIT_LYT) --out $(VIEW_DIR)/mdp.gds

# The kit has one extraction rule set, which serves every corner.
$(VIEW_DIR)/spef.stamp: $(FLOW_DIR)/final.spef.stamp $(FLOW_MAKEFILES) flow/views.mk | $(VIEW_DIR)
	$(STAMP) $@ --in $(FLOW_DIR)/final.spef --out $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/mdp_$(corner).spef) -- \
	  sh -c 'for corner in $(VIEW_CORNERS); do cp $(FLOW_DIR)/final.spef $(VIEW_DIR)/mdp_$$corner.spef || exit 1; done'

VIEW_STAMPS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/sdc_$(mode).stamp) $(VIEW_DIR)/lef.stamp \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/model_$(corner).stamp) $(VIEW_DIR)/gds.stamp $(VIEW_DIR)/spef.stamp
VIEW_SDC_CHECKS := $(foreach mode,$(VIEW_MODES),$(VIEW_CHECK_DIR)/sdc_$(mode)_committed.stamp $(VIEW_CHECK_DIR)/sdc_$(mode)_standalone.stamp)

# Each stand-alone SDC must time the final layout as its committed mode does.
views: $(VIEW_STAMPS) $(VIEW_SDC_CHECKS)
	@failed=0; for mode in $(VIEW_MODES); do \
	  $(PYTHON) scripts/check_views.py sdc --mode $$mode --committed $(VIEW_CHECK_DIR)/sdc_$${mode}_committed.txt \
	    --standalone $(VIEW_CHECK_DIR)/sdc_$${mode}_standalone.txt --log $(VIEW_CHECK_DIR)/sdc_$${mode}_standalone.log \
	    > $(VIEW_CHECK_DIR)/sdc_$$mode.out 2>&1 || failed=1; \
	  grep -v "^PASS" $(VIEW_CHECK_DIR)/sdc_$$mode.out | sed "s/^/$$mode SDC against the committed constraints: /"; \
	done; exit $$failed

# The small text views are committed; the copies must equal what make views writes.
VIEWS_COPY_DIR ?= views
views-copy: views
	mkdir -p $(VIEWS_COPY_DIR)
	cp $(addprefix $(VIEW_DIR)/,$(VIEW_TEXT)) $(VIEWS_COPY_DIR)/

# The test: the LEF and the models read afresh by OpenROAD itself and placed in
# a small top, cells placed and routed in the notch, the GDS's layers and
# notch, and the models against flat timing
VIEW_WRAPPER := tests/cases/mdp_views_wrapper.v
VIEW_WRAPPER_SDC := tests/cases/mdp_views_wrapper.sdc
VIEW_NOTCH_TOP := tests/cases/mdp_views_notch.v
OPEN_TOOL := $(VIEWER)
NOTCH_TOOL := $(VIEWER_TOOL) -threads 4 -no_init -no_splash -exit

# The abstract draws its outline on OVERLAP, a layer that neither the kit's
# technology LEF nor the stack's copy defines. Its readers get a copy with the
# layer added.
VIEW_TECH_LEF := $(VIEW_CHECK_DIR)/asap7_tech_7m_overlap.lef
VIEW_NOTCH_FILE := $(VIEW_CHECK_DIR)/notch.txt

$(VIEW_TECH_LEF) $(VIEW_NOTCH_FILE) &: $(PLATFORM_STAMP) $(FLOW_DIR)/9_final.stamp scripts/check_views.py | $(VIEW_CHECK_DIR)
	$(PYTHON) scripts/check_views.py tech --tech-lef $(TECH_LEF) --def $(FLOW_DIR)/final.def \
	  --out $(VIEW_TECH_LEF) --notch-out $(VIEW_NOTCH_FILE)

# $(1) corner, $(2) LEF, $(3) Liberty model, $(4) report
define view_read
	@echo "$(OPEN_TOOL) flow/check_views.tcl: $(1), $(2), $(3)"
	@VIEW_CORNER=$(1) VIEW_LEF=$(2) VIEW_LIB=$(3) VIEW_REPORT=$(4) VIEW_LIBS="$$VIEW_LIBS_$(1)" \
	VIEW_WRAPPER=$(VIEW_WRAPPER) VIEW_WRAPPER_SDC=$(VIEW_WRAPPER_SDC) VIEW_TECH_LEF=$(VIEW_TECH_LEF) \
	  $(OPEN_TOOL) flow/check_views.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# $(1) LEF, $(2) report
define view_notch
	@echo "$(NOTCH_TOOL) flow/check_views_notch.tcl: $(1)"
	@VIEW_LEF=$(1) VIEW_REPORT=$(2) VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_NOTCH="$$(cat $(VIEW_NOTCH_FILE))" \
	VIEW_NOTCH_TOP=$(VIEW_NOTCH_TOP) $(NOTCH_TOOL) flow/check_views_notch.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# $(1) LEF, $(2) report
view_notch_check = $(PYTHON) scripts/check_views.py notch --report $(2) --placement $(2).placement --def $(2).def \
  --lef $(1) --tech-lef $(VIEW_TECH_LEF)

# $(1) corner, $(2) output
define view_flat
	@echo "$(PNR) flow/check_views_flat.tcl: $(1)"
	@VIEW_SDC=$(VIEW_DIR)/raw/mdp_func_model.sdc VIEW_FLAT=$(2) VIEW_LIBS="$$VIEW_LIBS_$(1)" \
	  $(PNR) flow/check_views_flat.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

check-views: views $(VIEW_TECH_LEF) $(VIEW_NOTCH_FILE) | $(VIEW_CHECK_DIR)
	$(foreach corner,$(VIEW_CORNERS),$(call view_read,$(corner),$(VIEW_DIR)/mdp.lef,$(VIEW_DIR)/mdp_$(corner).lib,$(VIEW_CHECK_DIR)/read_$(corner).txt)$(newline))
	$(foreach corner,$(VIEW_FLAT_CORNERS),$(call view_flat,$(corner),$(VIEW_CHECK_DIR)/flat_$(corner).txt)$(newline))
	$(call view_notch,$(VIEW_DIR)/mdp.lef,$(VIEW_CHECK_DIR)/notch_top.txt)
	@failed=""; \
	$(VIEW_PYTHON) scripts/check_views.py gds --gds $(VIEW_DIR)/mdp.gds --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --kit-lyt $(KIT_LYT) --def $(FLOW_DIR)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) || failed="$$failed gds"; \
	$(PYTHON) scripts/check_views.py lef --lef $(VIEW_DIR)/mdp.lef --dump $(VIEW_CHECK_DIR)/read_ss.txt \
	  --log $(VIEW_CHECK_DIR)/read_ss.txt.log --def $(FLOW_DIR)/final.def --power $(POWER_SOURCES) \
	  --tech-lef $(VIEW_TECH_LEF) --kit-tech-lef $(KIT_TECH_LEF) --kit-dir $(KIT_DIR) || failed="$$failed lef"; \
	$(call view_notch_check,$(VIEW_DIR)/mdp.lef,$(VIEW_CHECK_DIR)/notch_top.txt) || failed="$$failed notch"; \
	$(PYTHON) scripts/check_views.py liberty --lib $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEW_DIR)/mdp_$(corner).lib) \
	  --flat $(foreach corner,$(VIEW_FLAT_CORNERS),$(corner)=$(VIEW_CHECK_DIR)/flat_$(corner).txt) \
	  --def $(FLOW_DIR)/final.def --sdc $(VIEW_DIR)/raw/mdp_func_model.sdc --tolerance $(VIEW_TOLERANCE_PS) || failed="$$failed liberty"; \
	$(PYTHON) scripts/check_views.py wrapper --report $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEW_CHECK_DIR)/read_$(corner).txt) \
	  || failed="$$failed wrapper"; \
	if [ -n "$$failed" ]; then echo "check-views: failed:$$failed"; exit 1; fi; \
	echo "check-views: the views agree with the final layout"

# Bad cases, made at test time from the built views: each check must fail
# and name the fault.
VIEW_BAD := $(VIEW_DIR)/bad
VIEW_BAD_PORT := sta_addr[20]
VIEW_BAD_OUTPUT := rbk_valid
VIEW_NOTCH_FAIL_gds_notch := FAIL GDS has no shape in the notch
VIEW_NOTCH_FAIL_def_notch := FAIL no component of the final DEF lies in the notch

# $(1) name, $(2) command, $(3) message that the failure must contain
define view_bad
	@if $(2) > $(VIEW_BAD)/$(1).out 2>&1; then cat $(VIEW_BAD)/$(1).out; echo "$(1): the check passed a bad case"; exit 1; fi
	@grep -F -- "$(3)" $(VIEW_BAD)/$(1).out || { cat $(VIEW_BAD)/$(1).out; echo "$(1): the failure does not name the fault"; exit 1; }
endef

check-views-bad-case: views $(VIEW_TECH_LEF) $(VIEW_NOTCH_FILE) | $(VIEW_BAD) $(VIEW_CHECK_DIR)
	$(PYTHON) scripts/views_bad_cases.py --lef $(VIEW_DIR)/mdp.lef --notch $(VIEW_NOTCH_FILE) --lib $(VIEW_DIR)/mdp_ss.lib --port '$(VIEW_BAD_PORT)' \
	  --output-port $(VIEW_BAD_OUTPUT) \
	  --sdc $(VIEW_DIR)/mdp_func.sdc --out $(VIEW_BAD)
	$(VIEW_PYTHON) scripts/views_bad_cases.py --gds-like $(PLATFORM_DIR)/KLayout/asap7.lyt --kit-lyt $(KIT_LYT) \
	  --notch $(VIEW_NOTCH_FILE) --def $(FLOW_DIR)/final.def --out $(VIEW_BAD)
	$(call view_read,ss,$(VIEW_BAD)/mdp_m8.lef,$(VIEW_DIR)/mdp_ss.lib,$(VIEW_BAD)/read_m8.txt)
	$(call view_bad,lef_m8,$(PYTHON) scripts/check_views.py lef --lef $(VIEW_BAD)/mdp_m8.lef --dump $(VIEW_BAD)/read_m8.txt \
	  --log $(VIEW_BAD)/read_m8.txt.log --def $(FLOW_DIR)/final.def --power $(POWER_SOURCES) --tech-lef $(VIEW_TECH_LEF) \
	  --kit-tech-lef $(KIT_TECH_LEF) --kit-dir $(KIT_DIR),M8 lies above M7 (OBS, PIN scan_en))
	$(foreach case,notch_obs no_overlap,$(call view_read,ss,$(VIEW_BAD)/mdp_$(case).lef,$(VIEW_DIR)/mdp_ss.lib,$(VIEW_BAD)/read_$(case).txt)$(newline))
	$(call view_bad,lef_notch_obs,$(PYTHON) scripts/check_views.py lef --lef $(VIEW_BAD)/mdp_notch_obs.lef \
	  --dump $(VIEW_BAD)/read_notch_obs.txt --log $(VIEW_BAD)/read_notch_obs.txt.log --def $(FLOW_DIR)/final.def \
	  --power $(POWER_SOURCES) --tech-lef $(VIEW_TECH_LEF) --kit-tech-lef $(KIT_TECH_LEF) --kit-dir $(KIT_DIR),FAIL nothing of the abstract lies in the notch)
	$(call view_bad,lef_no_overlap,$(PYTHON) scripts/check_views.py lef --lef $(VIEW_BAD)/mdp_no_overlap.lef \
	  --dump $(VIEW_BAD)/read_no_overlap.txt --log $(VIEW_BAD)/read_no_overlap.txt.log --def $(FLOW_DIR)/final.def \
	  --power $(POWER_SOURCES) --tech-lef $(VIEW_TECH_LEF) --kit-tech-lef $(KIT_TECH_LEF) --kit-dir $(KIT_DIR),it has no OVERLAP outline)
	$(call view_notch,$(VIEW_BAD)/mdp_notch_obs.lef,$(VIEW_BAD)/notch_obs.txt)
	$(call view_bad,notch_obs,$(call view_notch_check,$(VIEW_BAD)/mdp_notch_obs.lef,$(VIEW_BAD)/notch_obs.txt),FAIL the small top was placed and routed without an error)
	$(call view_notch,$(VIEW_BAD)/mdp_no_overlap.lef,$(VIEW_BAD)/no_overlap.txt)
	$(call view_bad,notch_no_overlap,$(call view_notch_check,$(VIEW_BAD)/mdp_no_overlap.lef,$(VIEW_BAD)/no_overlap.txt),moved by the legalizer)
	$(call view_notch,$(VIEW_BAD)/mdp_corner_obs.lef,$(VIEW_BAD)/corner_obs.txt)
	$(call view_bad,notch_corner_obs,$(call view_notch_check,$(VIEW_BAD)/mdp_corner_obs.lef,$(VIEW_BAD)/corner_obs.txt),FAIL the detailed router left no DRC marker)
	$(call view_flat,ss,$(VIEW_BAD)/flat_ss.txt)
	$(call view_bad,lib_setup,$(PYTHON) scripts/check_views.py liberty --lib ss=$(VIEW_BAD)/mdp_ss_setup.lib \
	  --flat ss=$(VIEW_BAD)/flat_ss.txt --def $(FLOW_DIR)/final.def --sdc $(VIEW_DIR)/raw/mdp_func_model.sdc \
	  --tolerance $(VIEW_TOLERANCE_PS),$(VIEW_BAD_PORT) rise setup model)
	$(call view_read,ss,$(VIEW_DIR)/mdp.lef,$(VIEW_BAD)/mdp_ss_arcless.lib,$(VIEW_BAD)/read_arcless.txt)
	$(call view_bad,lib_arcless,$(PYTHON) scripts/check_views.py wrapper --report ss=$(VIEW_BAD)/read_arcless.txt,no path through $(VIEW_BAD_OUTPUT) max)
	$(call view_bad,gds_m8,$(VIEW_PYTHON) scripts/check_views.py gds --gds $(VIEW_BAD)/mdp_m8.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --kit-lyt $(KIT_LYT),M8 (80/0))
	$(foreach case,gds_notch def_notch,$(call view_bad,$(case),$(VIEW_PYTHON) scripts/check_views.py gds --gds $(VIEW_BAD)/mdp_m8.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --kit-lyt $(KIT_LYT) --def $(VIEW_BAD)/mdp_notch.def --lef $(CELL_LEFS) $(MACRO_LEFS),$(VIEW_NOTCH_FAIL_$(case)))$(newline))
	@echo "$(PNR) flow/views_sdc_check.tcl: $(VIEW_BAD)/mdp_func_budget.sdc"
	@VIEW_SDC=$(VIEW_BAD)/mdp_func_budget.sdc VIEW_FIGURES=$(VIEW_BAD)/sdc_func_budget.txt VIEW_LIBS="$$VIEW_LIBS_ss" \
	  $(PNR) flow/views_sdc_check.tcl > $(VIEW_BAD)/sdc_func_budget.log 2>&1 || { tail -20 $(VIEW_BAD)/sdc_func_budget.log; exit 1; }
	$(call view_bad,sdc_budget,$(PYTHON) scripts/check_views.py sdc --mode func --committed $(VIEW_CHECK_DIR)/sdc_func_committed.txt \
	  --standalone $(VIEW_BAD)/sdc_func_budget.txt --log $(VIEW_BAD)/sdc_func_budget.log,FAIL func: setup.from.inputs)
	@echo "check-views-bad-case: every check failed its bad case and named the fault"

.PHONY: views views-copy check-views check-views-bad-case
