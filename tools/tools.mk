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

# every tool of this layer must be installed; a missing one fails
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done
