TOOLS_MK_INCLUDED := 1

# synthesis, place and route, simulation, equivalence
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# every run is pinned to eight threads so that results repeat
TOOL_THREADS := 8

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(SYNTH_TOOL) --version

PNR_EXE := $(shell command -v $(PNR_TOOL))
PNR_VERSION = $(PNR_TOOL) --version
