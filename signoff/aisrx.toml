include = "signoff/aisrx.limits.toml"
design = "design.json"
patience = 4
# s_axi_aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/aisrx/synth.v"
odb = "build/aisrx/final.odb"
gds = "build/aisrx/final.gds"

# The kit's main rules run on every sign-off. Its extra rules, which a release of a block of this
# size leaves out as well, are left out here too; the sign-off prints that on every run.
[decks]
extra_rules = false

[power]
mode = "func"
workload = "test=workload"
# The workload's first cancellation writes the snapshot from about 4.462 ms in the model, while all four
# lanes search the other channel until 4.507 ms, which is the full load that the IR limit is defined at. The
# window lies inside it, clear of its ends, and the goals on full_load_from_ns and full_load_to_ns below keep
# it inside the full load that the bench prints.
from_ns = 4465000
to_ns = 4500000
# the six TopMetal1 supply pins of each rail, written from the final database by 'make power-sources'
sources.VDD = [["TopMetal1", 1750.14, 74.32], ["TopMetal1", 1750.14, 1573.42], ["TopMetal1", 1069.74, 35.89], ["TopMetal1", 1069.74, 1573.42], ["TopMetal1", 389.34, 74.32], ["TopMetal1", 389.34, 1573.42]]
sources.VSS = [["TopMetal1", 1712.34, 64.32], ["TopMetal1", 1712.34, 1583.42], ["TopMetal1", 1031.94, 32.11], ["TopMetal1", 1031.94, 1583.42], ["TopMetal1", 351.54, 64.32], ["TopMetal1", 351.54, 1583.42]]

# the power window inside the workload's full load, as the workload prints it
[[goal]]
figure = "bench_full_load_from_ns"
max = 4465000

[[goal]]
figure = "bench_full_load_to_ns"
min = 4500000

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

# The spare cells (spare_*, placed by flow/spare_cells.tcl) need no entry. Their inputs are tied and
# their outputs open, so structure finds no unread input, undriven net or constant output on them,
# and equiv leaves out registers that drive nothing. An [[allow]] name that matches no finding fails.

# AXI4-Lite responses are always OKAY and registers are whole words
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset inside a word is not decoded"

# clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func", "mbist", "tap"]
from = ["rst_n", "s_axi_aresetn"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_axi_reset.stage1", "u_axi_reset.stage2"]
reason = "each reset is asserted asynchronously and released through its two-flop synchronizer, and the timed copy for the crossing registers passes hold1 and hold2 after stage2, so the raw reset reaches no other flop"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "s_axi_aresetn"]
reason = "in scan mode the reset synchronizers are bypassed and the tester drives the resets directly"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the TAP sees the synchronized core reset through a two-flop synchronizer on jtag_tck"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "the TAP reset is asynchronous by IEEE Std 1149.1; the TAP leaves Test-Logic-Reset only on a TCK edge with TMS low, which the tester holds high around the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.ack", "u_mbist.busy", "u_mbist.done", "u_mbist.refused", "u_tap.mbist_request"]
reason = "the MBIST request and its status pass two-flop synchronizers between clk and jtag_tck"

[[crossing]]
scheme = "qualified"
from = ["u_dline.bist_fail", "u_fifo_mem.bist_fail", "u_snap_a*.bist_fail", "u_snap_b*.bist_fail", "u_surv0.bist_fail", "u_surv1.bist_fail"]
to = ["u_tap.fail_sample"]
reason = "the fail bits are stable while done is set; the TAP takes them through two stages while its synchronized done flag is low and holds them while it is set, so they reach the status word on the same edge as that flag"

# each fault shows that a simulation-only assertion of the RTL stops the bench
[[fault]]
patch = "tests/faults/early_bist_enable.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/search_during_cancellation.patch"
fails = "bench:run/test=collision"

[[fault]]
patch = "tests/faults/late_write_back.patch"
fails = "bench:run/test=collision"

[[fault]]
patch = "tests/faults/unsubtracted_write_back.patch"
fails = "bench:run/test=collision"

[[fault]]
patch = "tests/faults/sample_bit_write_back.patch"
fails = "bench:run/test=collision"

[[fault]]
patch = "tests/faults/untimed_crossing_reset.patch"
fails = "bench:run/test=reset_offsets"
