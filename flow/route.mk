# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_rules.tcl

# plain fill cells: IHP's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
