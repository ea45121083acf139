ECO_SETTINGS := flow/eco.tcl flow/layout_state.tcl flow/eco_check.tcl flow/eco.mk flow/config.mk flow/routing.mk \
  flow/global_route.tcl constraints/cpr_func.sdc constraints/cpr_shift.sdc constraints/cpr_environment.sdc

.PHONY: eco

# The finish stage of the layout flow reads 5_route.odb, so the result of this stage takes its
# place whenever the two differ.
eco: route
	$(MAKE) -f flow/flow.mk $(FLOW_RESULTS)/5_4_eco.odb
	cmp -s $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb || \
	  cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb

gds: eco

$(FLOW_RESULTS)/eco.settings: stamps-force
	@$(call settings_stamp,$@,$(ECO_SETTINGS),$(FLOW_RESULTS)/5_4_eco.odb)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/eco.settings
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@
