ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif

FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/cpr/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/cpr/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/cpr/base
FINAL_RESULTS := $(FLOW_RESULTS)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# synthesis inputs
SYNTH_TOP ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
SYNTH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/cpr_func.sdc
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
              $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SYNTH_DONT_USE := sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_dfrbp_2 \
                  sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_fill_* sg13g2_decap_*

# the layout flow, with the synthesized netlist and its constraints taken as made
FLOW_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
FLOW_NETLIST_SDC := $(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) -o $(FLOW_NETLIST) -o $(FLOW_NETLIST_SDC)

.PHONY: synth floorplan place cts route gds layout-image spares-image flow-clean

synth: $(FLOW_NETLIST)

# Stages are redone when the content of their inputs changes, not their dates: each stamp is
# rewritten only when the digest of its inputs differs from the one it holds.
SYNTH_INPUTS := $(SYNTH_RTL) $(SYNTH_SDC) constraints/cpr_environment.sdc $(SYNTH_SCRIPT)

define update_stamp
mkdir -p $(dir $(1))
{ sha256sum $(2); echo "$(3)"; } > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: stamps-force
stamps-force:

$(FLOW_RESULTS)/synth.inputs: stamps-force
	@$(call update_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_TOP) $(SYNTH_LIBS) $(SYNTH_DONT_USE))

# synthesis of the sources $(4) into the results, reports and logs folders $(1), $(2) and $(3)
define synthesize
mkdir -p $(1) $(2) $(3)
$(SYNTH_VERSION) > $(3)/1_2_yosys.log
SYNTH_TOP="$(SYNTH_TOP)" SYNTH_RTL="$(4)" SYNTH_SDC=$(SYNTH_SDC) \
SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SYNTH_LEFS="$(SYNTH_LEFS)" \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_STAGES=$(1)/1_2_stages \
SYNTH_REPORTS=$(2) SYNTH_NETLIST=$(1)/1_2_yosys.v.tmp \
$(SYNTH_RUN) >> $(3)/1_2_yosys.log 2>&1
cp $(SYNTH_SDC) $(1)/1_2_yosys.sdc
endef

$(FLOW_NETLIST): $(FLOW_RESULTS)/synth.inputs
	$(call synthesize,$(FLOW_RESULTS),$(FLOW_REPORTS),$(FLOW_LOGS),$(SYNTH_RTL))
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	mv $@.tmp $@

# the layout flow is told the netlist is current, so a new netlist or a changed setting
# removes the stages that follow from it
FLOORPLAN_SETTINGS := flow/config.mk flow/revision_cells.tcl flow/floorplan_done.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pin_places.tcl flow/pdn.tcl flow/tracks.tcl
PLACE_SETTINGS := flow/place_start.tcl flow/place_hooks.tcl flow/read_registers.tcl flow/clock_source.tcl flow/scan_chains.tcl flow/spares.tcl flow/revision_places.tcl flow/detail_place_done.tcl flow/scan_enable.tcl flow/port_buffers.tcl
CLOCK_TREE_SETTINGS := flow/clock_tree.mk flow/clock_roots.tcl flow/clock_tree_done.tcl flow/clock_rules.tcl flow/scan_clock_balance.tcl
ROUTING_SETTINGS := flow/routing.mk flow/global_route.tcl flow/global_route_done.tcl
FINISH_SETTINGS := flow/metal_fill.tcl flow/fill.json

# a changed stamp removes the stages that follow from its settings
define settings_stamp
$(call update_stamp,$(1).digest,$(2),)
if [ ! -e $(1) ] || [ $(1).digest -nt $(1) ]; then rm -f $(3); touch $(1); fi
endef

$(FLOW_RESULTS)/floorplan.settings: stamps-force
	@$(call settings_stamp,$@,$(FLOORPLAN_SETTINGS),$(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*)

$(FLOW_RESULTS)/place.settings: stamps-force
	@$(call settings_stamp,$@,$(PLACE_SETTINGS),$(FLOW_RESULTS)/3_[3-9]_* $(FLOW_RESULTS)/3_place.* $(FLOW_RESULTS)/[4-6]_*)

$(FLOW_RESULTS)/clock_tree.settings: stamps-force
	@$(call settings_stamp,$@,$(CLOCK_TREE_SETTINGS),$(FLOW_RESULTS)/[4-6]_*)

$(FLOW_RESULTS)/routing.settings: stamps-force
	@$(call settings_stamp,$@,$(ROUTING_SETTINGS),$(FLOW_RESULTS)/[5-6]_*)

$(FLOW_RESULTS)/finish.settings: stamps-force
	@$(call settings_stamp,$@,$(FINISH_SETTINGS),$(FLOW_RESULTS)/6_*)

floorplan: $(FLOW_NETLIST) $(FLOW_RESULTS)/floorplan.settings
	$(FLOW_MAKE) floorplan
	$(MAKE) -f flow/flow.mk $(FLOW_RESULTS)/2_floorplan.def

place: floorplan $(FLOW_RESULTS)/place.settings
	$(FLOW_MAKE) place
	$(MAKE) -f flow/flow.mk $(FLOW_RESULTS)/3_place.def

cts: place $(FLOW_RESULTS)/clock_tree.settings
	$(FLOW_MAKE) cts

route: cts $(FLOW_RESULTS)/routing.settings
	$(FLOW_MAKE) route

# the final DEF, netlist and GDS
# the flow's GDS merge runs on every call, so the final files are remade only when the routed
# database is newer than them
gds: route $(FLOW_RESULTS)/finish.settings
	@if [ -s $(FLOW_RESULTS)/6_final.gds ] && [ $(FLOW_RESULTS)/6_final.gds -nt $(FLOW_RESULTS)/5_route.odb ]; then \
	  echo "final DEF, netlist and GDS are up to date"; \
	else \
	  $(FLOW_MAKE) finish; \
	fi

# picture of the routed and filled block for the documents, drawn at 2.5 um a pixel without the
# supply nets and then halved, and a detail of 70 by 60 um beside calibration memory 2 with its
# metal fill
layout-image: gds
	mkdir -p build/images
	IMAGE_SHOW="Shape Types/Fills" IMAGE_HIDE="Nets/Power,Nets/Ground" IMAGE_DEF=$(FINAL_RESULTS)/6_final.def \
	  IMAGE_PNG=$(CURDIR)/build/images/cpr_layout.png IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOOL_THREADS) -gui -exit scripts/layout_image.tcl > build/images/cpr_layout.log 2>&1
	python3 scripts/shrink_png.py build/images/cpr_layout.png doc/images/cpr_layout.png
	IMAGE_SHOW="Shape Types/Fills" IMAGE_HIDE="Nets/Power,Nets/Ground" IMAGE_DEF=$(FINAL_RESULTS)/6_final.def \
	  IMAGE_PNG=$(CURDIR)/doc/images/cpr_fill_detail.png IMAGE_RESOLUTION=0.1 IMAGE_AREA="860 460 930 520" \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -gui -exit scripts/layout_image.tcl \
	  > build/images/cpr_fill_detail.log 2>&1

# the spare islands highlighted on the placed layout, without nets
spares-image: place
	mkdir -p build/images
	IMAGE_HIDE="Nets/Signal,Nets/Power,Nets/Ground,Nets/Clock,Nets/Reset" IMAGE_HIGHLIGHT="spare_*" \
	  IMAGE_DEF=$(FLOW_RESULTS)/3_place.def IMAGE_PNG=$(CURDIR)/build/images/cpr_spares.png IMAGE_RESOLUTION=2.5 \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -gui -exit scripts/layout_image.tcl \
	  > build/images/cpr_spares.log 2>&1
	python3 scripts/shrink_png.py build/images/cpr_spares.png doc/images/cpr_spares.png

# a DEF of each stage, for sign-off, the floorplan check and pictures
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_LOGS)/$*_def.log 2>&1

flow-clean:
	rm -rf $(FLOW_WORK)

include flow/eco.mk
include flow/revision.mk
