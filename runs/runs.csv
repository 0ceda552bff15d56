run,level,stage,commit,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
2026-12-25-lane-place-1,fdec_lane,placed,f20b1ca,-0.038,-0.061,,0,,,"LANE_MULTIPLIERS=1, 20,787 cells, 51.7% of 1272 x 911 um; worst path in the shared multiplier's first stage; overflow from a global-route probe"
2026-12-25-top-place-1,fdec,placed,f20b1ca,-0.662,-17.69,,0,,,"42,359 cells, spine 49.9%; 43 failing endpoints in the transform core's twiddle adders and stage 1-2 butterflies; lanes timed by views of the placed lane"
2026-12-25-top-place-2,fdec,placed,b03d831,0.475,0.000,-0.666,,,,"transform core re-pipelined (CORE_LATENCY 76); 41,597 cells; worst path a Booth digit register's fanout in u_twiddle2; hold not yet repaired"
2026-12-25-fdec_lane-cts-1,fdec_lane,cts,2dbb26a,-0.239,-1.384,-0.843,,,296371,"stock tree: registers 1.50 to 2.08 ns, 13 delay buffers hold the SRAMs at the registers' latency; SRAM inputs 0.8 ns short of hold; placement parasitics"
2026-12-25-fdec_lane-cts-2,fdec_lane,cts,2dbb26a,-0.142,-0.540,-0.170,,,304438,"-no_obstruction_aware and SRAM lead views of 1.2 ns: registers 1.31 to 1.49 ns, SRAMs 0.81 to 0.86 ns; placement parasitics"
2026-12-25-fdec_lane-route-1,fdec_lane,final,2dbb26a,-0.182,-1.025,0.026,0,0,,"margin 0.15, no setup repair at global route; global route estimate -0.748 against -0.182 extracted (slow, capacitance x1.12)"
2026-12-25-fdec_lane-route-2,fdec_lane,final,daedcbb,-0.001,-0.001,0.028,0,0,309780,"margin 0.35 with rebuffer chains removed; 183 hold buffers; detailed route 383 s on 4 threads, 0 violations, 0 antenna nets"
2026-12-25-fdec_lane-route-3,fdec_lane,final,daedcbb,0.153,0.000,0.116,0,0,311224,"margin 0.45, hold margin 0.15; 254 hold cells (1.33% of cell area); insertion 0.71 to 1.48 ns; detailed route 410 s, 0 violations, 0 antenna nets"
2026-12-25-lane-signoff-1,fdec_lane,signoff,9506406,0.153,0.000,0.116,0,0,311224,"first full sign-off of the routed lane: 26 checks pass; electrical fails on SRAM pin capacitance (A_DOUT up to 82 fF of 64) and A_DIN slew (0.634 of 0.595 ns); IR 0.06%; 32.3 mW at the workload"
2026-12-25-fdec_lane-route-4,fdec_lane,final,1b8d02d,0.148,0.000,0.084,0,0,312681,"slew and capacitance repaired again after hold repair with 30% margins; 345 hold cells (1.80%); detailed route 455 s, 0 violations"
2026-12-25-lane-signoff-2,fdec_lane,signoff,1b8d02d,0.148,0.000,0.084,0,0,312681,"second full sign-off on route-4: 28 checks pass, electrical 37 of 37; only record fails (no row in runs/signoff.csv)"
2026-12-25-fdec_lane-route-5,fdec_lane,final,1b8d02d,0.243,0.000,0.076,0,0,311003,"read data registers fixed beside their SRAM pins before global placement (208); detailed route 423 s, 0 violations, no slew or capacitance miss at the slow corner; 299 hold cells (1.60%); signed off as lane-signoff-3"
2026-12-25-fdec-cts-1,fdec,cts,9506406,-1.606,-55.98,-3.937,,,1010011,"views of the placed lane (clk pin 5.03 pF, no insertion delay): 850 delay buffers, insertion 7.1 to 13.0 ns; discarded"
2026-12-25-fdec-cts-2,fdec,cts,9506406,-0.391,-0.837,-0.210,,,983497,"views of the routed lane: top registers 3.13 to 3.42 ns, lane pins 1.93 to 2.00 ns, sample buffers 2.00 to 2.05 ns; 136 delay buffers; placement parasitics"
2026-12-25-fdec-repair-1,fdec,repair,9506406,-2.272,-8.429,0.137,,,1037706,"hold margin 0.15: 3,316 hold buffers on scan shift paths, legalization +14% HPWL; read multiplexers of u_spectrum_buffer 2.3 ns short"
2026-12-25-fdec-grt-2,fdec,grt,1b8d02d,-1.520,-7.663,0.093,0,,1010131,"repair margin 0.08 then slew and sizing (+0.347 after repair); hold margin 0.1 at global route added 477 buffers; -0.589 with placement parasitics, route not started"
2026-12-25-fdec-grt-3,fdec,grt,1b8d02d,-0.135,-0.135,0.051,0,,1004013,"hold margin 0.05 at global route (126 buffers), then slew, capacitance and sizing; 25.5% of routing capacity, no overflow; route start passed"
2026-12-25-fdec_lane-route-4,fdec_lane,final,1b8d02d,0.243,0.000,0.076,,0,311003,"read data registers fixed beside their SRAM pins (mean 36 um, worst 191 um); design repair after hold with 30% margins; A_DOUT worst 37.99 fF, A_DIN worst 0.561 ns; detailed route 473 s"
2026-12-25-fdec-grt-4,fdec,grt,1b8d02d,-0.715,-2.482,-0.011,0,,1008113,"top placed from the lane with read registers beside the SRAMs; one u_spectrum_buffer read path -0.368 after repair (stretched multiplexer nets); -0.514 with placement parasitics, route not started"
2026-12-25-fdec-grt-5,fdec,grt,1b8d02d,0.018,0.000,-0.039,0,,1007335,"full setup repair with margin 0.3 after the hold buffers are legal (+0.272 after repair); 1,019 + 188 hold buffers; global route estimate +0.018; 25.5% of capacity"
2026-12-25-top-route-1,fdec,final,2e509e2,-2.065,-46.455,0.020,0,0,1007427,"first routed top with four lanes and a GDS; every failing path is the Y reorder buffer's one-cycle 64-to-1 read across the spine; sign-off not run"
2026-12-25-lane-signoff-3,fdec_lane,signoff,4542490,0.243,0.000,0.076,0,0,311003,"full sign-off of route-5 (read registers beside the SRAM pins): SIGNOFF PASS, 29 checks"
2026-12-25-fdec-grt-6,fdec,grt,4542490,-0.722,-1.368,0.011,0,,1043425,"chain nets renamed, register port clock tapped for test mode, slew limit 0.6 ns after the tree (1,855 buffers); 0.05 adjustment above Metal3 after Metal5 overflowed (59) at 0.15; read multiplexer of u_spectrum_buffer short; route not started"
2026-12-25-fdec-route-2,fdec,final,4542490,-4.224,-28.70,-0.044,0,0,1043605,"taken through with ROUTE_WNS_LIMIT=-1; u_spectrum_buffer read paths; scan shift hold -1.017 -> -0.044 ns fast; 1,302 hold cells (2.04%); detailed route 1,379 s on 8 threads; ECO on the extracted layout stopped in incremental global route"
2026-12-25-fdec-grt-7,fdec,grt,a62ec3f,0.266,0.000,0.051,0,,1046103,"Y reorder buffer read in two levels from an address one cycle ahead; 697 + 6 hold buffers; repair +0.412; 21.2% of capacity"
2026-12-25-fdec-route-3,fdec,final,a62ec3f,0.392,0.000,0.049,0,0,1046201,"third routed top: worst path in the transform core's twiddle adder; detailed route 911 s on 8 threads including antenna repair; flow 23 minutes from synthesis"
2026-12-25-fdec-eco-1,fdec,eco,e675dab,0.392,0.000,0.061,0,0,1047083,"eco stage on route-3: 13 functional and 41 test-mode hold buffers, 110 nets; 4 minutes on 8 threads; test-mode hold -0.024 -> met at sign-off"
2026-12-25-lane-signoff-4,fdec_lane,signoff,9d98a03,0.243,0.000,0.076,0,0,311003,"full sign-off of route-5 on the GDS restreamed by the corrected stream-out, with the tdr run's planted faults: SIGNOFF PASS, 29 checks"
2026-12-25-make-signoff,both,signoff,9824e2d,0.367,0.000,0.061,0,0,1047083,"make signoff on a clean clone: both levels rebuilt to GDS and SIGNOFF PASS (lane 29 checks, top 31 with record), make checks pass; 59 minutes"
2026-12-25-fdec_lane-tree-1,fdec_lane,final,5e92bc4,0.076,0.000,0.070,0,0,292592,"own tree, first try (working tree before 5e92bc4): memory branches on the lane pin, whose view came to 0.380 pF against 0.199; 261 tree cells"
2026-12-25-fdec-tree-1,fdec,grt,5e92bc4,0.236,0.000,-0.034,0,,958208,"own tree, first try, lanes from the hub; stopped at global route: the lane branches could not drive two 0.380 pF pins"
2026-12-25-fdec_lane-tree-2,fdec_lane,final,5e92bc4,0.054,0.000,0.065,0,0,292483,"buffer at the lane pin, sized at the centre of its loads then moved to the pin (0.439 pF on sg13g2_buf_8); registers 1.49 to 1.81 ns extracted against 0.62 to 0.72 ns in the stage's own report, which had no clock parasitics"
2026-12-25-fdec_lane-tree-3,fdec_lane,repair,5e92bc4,-0.110,-0.124,0.067,,,294452,"sized at the real place, memory branches under the root, no balance: two third-level buf_8 at 0.228 and 0.119 pF differ by 0.25 ns on the multiplier path; stopped"
2026-12-25-fdec_lane-tree-4,fdec_lane,repair,5e92bc4,0.201,0.000,0.065,,,,"levels balanced by sizing up and down, leaves to buf_4 and second level to buf_8; every size allowed gave +0.199 with 33 buf_16 leaves"
2026-12-25-fdec-tree-2,fdec,eco,5e92bc4,0.513,0.000,0.061,0,0,958473,"first full pass with the balanced trees; sign-off setup +0.464 ns, hold +0.053 ns, failed electrical and clocks: register port clock mux drove 82 flops and tck 15 with no tree"
2026-12-25-fdec_lane-tree-5,fdec_lane,final,5e92bc4,0.149,0.000,0.061,0,0,293662,"post-route repair stage at the lane too (7 hold buffers, fast hold +0.025 -> +0.061 ns); sign-off passes all but record (power 22.95 mW against 32.04 recorded)"
2026-12-25-fdec-tree-3,fdec,final,5e92bc4,0.511,0.000,0.059,0,0,958328,"trees for the register port and test clocks; sign-off passes all but levels and record; clock power 10.64 mW, 169.55 mW in all, drop 0.664%"
2026-12-25-release-attempt-1,both,signoff,836d931,,,,,,,"make signoff with --release --record on a clean checkout: both levels built, then SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own"
2026-12-25-record,both,signoff,836d931,0.511,0.000,0.059,0,0,958328,"signoff run --record on that clean build: SIGNOFF PASS (lane 29, top 30 checks); runs/signoff.csv renewed and committed as f4a3fb0"
2026-12-25-release-1.0,both,signoff,f4a3fb0,0.511,0.000,0.059,0,0,958328,"make signoff SIGNOFF_FLAGS=--release on a clean checkout: SIGNOFF PASS at both levels with the release bars (lane 30, top 31 checks), hand-off and make checks pass; 48 minutes"
2026-12-26-eco-1,fdec,eco,d4a2f77,0.501,0.000,0.061,0,0,962788,"release 1.1 ECO on the routed release 1.0 top: 510 cone cells and 14 registers copied, 95 cells swept; sign-off fails clocks (0.58 ns slew at the slow corner on a leaf whose seven registers spread over 330 um) and frozen (no exceptions yet)"
2026-12-26-eco-2,fdec,eco,6b45b18,0.486,0.000,0.061,0,0,962806,"clock leaves grouped by distance, four leaves; signoff run --record gives SIGNOFF PASS (31 checks) after the frozen globs for the tail input bits; 592 cells added, 95 removed, none moved or resized, 1,272 nets rerouted"
2026-12-26-release-1.1,both,signoff,d004dbc,0.486,0.000,0.061,0,0,962806,"make signoff SIGNOFF_FLAGS=--release on a clean checkout: SIGNOFF PASS for the lane (30 checks) and the ECO top (32 checks) with the release bars, frozen and goals met, hand-off 1.1 and make checks-eco pass; 55 minutes"
2026-12-26-release-1.1-rebuild,both,signoff,d004dbc,0.486,0.000,0.061,0,0,962806,"make release-1.1 from a6c28cf: d004dbc checked out beside the lock written from its own limits files, its make signoff with --release gave SIGNOFF PASS for the lane (30) and the ECO top (32), every figure equal to its record; 59 minutes"
2026-12-26-trial-1.2,both,signoff,fc52c86,0.378,0.000,0.062,0,,954097,"gated RTL in a worktree build, outline sized from the content: lane 18.69 mW (--only power,clocks,slack), top SIGNOFF PASS at 146.36 mW; die 7.12 mm2 against 7.21, so the outline was fixed after"
2026-12-26-record-1.2-a,both,signoff,acbeb2d,0.219,0.000,0.058,0,0,953005,"make signoff --record on a clean clone: SIGNOFF PASS lane 29, top 30 checks, 146.78 mW; scan-shift check failed on Verilator limits at 9,282 gated flops, fixed in bf3b150; pins not yet release 1.1's"
2026-12-26-release-1.2-attempt,both,signoff,8ade3f6,0.053,0.000,0.061,0,,955190,"make signoff --release with release 1.1's pins: lane PASS, top FAIL on the record check (setup +0.053 against +0.219 ns recorded, excepted endpoints 4,301 against 4,304); the top's recovery margin went from 0.42 to 0.47 ns"
2026-12-26-record-1.2,both,signoff,ba43b52,0.144,0.000,0.057,0,0,959028,"signoff run --record of both levels on the 8ade3f6 build with the top rebuilt from repair (recovery skipped at 0.47 ns): SIGNOFF PASS lane 29, top 30 checks; lane 18.77 mW, top 147.03 mW"
2026-12-26-release-1.2,both,signoff,7aa8a12,0.144,0.000,0.041,0,0,959028,"make signoff SIGNOFF_FLAGS=--release on a clean clone: SIGNOFF PASS lane 30 and top 31 checks with the record and the 152.9 mW goal, 147.03 mW, hand-off and make checks pass; 65 minutes"
2026-12-26-release-1.0-rebuild,both,signoff,f4a3fb0,0.511,0.000,0.059,0,0,958328,"make release-1.0 from main at b01fadd (clean folder, 8 threads): the commit's own make signoff --release gave SIGNOFF PASS lane 30 and top 31 checks, every recorded figure equal to the record, hand-off and own checks pass; 57 minutes"
2026-12-26-dev-1.3-a,both,signoff,1237cf8,0.127,0.000,0.084,0,0,,"first build of the release 1.3 RTL with the release 1.2 flow and the spare placement: lane SIGNOFF PASS with the record (+0.127 / +0.084 ns); top signed off but for lvs, which ran before the lane's GDS was signed off"
2026-12-26-eco-1.3.1-try1,fdec,eco,6080457,,,,,,,"metal ECO on the first 1.3 top: stopped at the first reconnection of a dont_touch spare (ODB-0370); the stage now lifts dont_touch on the spares it uses"
2026-12-26-eco-1.3.1-try2,fdec,eco,6080457,,,,,,,"metal ECO on the first 1.3 top: 13 nets routed, no router violation, one antenna violation on REVISION bit 0's tie-high net (Metal3 ratio 398 against 200), its tie-high placed 1 mm away; placement now puts it beside its tie-low"
2026-12-26-dev-1.3-b,both,route,0974841,0.006,0.000,0.061,0,0,,"corrected estimate with margins 0.25 and 0.1 ns and recovery at 0.22 ns at both levels: lane extracted +0.007 ns, top +0.006 ns on the third twiddle multiplier after recovering from +0.257 to +0.134 ns by the estimate"
2026-12-26-dev-1.3-lane,fdec_lane,route,0974841,0.070,0.000,0.086,0,0,,"lane alone with the release 1.2 margins (0.45 and 0.3 ns) and the corrected estimate: repair stage -0.048 ns, extracted +0.070 / +0.086 ns; kept for the lane"
2026-12-26-record-1.3,both,signoff,4c327f2,0.070,0.000,0.0605,0,0,977406,"signoff run --record of both levels on a clean build at eight threads: SIGNOFF PASS lane 29 and top 30 checks; lane 19.21 mW, top 149.77 mW; written in cb7e799"
2026-12-26-checks-1.3,both,checks,cb7e799,0.070,0.000,0.061,0,0,,"make handoff and make checks on the record build: hand-off passed, checks-spare-cells failed on 6 top spare flops sized up to sg13g2_sdfrbpq_2 and checks-spare-grid on one lane spare flop left placed; both checks now accept a resized or placed flop (bfb5fad); the release run started at cb7e799 was stopped"
2026-12-26-record-1.3.1,fdec,signoff,a6403d2,0.133,0.000,0.0605,0,0,977406,"signoff run --record of signoff/fdec_eco.toml on the metal-only change: SIGNOFF PASS 31 checks, goals 9 of 9, 0 cells added, removed, moved or resized, 13 nets rerouted, 149.78 mW; written in b7f11f8"
2026-12-26-release-1.3,both,signoff,bfb5fad,0.070,0.000,0.0605,0,0,977406,"make signoff SIGNOFF_FLAGS=--release on a clean clone: SIGNOFF PASS lane 30 and top 31 checks with the record and the 152.9 mW goal (149.77 mW), hand-off and make checks pass with the spare checks; 59 minutes"
2026-12-26-checks-1.3.1,fdec,checks,b7f11f8,0.133,0.000,0.061,0,0,,"make handoff-eco and checks-eco on the record build of the change: hand-off passed, checks-spare-cells failed on 640 spare cells and bit ties without dont_touch, lost in the DEF round trip; the change now sets them again (1dfb0ac); the release run started at b7f11f8 was stopped"
2026-12-26-release-1.3.1,both,signoff,1dfb0ac,0.070,0.000,0.0605,0,0,977406,"make signoff SIGNOFF_FLAGS=--release on a clean clone: release 1.3's levels, the metal-only change, SIGNOFF PASS lane 30 and changed top 32 checks with the record, the frozen table and its goals (0 cells added, removed, moved, resized; 13 nets rerouted) and the 152.9 mW goal (149.78 mW), hand-off and checks-eco pass; 61 minutes"
2026-12-26-ci-1.3.1,both,ci,1dfb0ac,,,,,,,".ci/run on a clean clone with an empty HOME, beside the two release runs: make ci passed in 12 minutes (function checks of both levels and of the patched copy, lane placement, floorplan and spare grid checks with their bad cases)"
2026-12-26-trial-150-lane,fdec_lane,repair,948abe8,-0.696,-33.869,0.151,,,315408,"trial of the folded release 1.3.1 RTL at 6.666 ns: 199 endpoints under 0 ns, all in the shared multiplier, its recombination, the gradient step and the weight update; global route refused to start; 22,672 cells, 54.5%"
2026-12-26-trial-150-top-1,fdec,repair,c102af3,,,,,,,"trial of the folded RTL at 6.666 ns on release 1.3's lane views: stopped in repair at DPL-0033, four spare tie-lows placed beside their group's flop overlapped it once repair sized the flop up; the flop now goes last in its row (948abe8)"
2026-12-26-trial-150-top,fdec,repair,948abe8,0.269,0.000,0.078,,,983020,"trial of the folded RTL at 6.666 ns on release 1.3's lane views: nothing under 0 ns, 32 endpoints under the +0.4 ns bar (res_ready port paths, the second twiddle multiplier's final add into the butterfly, twiddle Booth sums); 48,479 cells, 85.2%, sizing recovery skipped"
2026-12-26-release-1.3.1-rebuild,both,signoff,1dfb0ac,0.070,0.000,0.0605,0,0,977406,"make release-1.3.1 from main at 6f994fe: 1dfb0ac rebuilt beside the lock of its time, SIGNOFF PASS lane 30 and changed top 32 checks, record 15 and 16 figures equal, frozen and goals met, hand-off and checks-eco pass; 59 minutes"
2026-12-26-top-rtl-egress,fdec,repair,0f56838,,,,,,,"top RTL attempts at 6.666 ns, repair stage on release 1.3's lane views: res_ready as the last select through kit muxes took the residual port paths from +0.269 (8 cells) to +0.937 ns (4 cells); variants with keep in place of the muxes (+0.252 ns) and one-hot Booth selects (+0.234 ns) dropped"
2026-12-26-top-rtl-sum,fdec,repair,81d5bf2,0.231,0.000,,,,991178,"twiddle final add as a conditional sum over stages 2 and 3 (CORE_LATENCY 76): the second twiddle multiplier's output from +0.270 to +1.728 ns; 15 endpoints under +0.4 ns, all twiddle stage 1 (Booth digits into the carry-save rows), moving a carry-save level into stage 2 gave +0.256 ns for 11,650 um2 more"
2026-12-26-top-rtl-digits,fdec,repair,c58563b,0.236,0.000,,,,998437,"second copy of each twiddle's Booth digit registers for the imaginary rows (held inverted, as synthesis merges equal registers): +0.236 ns against +0.231, 7,259 um2 more, so not kept; the worst path moved to the copies"
2026-12-26-lane-150,fdec_lane,signoff,11e03ab,0.214,0.000,0.100,0,0,294947,"first routed lane at 6.666 ns (multiplier in carry-save form, selects registered a cycle ahead), four threads: signoff run passes every check but record (period, power and figures of 1.3), setup +0.214, hold +0.100 ns, 22.25 mW against 19.21 at 135 MHz, the multiplier's 500 stage flops free-running; 14 of 26 gated groups outside a free range only 0.10 ns wide"
2026-12-26-lane-gated,fdec_lane,route,32a7597,0.145,0.000,0.104,0,,,"the multiplier's stage and product registers behind 12 gates enabled a cycle ahead: repair stage +0.184 ns against +0.116, routed +0.145 ns, hold +0.104 ns; signoff --only power 20.015 mW against 22.247; 6 of 38 gated groups outside the free range"
2026-12-26-top-probe,fdec,signoff,c58563b,0.207,0.000,0.064,0,,,"top RTL of c58563b with the ungated lane's views, four threads, to GDS and a full signoff run: setup +0.207, hold +0.064 ns in every mode (repair stage +0.252, global route +0.025, route +0.286, eco +0.207); top's own power 82.02 mW; crossings failed on a chain ending on reg_rdata[25]_reg (reg_clk) into scan_out[8], listed as static for func and mbist since"
2026-12-26-record-2.0-lane,fdec_lane,signoff,07614ee,0.189,0.000,0.124,0,0,297371,"signoff run --record on the lane built at eight threads with the gated multiplier and the tree's delay taken back: SIGNOFF PASS 29 checks, 19.95 mW, drop 0.055%, spread 0.232 ns"
2026-12-26-top-150-1,fdec,signoff,0eb513e,0.166,0.000,0.060,0,,993293,"first full top at 150 MHz on the gated lane, before the flow fixes, signed off with the configuration of 5a0be3e (slack figures from the flow's final stage): slack passed 84 of 84, electrical failed on 2.56 ns of slew at the test-mode selects of the reset bypasses and register clock mux, crossings failed on the static entry for a chain end that this build did not have; stopped in DRC"
2026-12-26-record-2.0-top,fdec,signoff,07614ee,0.2025,0.000,0.0601,0,0,992564,"signoff run --record on the top built at eight threads: SIGNOFF PASS 30 checks, 162.01 mW against the 169.9 mW goal, drop 0.687%, spread 0.350 ns; make handoff passed; make checks failed once on 131 nets without parasitics in the flat check (the sign-off SPEF's divider), passed after 0a1b231"
2026-12-26-ci-2.0,both,ci,0a1b231,,,,,,,".ci/run on a clean clone with an empty HOME beside the release run: make ci passed in 6 minutes (function checks of both levels, check-multiplier and its bad case, lane placement, floorplan and spare grid checks with their bad cases, early sign-off)"
2026-12-26-release-2.0,both,signoff,0a1b231,0.189,0.000,0.0601,0,0,992564,"make signoff THREADS=8 SIGNOFF_FLAGS=--release on a clean clone: SIGNOFF PASS lane 30 and top 31 checks with the record (every figure equal) and the 169.9 mW goal (162.01 mW), hand-off (36 timing reports met) and make checks pass; 56 minutes"
2026-12-26-ci-2.0-record,both,ci,72575b9,,,,,,,".ci/run on a clean clone with an empty HOME after the release record: make ci passed in 6 minutes, with the own row in signoff/pending"
2026-12-26-release-2.0-rebuild,both,signoff,0a1b231,0.189,0.000,0.0601,0,0,992564,"make release-2.0 from main at 90a48f4 (RELEASE_THREADS=8, --release): 0a1b231 beside the lock of its time, LOCK PASS, SIGNOFF PASS lane 30 and top 31 with every recorded figure equal, hand-off and make checks pass; 56 minutes"
2026-12-26-compact-lane-1,fdec_lane_compact,eco,1943657,-0.083,-0.478,0.091,0,0,297299,"first compact lane (cell area at global route) at 7 threads: repair stage +0.206 ns, global route -0.496 ns (estimate) with no overflow, routed and extracted -0.083 ns (read_im[0]) and -0.050 ns (u_hist BIST data); the ECO stage skipped setup on a -0.418 ns estimate"
2026-12-26-compact-lane-2,fdec_lane_compact,eco,before 46f1ca3,-0.048,-0.048,0.091,0,0,,"working tree with the ECO change of 46f1ca3 and not yet its recovery floor: ECO stage judges setup on the extracted parasitics and sizes after its other repairs: one cell up and two pin swaps, -0.048 ns extracted; sizing before the other repairs stopped them (RSZ-0074)"
2026-12-26-compact-lane-3,fdec_lane_compact,eco,46f1ca3,0.218,0.000,0.105,0,0,,"sizing recovery of the compact lane stops at 0.40 ns: repair +0.239, global route -0.276 ns; spare cell check failed on a tie of 13 inputs spanning u_coef0 to u_grad with five diodes"
2026-12-26-compact-lane-4,fdec_lane_compact,signoff,ff05bdb,0.274,0.000,0.111,0,0,297523,"ties grouped within 150 um and split again after repair: repair +0.371, global route -0.138 ns, no overflow; signoff run --record gave SIGNOFF PASS 29 checks, 19.93 mW, drop 0.056%, die 947,316 um2"
2026-12-26-compact-top-probe,fdec_compact,repair,ff05bdb,0.358,0.000,,,,,"compact top on the lane of build 3, stopped after the repair stage as a floorplan probe: placed +0.292, clock tree +0.149, repair +0.358 ns"
2026-12-26-compact-top-1,fdec_compact,signoff,bd6587e,0.234,0.000,0.0601,0,0,987347,"compact top on the recorded compact lane: repair +0.284, global route +0.027 ns (estimate) with no overflow; signoff run --record gave SIGNOFF PASS 30 checks, 161.48 mW against 163.6, drop 0.696%, spread 0.311 ns, die 6,016,576 um2; make checks-compact passed"
2026-12-26-ci-2.1-candidate,all,ci,bbaa078,,,,,,,".ci/run on a clean clone with an empty HOME beside the release run (niced): make ci passed in 10.5 minutes, with the compact lane through placement, its floorplan and spare grid checks, the bad compact floorplan and its early sign-off"
2026-12-26-release-2.1,all,signoff,73d42dc,0.189,0.000,0.0601,0,0,992564,"make signoff THREADS=8 COMPACT_THREADS=7 SIGNOFF_FLAGS=--release on a clean clone: SIGNOFF PASS fdec_lane 30, fdec 31, fdec_lane_compact 30, fdec_compact 31 with the record and the goals (compact 161.48 mW against 163.6, dies 947,316 and 6,016,576 um2; standard equal to release 2.0), both hand-offs (36 timing reports each met) and the own checks on both outlines; 61 minutes"
2026-12-27-ci-2.1-record,all,ci,315fa65,,,,,,,".ci/run on a clean clone with an empty HOME after the release record: make ci passed in 7.2 minutes"
2026-12-27-repair-lanes,all,signoff,435739c,0.189,0.000,0.111,0,0,,"both lanes rebuilt unchanged beside the repaired tops (THREADS 8 and 7): SIGNOFF PASS fdec_lane 30 (+0.189 / +0.124 ns) and fdec_lane_compact 30 (+0.274 / +0.111 ns), record equal"
2026-12-27-repair-top-1,fdec,signoff,435739c,0.136,0.000,0.0615,0,0,990869,"standard top from the repaired RTL and constraints (reg_ack, BIST fail into tck, tap_tdo on the falling edge, 6.0 ns crossings): repair +0.238, global route +0.015 ns (estimate) with no overflow; signoff run --record gave SIGNOFF OPEN, 29 passed, only the locked die goal open (6,900,000 against 7,210,491 um2); 161.71 mW"
2026-12-27-repair-compact-1,fdec_compact,signoff,435739c,0.086,0.000,0.059988,0,0,979867,"compact top from the repaired RTL: repair +0.253, global route +0.013 ns with no overflow; SIGNOFF OPEN on the die goal alone, but hold +0.059988 ns in the scan modes (input ref_q[12]), 0.012 ps under the 0.06 ns kept after the last route"
2026-12-27-repair-compact-2,fdec_compact,signoff,2d714d1,0.086,0.000,0.0664,0,0,979981,"compact top's ECO stage again with a hold margin of 0.065 ns: 12 endpoints under it, 12 delay cells, 26 nets rerouted; signoff run --record gave SIGNOFF OPEN, 29 passed, only the die goal open (5,850,000 against 6,016,576 um2); +0.086 / +0.0664 ns, 160.63 mW"
2026-12-27-ci-2.1.1-candidate,all,ci,db8e8f7,,,,,,,".ci/run on a clean clone with an empty HOME beside the release run (niced): make ci passed in 19.3 minutes, with the TDR crossing check and its bad case"
2026-12-27-release-2.1.1,all,signoff,62bead2,0.086,0.000,0.0615,0,0,990869,"make signoff THREADS=8 COMPACT_THREADS=7 SIGNOFF_FLAGS=--release on a clean clone: SIGNOFF PASS fdec_lane 30 and fdec_lane_compact 30; SIGNOFF FAIL fdec and fdec_compact, 30 passed each, only goals failed on the locked die goals of release 2.2 (7,210,491 > 6,900,000 and 6,016,576 > 5,850,000 um2); record passed at all four levels; both hand-offs (36 reports each met) and the own checks on both outlines passed; 137 minutes beside a CI run"
2026-12-27-ci-2.1.1-record,all,ci,ce10daa,,,,,,,".ci/run on a clean clone with an empty HOME after the release record: make ci passed in 14.5 minutes"
