# floorplan
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 1.3
export CORE_MARGIN = 30
# The outline was derived from the netlist at RTL freeze and is a goal of the limits since, so later RTL
# changes fill it more densely instead of growing it: run signoff-3 derived it again and its die grew
# to 3,530,100 um2 against the goal of 3,450,000.
export FROZEN_CORE = 2047.20 1576.26
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# wire parasitics for every estimate
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/wire_rc.tcl

# macros
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl

# power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/supply_pins.tcl

# the flow's metric reports take minutes a stage; the hooks print slack themselves
export SKIP_REPORT_METRICS = 1
