read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(ODB)

# netlist with scan, without fill cells
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(VIEWS)/aisrx.v

# abstract for the chip's floorplan and router
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/aisrx.lef

# Parasitics at nominal RC. The corners' copies scale capacitance by the spread of the extraction rules.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(VIEWS)/aisrx_typ.spef
