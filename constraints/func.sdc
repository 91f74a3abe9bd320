source constraints/functional_rates.sdc
source constraints/clocks.sdc

# functional mode: scan logic off
set_case_analysis 0 [get_ports scan_mode]
# shift enable held low
set_case_analysis 0 [get_ports scan_en]
# synthesis may merge the sequencer's bist_active register with an equal one, so find it by the net it drives
set bist_active [get_pins -of_objects [get_nets bist_active] -filter "direction == output"]
# memories on their functional ports, from the mbist sequencer's register
set_case_analysis 0 $bist_active

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/scan_idle.sdc
