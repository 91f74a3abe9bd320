# With scan_en held low no register takes its scan input. The Liberty setup check on SCD has no
# SCE condition, so without this scan_in would be timed against the functional clock.
set_false_path -setup -from [get_ports {scan_in[*]}]
