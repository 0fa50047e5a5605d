run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
layout-stub-1,2026-12-20,d419688,pdn,,,,,,13797,22149,layout development netlist; per-domain grids from the generator left VSS and VDD_AO apart; replaced by one mesh split at the L
layout-stub-2,2026-12-20,d419688,place,,,,,,13797,22149,layout development netlist; the placer diverged on the L as one fenced region; fence split into bar and strip; bar then over-full (GPL-0301)
backend-full-1,2026-12-20,346ab5b,cts,0.0116,0.0,0.0134,,,5721.3,38307,first full netlist (32910 cells); new cells left out of the always-on groups since its logic cells carry no module name; SS setup and FF hold
backend-full-1,2026-12-20,346ab5b,route,0.0230,0.0,0.0150,0,53,5800.6,39666,global-route estimate; all 53 router markers between supply straps on M8 and M9 or abutting macros; metadata macro moved onto the M4 tracks by hand first (DRT-0073)
backend-full-1,2026-12-20,346ab5b,finish,0.0432,0.0,0.0119,0,53,5800.6,39666,extracted wires; fill placed; GDS merged with the register files as black boxes
backend-full-1,2026-12-20,346ab5b,eco,0.0269,0.0,0.0162,0,53,5853.2,40568,hold ECO from the router's extraction: 902 hold buffers and 1804 nets routed again; global-route estimate
synth-0a,2026-12-20,e0bf0ef,synth,-0.023,,,,,7403.9,32910,interim RTL joined by a scratch core; clock tree depth charged to port paths; clamp enable to L2 outputs late
synth-0b,2026-12-20,bfb4eaa,synth,0.003,,,,,7404.8,33017,zero clock latency in synthesis; offset loop now the latest path
synth-1,2026-12-20,5f84adf,synth,0.006,,,,,7620.4,34899,complete RTL; reorder depth 64 (depth 32: 34073 cells); SLVT 4.1%; proved equal to the RTL
layout-full-1,2026-12-20,ce0fbaf,place,0.0320,0.0,,,,5702,37680,synthesized netlist (34899 cells); bar sized from its own cells (16.2 um at 53%); func and so_off at SS with ideal clocks; shift +0.573 ns; floorplan check passes
layout-full-1,2026-12-20,ce0fbaf,route,0.0137,0.0,0.0150,51,44,6064.9,41967,global-route estimate; 44 markers between VDD_SO and VDD_AO on M7 to M9 at the L's boundary; 51 gcell edges over the adjusted capacity in the bar and over the macros' pin edges
layout-full-2,2026-12-20,0ef903a,place,0.0270,0.0,,,,5690,37533,bar 17.28 um with room for buffers and repair; func and so_off at SS with ideal clocks; shift +0.630 ns; IR estimate after the tree 2.66% VDD_SO at 1.25 times an assumed activity
layout-full-2,2026-12-20,0ef903a,cts,0.0044,0.0,0.0148,,,6025.7,41145,clk latency 299 to 313 ps; SS setup and FF hold on placement wires
layout-full-2,2026-12-20,0ef903a,route,0.0167,0.0,0.0150,0,0,6116.7,42483,global-route estimate after repair; split mesh cut by layer spacing; horizontal layers keep 10% in reserve
layout-full-2,2026-12-20,0ef903a,finish,0.0311,0.0,0.0118,0,0,6116.7,42483,extracted wires; fill placed; GDS merged with the register files as black boxes
layout-full-2,2026-12-20,0ef903a,signoff,0.0462,0.0,0.0130,0,0,6116.7,42483,sign-off slack electrical and clocks pass in all modes (func SS setup and FF hold shown); placement macros and routing pass; grid passes once power sources are given
layout-full-2,2026-12-20,a613487,eco,0.0312,0.0,0.0151,0,0,6172.9,43446,hold ECO from the router's extraction (not needed for sign-off): 963 cells and 1926 nets routed again with 0 markers
layout-full-3,2026-12-20,8eaf4f6,place,0.0315,0.0,,,,5749,37729,clamp-enable registers fixed at the middle of each arm (60.0 9.5 and 114.0 66.2 um); func and so_off at SS with ideal clocks; shift +0.669 ns
layout-full-3,2026-12-20,8eaf4f6,cts,0.0233,0.0,0.0150,,,6015.2,40988,clk latency 323 to 330 ps; SS setup and FF hold on placement wires
layout-full-3,2026-12-20,8eaf4f6,route,0.0148,0.0,0.0150,0,0,6101.4,42229,global-route estimate after repair
layout-full-3,2026-12-20,8eaf4f6,finish,0.0163,0.0,0.0121,0,0,6101.4,42229,extracted wires; fill placed; GDS merged
layout-full-3,2026-12-20,8eaf4f6,signoff,0.0291,0.0,0.0118,0,0,6101.4,42229,sign-off slack electrical and clocks pass in all modes; worst setup from the allocator's stream register to the writer's walk
layout-full-3,2026-12-20,8eaf4f6,eco,0.0163,0.0,0.0153,0,0,6156.3,43172,hold ECO from the router's extraction (not needed for sign-off): 943 cells added with 0 markers; retry reads the pin from the stage log
signoff-1,2026-12-20,4a3066f,signoff,-0.2573,-0.7271,0.0034,0,0,6170.2,43097,first whole sign-off: FAIL on slack (AXI readies gated by the core-clock reset) structure rtl ir and record; 24 checks passed
ir-grid-1,2026-12-20,f4d3ac5,route,-0.3194,-4.7191,0.0150,0,0,6207.3,43838,M6 and M7 straps at 2.7 um; M5 at 0.96 um over the register files; a feed point at each strap crossing under a pad; south bump row at 16.86 um; hold margin 15 ps
ir-grid-1,2026-12-20,f4d3ac5,finish,-0.3168,-1.1958,0.0092,0,0,6207.3,43838,clk group -16.8 ps on the offset loop in the flow's extraction; worst overall the axi_wready output
ir-grid-1,2026-12-20,f4d3ac5,signoff,-0.2930,,-0.0096,0,0,6207.3,43838,IR 2.20% VDD_SO 1.91% VSS 1.06% VDD_AO; setup -7.7 ps write_offset to walk_address; hold -9.6 ps at scan_in[12]; routing and DRC pass
ir-grid-2,2026-12-20,f4d3ac5,route,-0.2892,-1.4032,0.0019,1,,6085.8,42019,M7 back at 5.4 um; one gcell edge over capacity on M2 stops the route stage
ir-grid-3,2026-12-20,f4d3ac5,signoff,-0.2947,,-0.0001,0,0,6398.8,46609,ir-grid-1 grid with hold margin 25 ps; setup -6.1 ps on the offset loop; hold -0.1 ps at scan_in[14]
ir-grid-4,2026-12-20,f4d3ac5,route,-0.2822,-1.0598,0.0117,1,,6261.2,44668,M7 straps 0.416 um wide; one gcell edge over capacity after repair
ir-grid-5,2026-12-20,f4d3ac5,route,-0.3079,-1.4015,0.0249,0,0,6319.6,45818,M6 straps at 3.6 um and M7 at 2.7 um; hold margin 25 ps
ir-grid-5,2026-12-20,f4d3ac5,finish,-0.2848,-0.8181,0.0182,0,0,6319.6,45818,clk group -0.8 ps in the flow's extraction; worst overall the axi_wready output
ir-grid-5,2026-12-20,f4d3ac5,signoff,-0.2660,,-0.0023,0,0,6319.6,45818,IR 2.30% VDD_SO 2.02% VSS 1.08% VDD_AO; internal setup met; hold -2.3 ps at scan_in[10]; axi_wready output -0.266 ns as before the grid; routing and DRC pass
ir-grid-6,2026-12-20,f4d3ac5,route,-0.3098,-1.5704,0.0220,2,,6438.4,46814,ir-grid-5 grid with hold margin 35 ps; two gcell edges over capacity after repair
signoff-2,2026-12-20,0789913,signoff,0.0283,0.0,0.0002,0,0,6362.6,46559,routed layout; FAIL on one hold buffer slew (0.346 ns against 0.32) and record; IR 1.07/1.13/1.48% with the specification macro power
signoff-3,2026-12-20,ac9a7e3,eco,0.0283,0.0,0.0113,0,0,6431.2,47735,ECO on sign-off parasitics; SIGNOFF PASS 28 checks; own checks found the shared tie cell on VDD_SO
signoff-4,2026-12-20,6796be4,eco,0.0198,0.0,0.0250,0,0,6414.6,47576,make signoff with --record: SIGNOFF PASS 28 checks; own checks 7 of 7; IR 1.05/1.09/1.40%
signoff-clean,2026-12-20,d3bca79,eco,0.0198,0.0,0.0250,0,0,6414.6,47576,make signoff from a fresh clone with an empty build folder and HOME: SIGNOFF PASS 29 checks with record compared; own checks 7 of 7; figures equal to signoff-4
synth-2,2026-12-20,887341d,synth,0.002,,,,,7667.3,35224,reorder depth 80 with banked metadata (32: 34030 cells; 64: 34944)
synth-3,2026-12-20,e146221,synth,0.002,,,,,7668.0,34820,committed offsets and age bound (37986 cells before) with the free list as flags; floorplan utilization 52.1% against 55.3%
signoff-5,2026-12-20,7f66915,eco,0.0088,0.0,0.0250,0,0,6506.6,47782,first run at depth 80 with committed offsets; FAIL on one hold buffer slew (0.42 ns) gatesim of the synthesized netlist from a random start and the stale hand-off views; last checks stopped
signoff-6,2026-12-20,2501b76,eco,0.0088,0.0,0.0250,0,0,6506.6,47782,signoff run --record on the ECO layout after the slew repair: SIGNOFF PASS 30 checks; IR 1.27/1.34/1.21%; own checks left to the release run
release-1.0-rc1,2026-12-20,f9a3a33,eco,0.0088,0.0,0.0250,0,0,6506.6,47782,clean clone (made at fa42a68) with 8 threads: signoff run --release SIGNOFF PASS 31 checks at fa42a68 and again at f9a3a33; own checks 7 of 7 at f9a3a33 after two script faults
handoff-models-1,2026-12-20,7753ec6,handoff,,,,,,,,timing models moved to the layout port timing where the writer reads less (up to 16.84 ps at SS); handoff-check passes
release-1.0,2026-12-20,4d658a3,eco,0.0088,0.0,0.0250,0,0,6506.6,47782,clean clone with 8 threads: make signoff with SIGNOFF_FLAGS=--release SIGNOFF PASS 31 checks; own checks 7 of 7; handoff-check passes; mutants 100/90%
speed-1,2026-12-20,2eb7829,signoff,-0.0579,-1.57,0.0250,0,0,6506.6,47782,release-1.0 layout timed at 1000 MHz: cmp_tag to range_end; 83 endpoints miss at SS
speed-1,2026-12-20,2eb7829,place,0.0253,0.0,,,,,,released RTL with the flow at 1000 MHz; func at SS with ideal clocks
speed-1,2026-12-20,2eb7829,route,0.0167,0.0,0.0158,0,0,6383.6,45920,sign-off slack at 1000 MHz on the routed layout
speed-1,2026-12-20,2eb7829,eco,0.0201,0.0,0.0249,0,0,6452.9,47108,sign-off slack at 1000 MHz (937.5 MHz: +86.7 ps); slack and electrical pass at both grades
handoff-models-2,2026-12-20,8d8b140,handoff,,,,,,,,asynchronous ports compared with their bounds counting the clock latency (model -0.78 to +0.02 ps of flat) and left uncalibrated; hand-off SDC per mode at 937.5 and 1000 MHz; handoff-check passes at both grades; committed views unchanged
rtl-freeze-3-base,2026-12-20,2eb7829,cts,0.0061,0.0,0.0250,,,6282.3,44359,released RTL synthesized and placed at 1000 MHz with four threads (make synth place layout-timing cts); placed WNS func +25.3 ps with ideal clocks; baseline of the third RTL freeze
rtl-freeze-3,2026-12-20,40c20b8,cts,0.0189,0.0,0.0250,,,6306.4,44667,RTL of the third freeze built the same way; placed WNS func +30.4 ps; 34622 cells synthesized (34922 before)
speed-2a,2026-12-20,485316f,eco,0.0232,0.0,0.0250,0,0,6454.8,47081,third RTL freeze with margin 0: sign-off slack at 1000 MHz (937.5 MHz: +89.9 ps)
speed-2b,2026-12-20,881f6ec,route,0.0251,0.0,0.0248,0,0,6391.1,46095,setup repair margin 25 ps; flow's figure after global route and repair
speed-2b,2026-12-20,881f6ec,eco,0.0414,0.0,0.0250,0,0,6457.1,47226,sign-off slack at 1000 MHz; worst needed <- needed; clamp enable to l2_ +103.1 ps
standby-1,2026-12-20,fd4399b,eco,,,,,,,,power on VDD_AO (11116 cells) with VDD_SO off at 937.5 / 1000 MHz: SS 1473.7 / 1569.7 uW (leakage 32.5); TT 1825.7 / 1947.1; FF 2356.4 / 2513.3
make-signoff-1,2026-12-20,17385fe,eco,,,,,,,,scratch copy with the 1000 MHz grade at 1066.65 ps; make signoff-grades with --only parasitics and sdc: 937.5 MHz PARTIAL exit 0; 1000 MHz FAIL on sdc periods; own checks 9 of 9; target failed after them
standby-2,2026-12-20,2b5d099,standby,,,,,,,,VDD_AO power with VDD_SO off on the release 1.1 layout: 1.51 / 1.61 mW at SS and 1.85 / 1.97 mW at TT (937.5 / 1000 MHz); leakage 53.7 uW at SS
signoff-7,2026-12-20,7723936,eco,0.1081,0.0,0.0250,0,0,6457.1,47226,make signoff-grades --record at 937.5 MHz: SIGNOFF PASS 30 checks; IR 1.27/1.24/1.21%; own checks 9 of 9 at both grades
signoff-7-1000,2026-12-20,7723936,eco,0.0414,0.0,0.0250,0,0,6457.1,47226,the same layout at 1000 MHz: SIGNOFF PASS 30 checks; IR 1.35/1.32/1.29% at 37.09 mW; clamp enable to l2_ +103.1 ps
release-1.1,2026-12-21,7723936,eco,0.0414,0.0,0.0250,0,0,6457.1,47226,clean clone with 8 threads: make signoff with SIGNOFF_FLAGS=--release SIGNOFF PASS 31 checks at 937.5 MHz (+108.1 ps) and at 1000 MHz (+41.4 ps); own checks 9 of 9; handoff-check passes at both grades
leakage-1,2026-12-21,0aa1caa,eco,0.0987,0.0,0.0245,,0,6457.1,47226,ECO threshold recovery on the release 1.1 database: 1006 of 1519 always-on LVT and SLVT cells to RVT; standby leakage at SS 53.68 to 24.44 uW; signoff --only slack and electrical pass at 937.5 MHz
leakage-1-1000,2026-12-21,0aa1caa,eco,0.0320,0.0,0.0245,,0,6457.1,47226,the same layout at 1000 MHz: slack and electrical pass (+32.0 ps against +41.4 ps); flow's extraction +25.1 ps
rtl-freeze-4,2026-12-21,89eec54,cts,0.0124,0.0,0.0192,,,6359.5,45144,RTL of the fourth freeze (57 clock gates) synthesized and placed at 1000 MHz with six threads (make synth place layout-timing cts); placed WNS func +17.1 ps; 34896 cells synthesized (34622 before); clk skew 16.9 ps (8.0 in release-1.1)
standby-3,2026-12-21,d579d54,standby,,,,,,,,VDD_AO power in a simulated standby on the release 1.1 layout: TT 1.96 / 2.09 mW at 937.5 / 1000 MHz (limits 0.30 / 0.32); SS 1.62 / 1.72; FF 2.52 / 2.69; SS leakage 74.3 uW (limit 40); all 44160 always-on pins from the dump
layout-gates-1,2026-12-21,079c940,place,0.0189,0.0,,,,,,clock-gating RTL of rtl-freeze-4 at 1000 MHz with eight threads; 128 gates 0.25 um from their registers' centre on average (15.29 um after the first placement); func at SS with ideal clocks
layout-gates-1,2026-12-21,079c940,cts,0.0176,0.0,0.0232,,,6384.7,45335,gates at the tree buffers' threshold; 114 gated banks trimmed by an inserted buffer and 14 by a size; macro clock buffers spread over parent nets
layout-gates-1,2026-12-21,079c940,route,0.0137,0.0,0.0248,0,0,6512.0,47386,global-route estimate after repair
layout-gates-1,2026-12-21,079c940,eco,0.0351,0.0,0.0250,0,0,6578.9,48531,sign-off slack electrical and clocks pass at 1000 MHz (937.5 MHz: +101.8 ps); clock-tree check fails on the always-on trees (clk_ao 12.4/9.0 ps and clk_axi 7.7/4.6 ps at SS/FF); workload 33.03/35.23 mW against 33.0/35.2
power-2,2026-12-21,00c009e,eco,,,0.0229,0,0,6607.2,49495,request register behind a gate: the ECO's repair reached +6.9 ps at 1000 MHz in the flow's extraction against the 25 ps margin; gate taken out at 23707e8; power not measured
signoff-8,2026-12-21,23707e8,eco,0.0325,0.0,0.0248,0,0,6578.9,48531,record run of the release 1.2 layout at both grades on the checks that give the recorded figures: +99.1 and +32.5 ps setup; 33.014 and 35.219 mW against 33.0 and 35.2 mW (goals fail); routing rules item killed for memory
standby-4,2026-12-21,23707e8,eco,,,,,,,,simulated standby of the release 1.2 layout: 258.4 and 275.3 uW at TT against 300 and 320; SS leakage 42.77 uW against 40 uW
layout-trim-1,2026-12-21,38eb149,eco,0.0302,0.0,0.0247,0,0,6575.1,48439,trims by clock power in the tree stage and a clock trim of the always-on trees in the ECO on sign-off's extraction; sign-off slack electrical clocks power pass at 1000 MHz (+30.2 ps) and slack power at 937.5 MHz (+96.8 ps); 32.996 and 35.200 mW; clk_ao 10.6/6.2 ps and clk_axi 8.0/3.3 ps fail; SS standby leakage 41.26 uW fails
release-1.2-rc1,2026-12-21,01963c6,eco,0.0325,0.0,0.0248,0,0,6578.9,48531,clean clone with 8 threads: make signoff with SIGNOFF_FLAGS=--release SIGNOFF FAIL at both grades on the power goal (33.014 and 35.219 mW); own checks 8 of 12 (clock-tree and standby fail); handoff-check passes; four-thread rebuild equal
layout-trim-2,2026-12-21,8d94fec,trim,0.0297,0.0,0.0250,0,0,6561.4,48275,clock trim of the ECO layout by RVT and LVT on sign-off's extraction; clk_ao 9.3/6.9 ps and clk_axi 7.7/4.8 ps fail; SS standby leakage 39.77 uW passes; SLVT variant stopped at 9.9 ps setup
layout-trim-3,2026-12-21,0225127,eco,0.0235,0.0,0.0248,0,0,6565.6,48347,exact search of the clock trim (SCIP): bound on the release tables 10.92/6.25 ps for clk_ao and 5.19/3.73 ps for clk_axi so thresholds cannot meet the limits; as the ECO's search it stopped at 23.6 ps setup against the 25 ps margin; not kept; a tree builder skew bound of 5 ps read 11.0/6.2 and 7.5/4.7 ps, no gain
release-1.2,2026-12-21,0225127,trim,0.0316,0.0,0.0250,0,0,6561.4,48275,clean clone with 8 threads: make signoff with SIGNOFF_FLAGS=--release SIGNOFF PASS at both grades (98.2 and 31.6 ps setup; 32.959 and 35.161 mW); own checks 10 of 12 (clock-tree fails at both grades: clk_ao 9.3/6.9 ps and clk_axi 7.7/4.8 ps); standby 257.6 and 274.5 uW at TT and 39.77 uW SS leakage pass; handoff-check passes; four-thread rebuild equal
record-1.2,2026-12-21,0225127,trim,0.0316,0.0,0.0250,0,0,6561.4,48275,record run of the release 1.2 layout in the release clone: signoff run --record at both grades SIGNOFF PASS (30 checks and record not applicable); runs/signoff.csv now holds the release 1.2 figures (32.9593 and 35.161 mW)
layout-trim-4,2026-12-21,ed34a94,trim,0.0297,0.0,0.0244,0,0,6562.2,48289,leaf-level clock trim: ECO trim by buffer size and threshold and trim of the ECO layout by threshold, both chosen by SCIP under each register's slack; clk_ao 8.8/6.5 ps and clk_axi 3.8/3.4 ps pass at SS and fail at FF; two earlier tries (unbounded sizes; slack by worst path only) misjudged the ECO by up to 3.6 ps or lost setup and were not kept
signoff-9,2026-12-21,0a505ee,trim,0.0297,0.0,0.0244,0,0,6562.2,48289,clean clone with 8 threads: make signoff with SIGNOFF_FLAGS=--release SIGNOFF PASS at both grades (98.2 and 31.6 ps setup; 32.961 and 35.163 mW); own checks 10 of 12 (clock-tree fails at both grades: clk_ao 8.8/6.5 ps and clk_axi 3.8/3.4 ps); standby 257.5 and 274.4 uW at TT and 38.82 uW SS leakage pass; not a release
signoff-10,2026-12-22,1291ec1,trim,0.0297,0.0,0.0244,0,0,6562.2,48289,clean clone with 8 threads after the feed points were generated from the power grid stage: make signoff with SIGNOFF_FLAGS=--release SIGNOFF PASS at both grades; VDD_SO drop 1.29 and 1.38% (1.30 and 1.39% on the old points of the same layout); other figures as signoff-9; own checks 10 of 12 (clock-tree fails at both grades); not a release
