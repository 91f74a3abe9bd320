# Before the detailed router: keep-outs over the spare groups (flow/spare_keepout.tcl).
source $::env(PROJECT_DIR)/flow/spare_keepout.tcl
add_spare_keepouts [ord::get_db_block]
