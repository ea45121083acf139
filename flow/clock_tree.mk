# roots at the clock pins
export PRE_CTS_TCL = $(CPR_ROOT)/flow/clock_roots.tcl

# the cells' fanout limit of 8 binds the leaves; the skew bound keeps the tree from trading
# skew for slack beyond the 0.5 ns of rx_clk and out_clk, with room for routing
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
CTS_MAX_SKEW = 0.35
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW)

# timing repair after the tree, once port budgets count from it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CPR_ROOT)/flow/clock_tree_done.tcl
export CPR_FLOW_SDC = $(CPR_ROOT)/constraints/cpr_func.sdc
