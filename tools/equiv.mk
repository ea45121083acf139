ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif

# the last netlist of the flow: routed if it exists, else synthesized
EQUIV_RESULTS ?= build/flow/results/ihp-sg13g2/cpr/base
EQUIV_NETLIST ?= $(firstword $(wildcard $(addprefix $(EQUIV_RESULTS)/,6_final.v 5_route.v 1_2_yosys.v)))
EQUIV_STAGES ?= $(EQUIV_RESULTS)/1_2_stages
EQUIV_WORK ?= build/equiv
EQUIV_THREADS ?= $(TOOL_THREADS)
EQUIV_WALL_S ?= 3600

EQUIV_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQUIV_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(EQUIV_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(EQUIV_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equiv

equiv:
	bash tools/equiv.sh $(EQUIV_WORK) "$(EQUIV_NETLIST)" $(EQUIV_STAGES) $(EQUIV_THREADS) \
	  $(EQUIV_WALL_S) $(EQUIV_LIBS)
