# After the detailed router and its antenna repair: the spare groups' keep-outs leave the database
# (flow/spare_keepout.tcl).
source $::env(PROJECT_DIR)/flow/spare_keepout.tcl
remove_spare_keepouts [ord::get_db_block]
