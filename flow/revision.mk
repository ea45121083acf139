# The base carries metal revision 0x02 in its revision bits, as the RTL does. A revision
# rehearsal on a scratch copy of the routed database sets the bits to the next free number and
# enables one island's spare clock gate from its spare inverter; only the moved nets are routed
# again, and the metal fill is drawn anew around them. The copy is timed and simulated, streamed,
# filled and put through the density rules and sign-off's DRC and LVS, and never released.
REVISION := 02
REHEARSAL_REVISION := 03
REHEARSAL_ISLAND ?= 000
REHEARSAL_WORK := $(CURDIR)/build/revision
REHEARSAL_RESULTS := $(REHEARSAL_WORK)/results/ihp-sg13g2/cpr/base
REHEARSAL_REPORTS := $(REHEARSAL_WORK)/reports/ihp-sg13g2/cpr/base

.PHONY: revision-rehearsal

revision-rehearsal: gds
	rm -rf $(REHEARSAL_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(REHEARSAL_WORK) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/revision.tcl \
	  RUN_LOG_NAME_STEM=revision REVISION_INPUT=$(FLOW_RESULTS)/6_final.odb REVISION=$(REHEARSAL_REVISION) \
	  REVISION_ISLAND=$(REHEARSAL_ISLAND)
	grep -q "^REVISION PASS" $(REHEARSAL_REPORTS)/revision.rpt
	REVISION_TIMING_DB=$(REHEARSAL_RESULTS)/revision.odb REVISION_ISLAND=$(REHEARSAL_ISLAND) \
	  REVISION_TIMING_OUT=$(REHEARSAL_REPORTS)/revision_timing.rpt \
	  $(PNR_EXE) -no_init -exit scripts/revision_timing.tcl
	bash scripts/revision_sim/run.sh $(REHEARSAL_RESULTS)/revision.v $(REHEARSAL_REVISION)
	cp $(REHEARSAL_RESULTS)/revision.def $(REHEARSAL_RESULTS)/6_final.def
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(REHEARSAL_WORK) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) do-gds
	$(MAKE) fill FILL_INPUT=$(REHEARSAL_RESULTS)/6_final.gds FILL_DEF=$(REHEARSAL_RESULTS)/6_final.def \
	  FILL_OUTPUT=$(REHEARSAL_RESULTS)/6_final_filled.gds FILL_WORK=$(REHEARSAL_WORK)/fill \
	  FILL_REPORT=$(REHEARSAL_REPORTS)/fill_report.txt
	$(MAKE) density DENSITY_INPUT=$(REHEARSAL_RESULTS)/6_final_filled.gds DENSITY_RUN=$(REHEARSAL_WORK)/density \
	  DENSITY_REPORT=$(REHEARSAL_REPORTS)/density_report.txt
	signoff run signoff/cpr_rehearsal.toml --only drc,lvs --out $(REHEARSAL_WORK)/signoff -j 4
