# clock tree: Liberty's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export MODE_SDC = $(PROJECT_DIR)/constraints/flow.sdc
