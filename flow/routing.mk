# global route
export PRE_GLOBAL_ROUTE_TCL = $(CPR_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(CPR_ROOT)/flow/global_route_done.tcl

# fill without decap cells, whose Metal1 breaks the kit's M1.b spacing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
