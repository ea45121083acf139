# roots at the clock pins
export PRE_CTS_TCL = $(CPR_ROOT)/flow/clock_roots.tcl

# The cells' fanout limit of 8 binds the leaves. The clock muxes and the core's root gate are
# dont_touch while the tree is built (flow/clock_roots.tcl), so that scan_clk enters each domain
# at one place and each root stays under its pin. Barring all copies of gates instead
# (-no_gate_clones) let the builder move the core's root to the middle of the die, behind two
# buffers from the pin: with release 2.0's bank gates, core_clk then reached its latest register
# at 3.10 ns at slow, against 2.31 to 2.57 ns of latency estimated with the roots held (Runs,
# "Release 2.0"). Buffers up to 1,000 um apart keep the trunk from the north pin to the far
# banks short: at 200 um it took 29 levels and 4.5 ns.
# The skew bound keeps the tree from trading skew for slack, with room for routing under the
# 0.5 ns of rx_clk and out_clk.
# Every level above the leaves gets the builder's double-spacing rule while the tree is built,
# so that the tree is balanced with it; leaf nets keep the default rule.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 1000
CTS_MAX_SKEW = 0.25
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW) -apply_ndr full

# clock nets above the leaves that span more than this many microns also get double width
export CPR_CLOCK_TRUNK_LENGTH = 400

# timing repair after the tree, once port budgets count from it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CPR_ROOT)/flow/clock_tree_done.tcl
export CPR_FLOW_SDC = $(CPR_ROOT)/constraints/cpr_func.sdc
