# Metal revision 0x02 on the routed base (release 1.2): the base is rebuilt from committed
# files and must be release 1.2's layout exactly; the revision changes only connections and
# wires, and is written as the fill stage of its own flow variant.
REVISION := 02
BASE_DEF_SHA256 := eeaee64844edd6ecb034b62048112623aa3b480c377305964b0d4abfa1c260f9

REVISION_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/cpr/revision
REVISION_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/cpr/revision
REVISION_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/cpr/revision
FINAL_RESULTS := $(REVISION_RESULTS)

REVISION_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=revision OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)
REVISION_SETTINGS := flow/revision.mk flow/revision.tcl flow/layout_state.tcl flow/revision_wires.py \
  flow/revision_route.tcl flow/revision_final.tcl flow/read_layout.tcl

# the new RTL, synthesized for the revision's proof alone and never laid out
PROOF_WORK := $(CURDIR)/build/proof
PROOF_NETLIST := $(PROOF_WORK)/results/1_2_yosys.v
PROOF_INPUTS := $(DESIGN_RTL) $(SYNTH_SDC) constraints/cpr_environment.sdc $(SYNTH_SCRIPT)

.PHONY: base-check revision proof-netlist gds

$(PROOF_WORK)/results/synth.inputs: stamps-force
	@$(call update_stamp,$@,$(PROOF_INPUTS),$(SYNTH_TOP) $(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(PROOF_NETLIST): $(PROOF_WORK)/results/synth.inputs
	$(call synthesize,$(PROOF_WORK)/results,$(PROOF_WORK)/reports,$(PROOF_WORK)/logs,$(DESIGN_RTL))
	mv $@.tmp $@

proof-netlist: $(PROOF_NETLIST)

base-check: base
	@echo "$(BASE_DEF_SHA256)  $(FLOW_RESULTS)/6_final.def" | sha256sum --check --quiet \
	  || { echo "base: the routed DEF is not that of release 1.2"; exit 1; }
	@echo "base: routed DEF is release 1.2's (SHA-256 $(BASE_DEF_SHA256))"

# the base's own content, stamped once its DEF has the release's digest
$(REVISION_RESULTS)/base.inputs: base-check
	@$(call update_stamp,$@,$(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.def \
	  $(FLOW_RESULTS)/6_final.sdc,)

$(REVISION_RESULTS)/revision.settings: stamps-force
	@$(call settings_stamp,$@,$(REVISION_SETTINGS),$(REVISION_RESULTS)/revision_* $(REVISION_RESULTS)/6_*)

# patch, pruned wiring, scratch route, splice, and the database of the fill stage
$(REVISION_RESULTS)/6_1_fill.odb: $(REVISION_RESULTS)/base.inputs $(REVISION_RESULTS)/revision.settings
	rm -f $(REVISION_RESULTS)/6_* $(REVISION_RESULTS)/revision_*.def
	mkdir -p $(REVISION_RESULTS) $(REVISION_REPORTS) $(REVISION_LOGS)
	$(REVISION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/revision.tcl RUN_LOG_NAME_STEM=revision_patch \
	  REVISION_INPUT=$(FLOW_RESULTS)/6_1_fill.odb REVISION=$(REVISION)
	test -s $(REVISION_RESULTS)/revision_patch.def
	python3 flow/revision_wires.py prune $(REVISION_RESULTS)/revision_patch.def \
	  $(REVISION_RESULTS)/revision_nets.txt $(REVISION_RESULTS)/revision_pruned.def $(REVISION_RESULTS)/revision_plan.txt \
	  > $(REVISION_REPORTS)/revision_prune.rpt
	$(REVISION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/revision_route.tcl RUN_LOG_NAME_STEM=revision_route \
	  REVISION_PRUNED_DEF=$(REVISION_RESULTS)/revision_pruned.def REVISION_PLAN=$(REVISION_RESULTS)/revision_plan.txt \
	  REVISION_ROUTED_DEF=$(REVISION_RESULTS)/revision_routed.def
	test -s $(REVISION_RESULTS)/revision_routed.def
	python3 flow/revision_wires.py splice $(REVISION_RESULTS)/revision_pruned.def \
	  $(REVISION_RESULTS)/revision_routed.def $(REVISION_RESULTS)/revision_nets.txt $(REVISION_RESULTS)/revision.def \
	  > $(REVISION_REPORTS)/revision_splice.rpt
	python3 flow/revision_wires.py connect $(REVISION_RESULTS)/revision.def $(REVISION_RESULTS)/revision_nets.txt \
	  $(REVISION_REPORTS)/revision_connect.rpt
	$(REVISION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/revision_final.tcl RUN_LOG_NAME_STEM=revision_final \
	  REVISION_DEF=$(REVISION_RESULTS)/revision.def
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(REVISION_RESULTS)/6_1_fill.sdc
	test -s $@

# the flow's report and GDS stages on the revised database; no other net's wiring may differ
$(REVISION_RESULTS)/6_final.gds: $(REVISION_RESULTS)/6_1_fill.odb
	$(REVISION_FLOW) do-6_report do-gds
	cp $(FLOW_RESULTS)/6_final.sdc $(REVISION_RESULTS)/6_final.sdc
	python3 flow/revision_wires.py compare $(FLOW_RESULTS)/6_final.def $(REVISION_RESULTS)/6_final.def \
	  $(REVISION_RESULTS)/revision_nets.txt $(REVISION_REPORTS)/revision_wires.rpt
	test -s $@

revision: $(REVISION_RESULTS)/6_final.gds

gds: revision proof-netlist
