# the stage reads the platform's wire values after the project's: read the project's again
source $::env(LAYER_PARASITICS_FILE)

# setup repair once the cells are legal, then legalize again
source $::env(PROJECT_DIR)/flow/rebuffer_chains.tcl
estimate_parasitics -placement
repair_timing_helper -setup
remove_rebuffer_chains
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
