source constraints/shift_rates.sdc
source constraints/clocks.sdc

# scan mode: resets bypass their synchronizers; scan_en stays free and is timed
set_case_analysis 1 [get_ports scan_mode]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
