# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_rules.tcl

# Metal2 over each spare output and Metal3 over each spare group are kept out of the detailed route, so
# that a change in metal reaches every spare pin with every other net held (flow/spare_keepout.tcl).
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/droute_before.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/droute_after.tcl

# plain fill cells: IHP's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The stock repair at global route repairs hold too, and there every hold buffer is legalized and routed
# again at once: a run spent over 20 minutes on 60 of them. The project's own step repairs setup, slew
# and capacitance on the guides' estimate; hold is repaired after detailed routing on extracted
# parasitics (flow/eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/groute_repair.tcl
export GROUTE_SETUP_AIM = 0.25
# The stock antenna repair at global route inserts jumpers, after which repair_design stops with
# EST-0104 (inconsistent parasitics): the project's step repairs antennas after its own repair.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
