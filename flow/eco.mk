ECO_SETTINGS := flow/eco.tcl flow/layout_state.tcl flow/eco_check.tcl flow/net_classes.tcl flow/eco.mk flow/config.mk \
  flow/routing.mk flow/global_route.tcl constraints/cpr_func.sdc constraints/cpr_shift.sdc constraints/cpr_environment.sdc

.PHONY: eco

# The finish stage of the layout flow reads 5_route.odb, so the result of this stage takes its
# place whenever the two differ.
eco: route
	$(MAKE) -f flow/flow.mk $(FLOW_RESULTS)/5_4_eco.odb
	cmp -s $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb || \
	  cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb

gds: eco

$(FLOW_RESULTS)/eco.settings: stamps-force
	@$(call settings_stamp,$@,$(ECO_SETTINGS),$(FLOW_RESULTS)/5_4_eco*)

# Three rounds of repair on the routed layout. Spacing given to the victims of the crosstalk bound
# moves their neighbours, so a later round checks and repairs again; only the last one stops
# the flow on what is left.
define eco_round
$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(2) ECO_INPUT=$(1) ECO_OUTPUT=$(2) \
  ECO_LAST_ROUND=$(3)
test -f $(FLOW_RESULTS)/$(2).odb
endef

$(FLOW_RESULTS)/5_4_eco_1.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/eco.settings
	$(call eco_round,5_3_fillcell,5_4_eco_1,0)

$(FLOW_RESULTS)/5_4_eco_2.odb: $(FLOW_RESULTS)/5_4_eco_1.odb
	$(call eco_round,5_4_eco_1,5_4_eco_2,0)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_4_eco_2.odb
	$(call eco_round,5_4_eco_2,5_4_eco,1)
