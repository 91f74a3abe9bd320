# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# capture registers move beside their macro pins, then the chains are stitched (flow/scan_stitch.tcl)
# and the spare cells are placed (flow/spare_cells.tcl)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/capture_registers.tcl
# The placement stage no longer sees the floorplan's variables, so the spare cells take the macro halo
# under a name of their own, for macros whose halo is not in the database.
export SPARE_MACRO_HALO = $(MACRO_PLACE_HALO)
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/reset_tree.tcl
# Long broadcast nets (collar registers shared by all collars, the snapshot fetch index, capture
# register outputs) missed their slew and capacitance limits once extracted, so design repair aims
# 20% under the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
# Repair aims at 0.3 ns of setup, so that global route ends with at least 0.25 ns (GROUTE_SETUP_AIM) and
# the spread between builds, 0.12 ns between two machines at the end of release 1.3, is covered.
export SETUP_SLACK_MARGIN = 0.3
# The estimate is to be within about 10% of extraction. A tenth of the longest hold-repaired path
# (about 1 ns of macro hold time and clock-to-output at the slow corner) gives the margin.
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
