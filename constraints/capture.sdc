source constraints/functional_rates.sdc
source constraints/clocks.sdc

# scan mode: resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_mode]
# capture cycles, no shift
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/scan_idle.sdc
