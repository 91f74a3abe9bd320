run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
place-1,9ba177f,detailed placement,-0.07,-0.21,,,,,first full-size placement; slow corner after setup repair
cts-trial-1,0d3f914,clock tree,,,,,,,trunk buffer every 250 um and tree buffer every 100 um: trunk 1.22 ns and insertion 3.59 ns at slow; stopped before repair
cts-trial-2,0d3f914,clock tree,-0.30,-0.49,-23.87,,,930655,trunk 500 um and tree 200 um: insertion 2.71 ns; scan multicycles in core periods on axi registers strung 801 hold cells
cts-2,c704bfb,clock tree,0.00,0.00,-7.88,,,918139,corrected scan multicycles read again before global routing: hold 0.04 ns; insertion 2.76 ns; skew 0.29 ns; hold cells 0.38%
groute-1,c704bfb,global route,0.048,0.00,0.050,0,,,clock nets on Metal4 and Metal5 with the trunk at double width and spacing; overflow in the macro row at y 1000 to 1250 um cleared in 9 extra iterations; repair at global route took 16 minutes
route-1,c704bfb,detailed route,-2.74,-135.6,-0.17,0,0,,sign-off extraction at slow and fast corners; 186 setup and 671 recovery endpoints miss; extracted wire capacitance about twice the flow's estimate
signoff-1,c704bfb,signoff,-2.74,-135.6,-0.17,0,0,925778,routing grid antenna placement structure crossings equiv pass; electrical and slack fail on extracted parasitics; clk insertion 1.76 ns skew 0.14 ns; axi tree 0.5 ns late
cts-trial-3,c704bfb,clock tree,0.00,0.00,0.05,,,917553,clock wires estimated on Metal4 and Metal5 and wide clock nets split: insertion 2.39 ns; skew 0.28 ns; axi gap 0.012 ns slow and 0.038 ns fast; hold cells 0.32%
place-2,17cd9cf,detailed placement,-1.60,-505.26,,,,,clean checkout; wire capacitance at 1.5 times the platform's; reset tree of 932 leaf buffers before design repair (recovery met); 87 series rebuffers taken out; canceller read issue binds
cts-3,17cd9cf,clock tree,-1.71,-62.26,0.05,,,953121,six gated trees within 0.17 ns of the ungated mean; clk insertion 2.806 ns and skew 0.573 ns at slow; AXI gap -0.044 ns slow and +0.030 ns fast with 17 delay buffers; 334 series rebuffers taken out; hold cells 0.28%
groute-2,17cd9cf,global route,,,,0,,,no repair at global route; 27.1% of the routing resources; no antenna violation
route-2,17cd9cf,detailed route,-3.504,-458.09,-0.772,0,0,,0 router violations after four passes (24 min) and two antenna rounds (37 diodes); figures extracted with the sign-off rules and spread: 371 slew and 84 capacitance misses
eco-1,e77395b,ECO,,,,,,,repair on extracted parasitics reached -1.00 ns setup and +0.05 ns hold (326 hold buffers) on its estimate; the reroute of 3703 nets had 129605 violations halfway through its first pass and was stopped; the pass went on without it (make ECO=0)
place-3,5c7c405,detailed placement,-0.23,-12.62,,,,,pipelined canceller read issue and scheduler compare; wire values from sign-off's extraction; 352 capture registers beside their macro pins (longest read-data net 659 um before and 65 um after); chains of 849 and 848 registers
cts-4,5c7c405,clock tree,0.00,0.00,0.07,,,1001184,clk insertion 2.815 ns and skew 0.507 ns at slow on the estimate; AXI gap -0.048 ns slow and +0.033 ns fast with 17 delay buffers; 16 far registers moved to a leaf beside them; 529 hold cells moved beside macro pins; hold cells 1.59%; the stage's global route puts 607 clock pins more than 0.1 ns late (up to 0.43 ns)
groute-3,5c7c405,global route,-1.79,-98.86,-0.05,0,,,guides' estimate before repair -4.54 ns and 107 slew misses; repair_design 178 buffers and repair_timing to -0.32 ns; the incremental reroute after legalisation left -1.79 ns on a shared MBIST compare (u_dline.expect_stage to u_snap_b1.bist_fail)
route-3,5c7c405,detailed route,-1.514,-16.55,-0.104,0,0,,0 router violations; antenna clean; figures extracted by sign-off (setup at slow and hold at fast)
signoff-3,ee1a68b,signoff,-1.514,-16.55,-0.104,0,0,1001184,make signoff ECO=0 in a clone beside the locked limits; equiv rtl gatesim power ir clocks drc lvs pass; slack electrical and mutants miss; clk skew 0.735 ns at slow extracted
place-4,d26c2ca,detailed placement,-0.06,-0.35,,,,,per-bank write-back subtraction; scan inputs buffered; frozen outline; 352 capture registers beside their macro pins; 6799 registers in 8 chains with 2 lockup latches
cts-5,d26c2ca,clock tree,-0.06,-0.12,0.07,,,1014202,clk insertion 2.778 ns and skew 0.484 ns at slow on the estimate; AXI gap -0.044 ns slow and +0.047 ns fast with 17 delay buffers; 497 hold cells beside macro pins; hold cells 1.49%; 375 clock pins late on the stage's global route
groute-4,d6a8ca8,global route,0.02,0.00,-0.08,0,,,guides' estimate -9.311 ns with 640 slew and 200 capacitance misses before repair; four rounds of repair with antenna repair inside each (-0.722 -0.311 -0.072 ns at their start); 0 misses after
route-4,d6a8ca8,detailed route,-0.120,-0.29,-0.115,0,0,,0 router violations; figures extracted by the ECO stage (setup at slow and hold at fast)
eco-4,d6a8ca8,eco,-1.176,-12.90,0.096,,0,,repair on wire-load models for its own nets; 214 hold cells; 441 nets routed again with 0 violations; trunk net clock_trunk_16868 left open
signoff-4,d6a8ca8,signoff,-1.176,-12.9,,,,,stopped after 26 checks; crossings parasitics electrical slack lvs routing fail
eco-5,10aa83a,eco,-0.204,-0.55,0.077,,0,,repair with the placement estimate for its own nets; 43 hold cells; 438 nets routed again with 0 violations; trunk net clock_trunk_16868 left open
signoff-5,10aa83a,signoff,-0.204,-0.55,0.077,,,1033200,release 1.0; SIGNOFF FAIL 23 passed; crossings routing lvs parasitics slack electrical fail; mutants open; power 63.38 mW; IR 15.9 mV (1.33%)
eco-trial-6,0049f05,eco,-0.162,-0.42,0.077,,0,,ECO in rounds on run signoff-5's routed database; one repair; clock_trunk_16868 open as before; the trunk nets marked fixed changed nothing; routed again on its own it got a whole route
cts-trial-2,18a5df3,clock tree,,,,,,,a feed of its own for each clock gate on run signoff-6's placement: gates within 0.04 ns; skew 0.485 ns on the stage's estimate and 0.828 ns on its global route; AXI registers 0.185 ns early; not kept
signoff-6-eco-1,0049f05,eco,-0.211,-0.21,0.025,,,,first ECO of run signoff-6; stopped in its second repair with DRT-0206 on two trunk nets left broken by the first; 5 slew and 1 capacitance misses at macro pins
signoff-6,8a4990f,signoff,0.053,0.00,0.025,0,0,1031600,SIGNOFF FAIL 27 passed; slack fails only on its stale pending row (met in every mode); electrical 1 pin at 300.2 fF of 300; mutants open; power 64.03 mW; IR 15.9 mV (1.33%); clk skew 1.047 ns and insertion 3.084 ns at slow
lanes-trial-1,d2656dc,clock tree,-0.27,-0.41,0.08,,,,region for all four lanes below the survivor and A2 row at a fill of 0.55: setup -0.84 ns after placement; A-bank write registers 1.41 ns late on the stage's global route; clk 4.463 ns / 2.156 ns at slow on a fresh global route; not taken further
lanes-1,d2656dc,clock tree,-0.02,-0.02,0.07,,,1013803,region for lane 3 below the survivor and A2 row at a fill of 0.60: clk insertion 2.756 ns and skew 0.522 ns at slow; 3.234 ns / 0.946 ns on a fresh global route; lane 1 in the channel above the row
lanes-1,d2656dc,global route,-1.22,-5.83,-0.19,0,,1028612,region for lane 3: repair stalled on bank B0's read-subtract-write across the B0 row; clk 2.945 ns / 0.720 ns at slow on the stage's database; utilisation 58.45%
signoff-7,f9419cc,signoff,0.054,0.00,0.025,0,0,1031573,SIGNOFF PASS 30 passed in all five modes at slow typical and fast; electrical passes (_209756_ sized up by the ECO capacitance margin); mutants 26 of 30 and control 18 of 20; power 64.03 mW; IR 15.9 mV (1.33%); own checks: clk insertion 3.084 ns and skew 1.047 ns at slow and utilisation 53.82% fail
spares-1,6d40a84,clock tree,-0.04,-0.04,0.08,,,1021892,53 spare groups (8655 um2 at global placement) after the scan stitching on run signoff-7's floorplan; the same 6717 clk sinks and 6465 reset pins; clk insertion 2.895 ns and skew 0.528 ns at slow on the estimate; hold cells 1.33%; not routed
cts-3,f7da843,clock tree,0.00,0.00,0.07,,,1013890,tree balanced on a global route before repair (release 1.1 placement): clk 3.560 ns / 1.242 ns at slow on the step's route before and 3.158 ns / 0.777 ns after; 3.445 ns / 1.063 ns on a fresh route after repair; estimate 2.904 ns / 0.628 ns; 832 hold cells
floorplan-1-trial-1,15a5e99,detailed placement,-0.05,-0.34,,,,,macros against the north and east edges with soft blockages over the snapshot channels and each bank's collar and input registers in its channel; 16 units straddle the delay line at mid-height
floorplan-1-trial-2,e54675f,detailed placement,-3.65,,,,,,as trial 1 with each bank's exclusive fan-in cone (4338 cells) moved into its channel; stopped after 70 repair steps
floorplan-1-trial-3,e54675f,global route,-0.35,-1.28,-0.18,0,,,as trial 1 with the delay line in the southwest corner; placement -0.07 ns; release 1.1's clock stage: clk 2.740 ns / 0.558 ns at slow on the estimate; 5483059 um of global route
floorplan-1-trial-4,049b78f,clock tree,-0.05,-0.08,0.10,,,,as trial 3 with every macro's collar and input registers beside it and the spare cells; placement -0.06 ns; clk on the stage's route 3.439 ns / 1.187 ns before the balance step
cts-4-trial,990393b,clock tree,0.00,0.00,0.09,,,,a clock feed at each snapshot channel's mouth on run signoff-8's placement: clk 2.605 ns / 0.562 ns at slow on the estimate and 2.906 ns / 0.763 ns on the fresh route after repair (3.349 ns / 0.963 ns without the feeds)
signoff-8,2b31c3b,signoff,0.053,0.00,0.081,0,0,1048680,SIGNOFF FAIL: structure and equiv (six collar registers without a reset from the reset tree) and crossings (a lockup latch behind the core reset's first stage) and gatesim (MBIST runs through the same registers); clk 2.751 ns insertion (passes) and 0.803 ns skew (fails) at slow extracted; floorplan with one logic region, channel feeds, 56 spare groups
trim-1-trial,913ee91,ECO,0.087,0.00,0.031,,0,,clock skew trim on run signoff-8's routed database: clk skew 0.801 to 0.509 ns and insertion 2.730 to 2.727 ns at slow on the ECO stage's extraction; 22 trim buffers and 21 hold buffers; 293 nets routed again with no violation
signoff-9,7a7319e,signoff,0.006,0.00,0.049,0,0,1049632,SIGNOFF PASS with 30 passed (release 1.2 candidate); clk 2.812 ns insertion and 0.494 ns skew at slow and 1.169 / 0.207 ns at fast extracted after the clock skew trim (33 buffers); every own check passes; flow at 913ee91
signoff-10,fc7c9ff,signoff,0.050,0.00,0.088,0,0,1048290,SIGNOFF FAIL with 29 passed: electrical (one sg13g2_o21ai_1 on 0.17 pF to bank 1's arbiter register at 2.573 ns of slew against 2.507 at slow; the ECO stage could not size it up); clk 2.808 ns / 0.503 ns at slow and 1.171 / 0.199 ns at fast extracted; every own check run passes; rebuilt in one go on a replacement machine
signoff-11,1fd78cc,signoff,0.050,0.00,0.098,0,0,1048315,SIGNOFF PASS with 30 passed (release 1.2); run signoff-10's routed database with the ECO stage's buffer for long nets whose driver has no larger size; clk 2.808 ns / 0.503 ns at slow and 1.171 / 0.199 ns at fast extracted; every own check passes
rebuild-1.2,1664a8d,signoff,0.084,0.00,0.062,0,0,1048589,SIGNOFF PASS with 31 passed (record 20 of 20 against run signoff-11); release 1.2's base built again from a clean clone on this machine after the old one was lost; clk 2.742 ns / 0.512 ns at slow and 1.202 / 0.256 ns at fast extracted; every own check passes; the base of release 1.3
signoff-12,ec7e7b8,signoff,0.084,0.00,0.062,0,0,1048589,SIGNOFF PASS under both configurations (release 1.3): aisrx 30 passed and aisrx-window-eco 31 passed; the WINDOW_PHASE reset value 165 to 218 on 13 spare cells in four groups, 28 nets rerouted on Metal1 to Metal3 with every other net held, 0 cells added removed resized or moved, Metal4 and above unchanged; every own check passes on both after the guides fix
groute-14a,ac7a8ae,global route,0.180,0.00,,0,,,model copy per bank and repair margin 0.3 ns on release 1.3's clock and floorplan stages; worst class bank 7 din through 24 series rebuffer cells
place-14b,ac7a8ae,global route,,,,,,,write-back cones moved into their channels: clock stage route 3.138 / 0.984 ns at slow; global route repair stopped with GRT-0232 at -2.395 ns; trial taken out
signoff-13-8,914d2c4,signoff,0.098,0.00,0.097,0,0,1067500,SIGNOFF PASS with 30 passed at eight threads (release 1.4 candidate v1.4-rc1); global route +0.222 ns; clk 0.467 ns before any trim; 2.620 / 0.465 ns at slow extracted; worst path traceback address into u_surv1; every own check passes
signoff-13-6,914d2c4,signoff,0.245,0.00,0.083,0,0,1070200,SIGNOFF PASS with 30 passed at six threads; global route +0.155 ns; clk 0.563 ns before the ECO's trim of 8 buffers; 2.628 / 0.502 ns at slow extracted; every own check passes
eco-8,37a4f9c,eco,0.2395,0.00,0.0923,,0,,run signoff-13's eight-thread routed database with hold repair inside the setup margin: rounds +0.130 / +0.198 / +0.240 ns on the stage's extraction; traceback address into u_surv1 +0.707 ns (was +0.098)
spares-2,914d2c4,detailed route,,,,0,0,,run signoff-13's six-thread global route routed with the spare keep-outs: 0 violations; spare access check passes (1960 pins); fails with 179 and 223 violations on release 1.3's base and run signoff-13's candidate
signoff-14-8,37a4f9c,signoff,0.256,0.00,0.082,0,0,1068451,SIGNOFF PASS with 30 passed at eight threads (release 1.4); global route +0.30 ns; clk 0.571 ns before the ECO's trim of 14 buffers; 2.686 / 0.502 ns at slow extracted; every own check passes; spare access 2 violations
signoff-14-6,37a4f9c,signoff,0.229,0.00,0.088,0,0,1067440,SIGNOFF PASS with 30 passed at six threads; global route +0.30 ns; clk 0.556 ns before the ECO's trim of 4 buffers; 2.565 / 0.488 ns at slow extracted; every own check passes; spare access 2 violations
signoff-15,6bf1ee1,signoff,0.023,0.00,0.070,0,0,1103997,SIGNOFF PASS with 30 passed at eight threads (release 1.5; sign-off at 7dac2b3); global route -0.04 ns with 17 slew misses; clk 0.638 ns before the ECO's trim; 2.722 / 0.500 ns at slow extracted; every own check passes
layout-16-1,80eb0f1,ECO round 0 (extracted),-0.780,-3.25,-0.036,0,0,,first layout of the start-flag mend at eight threads on a new machine; global route -0.63 ns; bank 4's write-back across its macro; sizing-only ECO left -0.60 ns and was stopped
layout-16-2,65e8593,detailed placement,-1.38,-70.15,,,,,trial: each bank's write-back cone moved into its channel; displacement up to 190 um; taken back by 13d396e
layout-16-3,c034bd4,ECO round 1 (extracted),0.030,0.00,0.052,0,0,,layout-16-1's routed database with the wire buffers and useful skew; clean on the ECO's own extraction; clk skew 0.503 ns; no sign-off
layout-16-4,c034bd4,ECO round 2 (extracted),0.055,0.00,0.085,0,0,,second repair of layout-16-3; clean on the ECO's own extraction; clk skew 0.498 ns; no sign-off
layout-16-5,c034bd4,ECO round 3 (extracted),-0.0185,,0.080,0,0,,third repair of layout-16-4 left a setup miss; the ECO stage failed without a database although round 2 was clean
signoff-16-first,606d3f0,signoff,,,,0,0,,first sign-off of layout 16's ECO round 2: SIGNOFF FAIL with 22 passed; ten ECO wire buffers had output nets named like themselves; check-scan and check-mbist failed
signoff-16,103e747,signoff,0.055,0.00,0.085,0,0,1108983,SIGNOFF PASS with 30 passed at eight threads (release 1.6; layout of the RTL of 80eb0f1); global route -0.63 ns with 13 slew misses; ECO kept round 2 of three; clk 0.635 ns before the ECO's trim; 2.708 / 0.505 ns at slow extracted; every own check passes
clean-builds-A,2b87bb4,ECO round 2 (extracted),-0.8924,-2.43,0.100,0,0,,clean build of release 1.6's files at eight threads with a layout of its own; global route -1.43 ns with 17 slew misses; round 2's setup repair stopped with RSZ-0074 in buffer removal; the repair of 27c1e54 went through on the same database
signoff-17,27c1e54,signoff,0.044,0.00,0.091,0,0,1110072,SIGNOFF PASS with 30 passed at eight threads (release 1.7; RTL of 80eb0f1) from a clean clone; global route -1.02 ns with 7 slew misses; ECO kept round 2 of three; clk 0.534 ns before the ECO's trim; 2.632 / 0.501 ns at slow extracted; every own check passes
signoff-17b,b388523,signoff,0.044,0.00,0.091,0,0,1110072,SIGNOFF PASS with 31 passed at eight threads on release 1.7's final database; make signoff confined to 8 processors and 22.41 GB peaked at 14.28 GB resident; faults check 258 s; every own check passes
