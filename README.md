# Bogan-FDEC

Bogan-FDEC is the echo canceller bank of a satellite hub modem. Eight duplex pairs each get a
partitioned-block, overlap-save LMS filter of 128 taps that adapts in the frequency domain, with 64-point
transforms, 32 new samples a block and four segments. One transform pipeline in the top level `fdec` serves
every pair. Four hardened lane partitions (`fdec_lane`, `u_lane0` to `u_lane3`) do the per-bin filter,
gradient and update, each on every fourth bin. The block runs at 135 MHz at the slow corner of IHP SG13G2 and
processes one pair-block of 32 samples every 320 cycles (13.5 Msps in all).

![Routed top level with its four lanes](doc/fdec_routed.png)

The routed lane is [doc/fdec_lane_routed.png](doc/fdec_lane_routed.png).
The static-drop hot spots, tracked from the first routed grid to the last, are in [runs/hotspots.csv](runs/hotspots.csv).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst) keeps the review
findings with the runs that cover them.

## Status

Both levels are routed and streamed at full size. The lane partition `fdec_lane` gives SIGNOFF PASS
(runs/2026-12-25-fdec_lane-signoff.rst). The top level `fdec`, with its four lanes, gives SIGNOFF PASS
as well (runs/2026-12-25-fdec-signoff.rst, commit e675dab). The project's own checks (`make checks`) pass on both levels.
`make signoff` on a clean clone of commit 9824e2d rebuilt both levels to GDS in 59 minutes and gave the same
figures, SIGNOFF PASS at both levels and passing own checks (runs/2026-12-25-make-signoff.rst).

RTL freeze is declared at commit a62ec3f, the last change to `rtl/`, which split the Y reorder buffer's read
into two levels. At 52% utilization, counted as standard cells and macros over the core, the lane's outline
is 1272.00 x 910.98 um (1,158,765 um2, core 1,140,477 um2, 1.40:1), and the four lanes around an 824.04 um
spine give a die of 2634.72 x 2736.72 um (7,210,479 um2, core 6,811,439 um2). The routed lane fills 54.1% of
its core with its tree, repair and hold cells.

| target | required | measured | where from |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.407 ns, setup and hold met in every mode | top: setup +0.367 ns, hold +0.061 ns over four modes and three corners; lane: setup +0.243 ns, hold +0.076 ns; flat across both levels: setup +0.243 ns, hold +0.065 ns | runs/2026-12-25-fdec-signoff.rst, runs/2026-12-25-fdec_lane-signoff.rst |
| throughput | at most 320 cycles a pair-block | 320 (block-ordered and sample-interleaved sources) | top sign-off bench, runs/2026-12-25-fdec-signoff.rst |
| residual against the fully constrained floating-point filter (R1) | within 2 dB | 0.6 dB above | `model/convergence.py`, runs/2026-12-25-r1-rounding.rst |
| size | plan, corrected: 135,753 placed cells at `LANE_MULTIPLIERS` = 1, its smallest setting (specification, Size); Statement of Work estimate: about 82,000 | 135,753 placed (4 x 21,747 + 48,765) in the databases signed off at commits 9d98a03 (lane) and e675dab (top); 123,064 at the final synthesis (4 x 19,592 + 44,696, RTL of a62ec3f); 111,080 at the first synthesis (4 x 20,196 + 30,296, RTL of e2e7324) | runs/2026-12-25-fdec_lane-signoff.rst, runs/2026-12-25-fdec-signoff.rst, runs/2026-12-25-first-synthesis.rst, `make report-tables` |
| lane outline | about 1.4:1 at 52% | 1272.00 x 910.98 um (1.396:1), 51.7% placed, 54.1% routed | `flow/check_floorplan.tcl`, `make checks-outline` |
| top outline | nearly square, lanes 2 x 2 around a spine | 2634.72 x 2736.72 um (0.963:1), spine 824.04 um | `make checks-outline`, `make checks-channels` |
| channels between lanes | at most 40 um | 30.24 um | `make checks-channels` |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 pairs closer; nearest 10.00 um | `make checks-topmetal2` |
| supply taps | five a rail on TopMetal2 | 5 VDD, 5 VSS, the top's power sources in the IR run | `flow/check_floorplan.tcl`, top sign-off ir |
| scan chains | sixteen, two a lane, eight in the top; shift through each on the final netlist at 25 MHz | 16 (895/894 in a lane, 1,140 to 1,141 in the top), each shifts its pattern through, lane alone and top with lanes | `make checks-scan` |
| memory BIST on the final netlist | all 18 macros pass; a planted fault shows in its own bit | 18 of 18 pass; bit 29 of `u_lane2/u_coef1` stuck at 1 sets bit 11 alone | `make checks-bist` |
| control outputs after reset (four-state) | none unknown | none | `make checks-four-state` |
| bench and mutants | every run passes; 26 of 30 and 14 of 20 caught | 12 of 12 runs pass in 2.5 s; from the top bench alone, as a release counts them, top 29 of 30 and 17 of 20 and lane 28 of 30 and 18 of 20; no port shows the eight survivors | `signoff run --release` of both levels on d9176b9 with the `tdr` fault at address 0 of lane 0's `u_coef0`, runs/2026-12-25-mutants.rst |
| coverage | 90% of lines and branches | from the top bench alone: top 96.9% lines, 93.4% branches; lane 96.8% lines, 97.1% branches (98.1% and 98.2% with the lane's own bench) | the same release runs; lane sign-off for the lane's own bench |
| core insertion delay | at most 5.1 ns | flat, every flop and SRAM clock pin: 1.761 to 3.434 ns | `make checks-insertion` |
| hold buffers | under 10% of cell area | top 1.19% (766 cells), lane 1.60% (299 cells) | `make checks-hold` |
| static IR drop | 2% per rail at 1.25 times the power-virus (workload) power, of which the top takes 1.0% and a lane 0.6% at the workload | at the workload and at 1.25 times it: top 0.882% and 1.102% (VDD, 10.58 mV at 231.2 mW, each lane counted at 32.04 mW); lane 0.049% and 0.061%; flat, the top's drop at a lane's pins plus the lane's own, 0.328% and 0.410% | top and lane sign-off ir, `make handoff-ir`, `make checks-ir-flat`, [hot-spot list](runs/hotspots.csv) by grid revision (runs/2026-12-25-ir-hotspots.rst) |
| DRC, LVS, antennas | clean | both levels clean | top and lane sign-off |

## Use

The tools are the ones installed on the project's machine: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off and is not part of this repository. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow's
platform files from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane's flow through legal placement, which stops on an unconnected supply, the floorplan check and its bad case, the supply stop's bad case, and `signoff run --early` at both levels |
| `make signoff` | every level from synthesis to GDS with its views, the full `signoff run` of the lane and of the top, the hand-off and `make checks`; `SIGNOFF_FLAGS="--release --record"` makes it the release run |
| `make layout-fdec_lane`, `make layout-fdec` | a level through every stage of the flow to its final database, GDS and picture (`THREADS`, `BUILD`) |
| `make handoff` | in `build/handoff`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, chain list, timing reports of each level and flat in every mode and corner, the static drop reports, and the scan and BIST simulation logs; it reads the sign-off's outputs |
| `make checks` | the project's own checks on the signed-off levels: outline, channels, TopMetal2 spacing, hold cells, flat clock insertion, flat timing in every mode and corner, drop regions, flat drop, scan shift, four-state and memory BIST simulations |
| `make checks-demo`, `make handoff-demo` | each own check and hand-off script on a bad input, where it must fail |
| `make hotspots` | the drop regions of one grid revision into runs/hotspots.csv (`IR_REVISION`, `BUILD`, `SIGNOFF_OUT`) |
| `make report-tables` | the specification's size and power tables from the builds and the sign-off reports |
| `make cases` | writes the bench's vectors in `tests/cases/` from the bit-exact model |
| `make model-check` | the model's own checks and the convergence study of the plan review's finding R1 |

Build results go to `build/`, which is not part of the repository.
