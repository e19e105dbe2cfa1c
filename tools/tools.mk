# Tool commands and versions for the build

PYTHON ?= python3

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_VERSION := 0.19.0
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route; stage scripts are OpenROAD Tcl
PNR_TOOL := laypnr
PNR_VERSION := 0.25.0
PNR = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# Layout pictures, which the place-and-route tool does not draw
VIEWER_TOOL := openroad
VIEWER_VERSION := 26Q2
VIEWER = env QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# Parasitic extraction: the place-and-route tool's own extraction read 27 ps
# of setup slack below sign-off's on the same layout, so the open tool that
# sign-off runs extracts the routed DEF.
EXTRACT_TOOL := $(VIEWER_TOOL)
EXTRACT = $(EXTRACT_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# Simulation: the sign-off bench builds with Verilator; the project's own runs
# use the simulator below. $(1) is a file list, $(2) the top.
SIM_TOOL := poppy
SIM_VERILATOR ?= verilator
SIM_RTL_RUN = $(SIM_TOOL) sim --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 -Itb -f $(1) --top $(2)
# Netlists run in four states with the cells' timing paths and checks off
SIM_NETLIST_RUN = $(SIM_TOOL) sim --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 -nospecify -f $(1) --top $(2)

tool-versions:
	@echo "$(SYNTH_TOOL) $(SYNTH_VERSION): $$($(SYNTH_TOOL) --version | head -1)"
	@echo "$(PNR_TOOL) $(PNR_VERSION): $$($(PNR_TOOL) -version | head -1)"
	@echo "$(VIEWER_TOOL) $(VIEWER_VERSION): $$($(VIEWER_TOOL) -version | head -1)"
	@echo "$(SIM_TOOL): $$($(SIM_TOOL) --version 2>&1 | head -1)"

.PHONY: tool-versions
