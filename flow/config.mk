CPR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CAL_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
BIN_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist

# design
export DESIGN_NAME = cpr
export DESIGN_NICKNAME = cpr
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(CPR_ROOT)/constraints/cpr_func.sdc
export VERILOG_FILES = $(CPR_ROOT)/rtl/cpr.sv

# memories
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(CAL_MACRO).lef $(SRAM_DIR)/lef/$(BIN_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(CAL_MACRO).gds $(SRAM_DIR)/gds/$(BIN_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(CAL_MACRO)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(BIN_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(CAL_MACRO)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(BIN_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(CAL_MACRO)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(BIN_MACRO)_typ_1p20V_25C.lib
export CORNERS = slow fast

# cells kept out of repair; the antenna diode stays free for antenna repair
export DONT_USE_CELLS = sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 \
                        sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# floorplan: a core of 5,600 sites by 548 rows (2,688.0 x 2,071.44 um) inside a margin for the
# ring of 84 sites (40.32 um) and 11 rows (41.58 um), so that the core corner lies on the row grid
CORE_WIDTH = 2688.0
CORE_HEIGHT = 2071.44
MARGIN_X = 40.32
MARGIN_Y = 41.58
export CORE_AREA = $(MARGIN_X) $(MARGIN_Y) \
  $(shell echo "$(MARGIN_X) + $(CORE_WIDTH)" | bc) $(shell echo "$(MARGIN_Y) + $(CORE_HEIGHT)" | bc)
export DIE_AREA = 0 0 \
  $(shell echo "2 * $(MARGIN_X) + $(CORE_WIDTH)" | bc) $(shell echo "2 * $(MARGIN_Y) + $(CORE_HEIGHT)" | bc)
export MACRO_PLACE_HALO = 40 40
export POST_SYNTH_TCL = $(CPR_ROOT)/flow/revision_cells.tcl
export POST_FLOORPLAN_TCL = $(CPR_ROOT)/flow/floorplan_done.tcl
export MACRO_PLACEMENT_TCL = $(CPR_ROOT)/flow/floorplan.tcl
export PDN_TCL = $(CPR_ROOT)/flow/pdn.tcl
export MAKE_TRACKS = $(CPR_ROOT)/flow/tracks.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.68
export PRE_GLOBAL_PLACE_TCL = $(CPR_ROOT)/flow/place_start.tcl
export POST_GLOBAL_PLACE_TCL = $(CPR_ROOT)/flow/place_hooks.tcl
export POST_DETAIL_PLACE_TCL = $(CPR_ROOT)/flow/detail_place_done.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# timing repair
# Setup is repaired with 0.4 ns in hand: the calibration read data runs round the lower macro
# of its pair, and such paths lost up to 0.47 ns from the global-route estimate to extraction
# after detailed routing.
export SETUP_SLACK_MARGIN = 0.4
export HOLD_SLACK_MARGIN = 0.1

# Metal1 to Metal5 are filled in the database by the block's own rules (flow/metal_fill.tcl after
# the fill stage; the platform's FILL_CONFIG would stand over a design's); Activ, GatPoly and
# TopMetal1 are filled in the GDS by the kit's generator (flow/fill.mk)
export POST_DENSITY_FILL_TCL = $(CPR_ROOT)/flow/metal_fill.tcl
export CPR_FILL_RULES = $(CPR_ROOT)/flow/fill.json

include $(CPR_ROOT)/flow/clock_tree.mk
include $(CPR_ROOT)/flow/routing.mk
