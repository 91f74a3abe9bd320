# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_rules.tcl

# plain fill cells: IHP's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# No repair at global route: there every hold buffer is legalized and routed again at once, and a run
# spent over 20 minutes on 60 of them. Setup, hold, slew and capacitance are repaired after detailed
# routing on extracted parasitics instead (flow/eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
