source constraints/functional_rates.sdc
source constraints/clocks.sdc

# tap access: scan logic off, bist_active free so the switch to the bist ports is timed
set_case_analysis 0 [get_ports scan_mode]
# shift enable held low
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/scan_idle.sdc
