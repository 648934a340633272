# Hold repair on the extracted wires after detailed routing, at every level
# that the layout flow routes (the ECO level routes in its own stage)
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_hold.tcl
