include = "signoff/aisrx.limits.toml"
design = "design.json"
patience = 4
# s_axi_aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/aisrx/synth.v"
odb = "build/aisrx/final.odb"
gds = "build/aisrx/final.gds"

[power]
mode = "func"
workload = "test=workload"
# The workload's first cancellation, about 1,190 snapshot writes from 4.451 to 4.493 ms, runs while all
# four lanes search the other channel, which is the full load that the IR limit is defined at. The window
# lies inside it, clear of its ends.
from_ns = 4455000
to_ns = 4490000
# the six TopMetal1 supply pins of each rail, written from the final database by 'make power-sources'
sources.VDD = [["TopMetal1", 1750.14, 74.32], ["TopMetal1", 1750.14, 1573.42], ["TopMetal1", 1069.74, 35.89], ["TopMetal1", 1069.74, 1573.42], ["TopMetal1", 389.34, 35.89], ["TopMetal1", 389.34, 1604.63]]
sources.VSS = [["TopMetal1", 1712.34, 64.32], ["TopMetal1", 1712.34, 1583.42], ["TopMetal1", 1031.94, 32.11], ["TopMetal1", 1031.94, 1583.42], ["TopMetal1", 351.54, 32.11], ["TopMetal1", 351.54, 1600.85]]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, transparent while the launching clock is low, where a scan chain passes between the core and AXI domains"

# each fault shows that a simulation-only assertion of the RTL stops the bench
[[fault]]
patch = "tests/faults/early_bist_enable.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/search_during_cancellation.patch"
fails = "bench:run/test=collision"
