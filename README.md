# Bogan-FDEC

Bogan-FDEC is the echo canceller bank of a satellite hub modem. Eight duplex pairs each get a
partitioned-block, overlap-save LMS filter of 128 taps that adapts in the frequency domain, with 64-point
transforms, 32 new samples a block and four segments. One transform pipeline in the top level `fdec` serves
every pair. Four hardened lane partitions (`fdec_lane`, `u_lane0` to `u_lane3`) do the per-bin filter,
gradient and update, each on every fourth bin. The block runs at 135 MHz at the slow corner of IHP SG13G2 and
processes one pair-block of 32 samples every 320 cycles (13.5 Msps in all).

![Routed top level of release 1.2 with its four lanes](doc/fdec_1.2_routed.png)

The routed lane of release 1.0 is [doc/fdec_lane_routed.png](doc/fdec_lane_routed.png), and the tops of
releases 1.0 and 1.1 are [doc/fdec_routed.png](doc/fdec_routed.png) and [doc/fdec_1.1_routed.png](doc/fdec_1.1_routed.png).
The static-drop hot spots, tracked from the first routed grid to the last, are in [runs/hotspots.csv](runs/hotspots.csv).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst) keeps the review
findings with the runs that cover them.

## Status

Release 1.2 is commit 7aa8a12. It recovers power by clock gating, with the function, the schedule, the pins,
the outline and the supply taps of release 1.1: at the workload the block draws 147.03 mW, 13.5% less than
release 1.1's 169.95 mW and under the goal of 152.9 mW. Registers on `clk` that share a load enable are
clocked through `fdec_clock_gate` (`sg13g2_slgcp_1`, test enable on scan enable), 1,081 of a lane's 1,811
flops behind 26 gates and 4,958 of the top's 9,527 behind 135, the reorder-buffer words of release 1.0
among them (specification, Clock gating). The clock stage builds a branch for each gate, holds clock-pin
drivers to 140 ps at the typical corner and estimates clock wires with Metal4's values, and the repair
stage has a sizing recovery that stops at 0.10 ns of setup margin on the extracted layout, which this
release's slack did not allow (specification, Clock tree and Power). The release
1.1 function, bench and cases are folded into the sources, and the bench is release 1.1's, unchanged.

One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit and an empty build folder
built both levels from synthesis to GDS, ran the sign-off of both with the release bars, wrote the hand-off
and ran the own checks (runs/2026-12-26-release-1.2.rst). Both levels gave SIGNOFF PASS in all four modes at
the slow, typical and fast corners, with the power goal met, and the own checks passed. The figures below
come from that run unless the last column names another. What an integrator must change is in
[doc/integration.rst](doc/integration.rst).

Releases 1.0 (commit f4a3fb0, runs/2026-12-25-release-1.0.rst), 1.1 (commit d004dbc,
runs/2026-12-26-release-1.1.rst) and 1.2 (commit 7aa8a12) stay buildable: `make release-1.0`, `make release-1.1`
and `make release-1.2` rebuild each from its own commit beside the lock of its time, which for release 1.2
also holds both benches and a bench pending list with the row `*`. `make release-1.1` was run once and gave
release 1.1's recorded figures exactly (runs/2026-12-26-release-1.1-rebuild.rst); `make release-1.0` was not
run, and `make release-1.2` was run only with `RELEASE_OPTIONS=--setup`, which stops before `make signoff`
and whose `signoff lock` passed. The power of
release 1.1 by unit, kind and register group, with its light-load and idle figures, is in
runs/2026-12-26-power-analysis.rst. The hot-spot list, tracked from the first routed grid to the final one, is
[runs/hotspots.csv](runs/hotspots.csv) (runs/2026-12-25-ir-hotspots.rst), with release 1.2's levels as
revision fdec-1.2.

The outline, the pins and the supply taps are release 1.1's: the lane is 1272.00 x 910.98 um (52.3% placed
with the gated RTL), and the four lanes around an 824.04 um spine give a die of 2634.72 x 2736.72 um
(7,210,479 um2). The placement stage sets every signal pin from a table taken from release 1.1's databases.

| target | required | measured | where from |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.407 ns, setup and hold met in every mode | top: setup +0.144 ns, hold +0.057 ns over four modes and three corners (1.1: +0.486 and +0.061 ns); lane: setup +0.168 ns, hold +0.041 ns (1.1: +0.149 and +0.061 ns); flat: setup +0.144 ns, hold +0.041 ns | sign-off of both levels, hand-off timing reports, `make checks` |
| power at the workload (release 1.2 goal) | at most 152.9 mW, each lane at its own figure | 147.03 mW: the top's own logic 71.95 mW, each lane 18.77 mW (1.1: 169.95, 78.15 and 22.95 mW) | sign-off `power` and `goals` of the top, lane sign-off |
| light load and idle (no target) | measured as for release 1.1 | light load (bench `bursts`) 103.19 mW, idle 61.79 mW (1.1: 130.56 and 99.32 mW) | `make power-loads` on a build of the release commit, runs/2026-12-26-release-1.2.rst |
| throughput | at most 320 cycles a pair-block | 320 (block-ordered and sample-interleaved sources) | sign-off bench |
| adaptation freeze (release 1.1) | frozen pair's W unchanged bit for bit | `+test=adapt` passes against the bit-exact model | sign-off bench |
| clock gating | groups of at least eight flops on `clk`, never the test data register, port and worst-path registers free | 26 gates in a lane, 135 in the top; the test data register's Exit1-DR case passes, and fails on a gated one | specification, Clock gating; `make checks-scan`, `make checks-demo-tdr` |
| gated groups' clock arrival (P3) | within the level's range for free registers, slow and fast corners, before sizing recovery | top: 135 of 135; lane: 14 of 26, twelve lie up to 0.15 ns late at the slow corner or 0.03 ns early or late at the fast one (listed as a miss) | repair-stage tables, runs/2026-12-26-release-1.2.rst |
| clock slew | 150 ps at the typical corner, every clock pin | top 139.2 ps, lane 121.2 ps (1.1: 149.6 and 116.1 ps), every mode | sign-off `clocks`, `make checks-clock-slew` |
| clock spread of each level | no wider than release 1.1's | top 0.348 ns (1.1: 0.772 ns); lane 0.259 ns (1.1: 0.278 ns) | sign-off `clocks` figure clock_skew_ns |
| core insertion delay | at most 5.1 ns | flat, every flop and SRAM clock pin: 1.290 to 2.549 ns at the slow corner (1.1: 1.136 to 3.019 ns) | `make checks` |
| sizing recovery | stops at 0.10 ns of setup margin | skipped at both levels, whose slack with placement parasitics (top +0.460, lane +0.321 ns) was under 0.47 and 0.42 ns, the margins that leave 0.10 ns once extracted; at 0.42 ns in the top, an earlier build recovered from +0.489 to +0.250 ns, sized back to +0.422, removed 2 buffers by name with the tree's 1,490 cells before and after, and signed off at +0.053 ns | repair stage logs, runs/2026-12-26-release-1.2.rst |
| residual against the fully constrained floating-point filter (R1) | within 2 dB | 0.6 dB above | `model/convergence.py`, runs/2026-12-25-r1-rounding.rst |
| size | plan, corrected: 133,136 placed cells (specification, Size); Statement of Work estimate: about 82,000 | 128,673 placed (4 x 20,404 + 47,057); 115,648 at synthesis (4 x 17,809 + 44,412); release 1.1: 133,634 placed | release sign-off |
| lane outline | about 1.4:1 at 52% | 1272.00 x 910.98 um (1.396:1), 52.3% | `make checks-outline` |
| top outline | nearly square, lanes 2 x 2 around a spine | 2634.72 x 2736.72 um (0.963:1), spine 824.04 um | `make checks-outline`, `make checks-channels` |
| channels between lanes | at most 40 um | 30.24 um | `make checks-channels` |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | no pair closer | `make checks-topmetal2` |
| supply taps | five a rail on TopMetal2 | 5 VDD, 5 VSS, as release 1.1 | top sign-off ir, hand-off supply taps |
| scan chains | sixteen, shift through each on the final netlist at 25 MHz | 16 (906 and 905 in a lane, 1,189 in each top chain), every one of the 9,282 gated flops shifts in a chain | `make checks-scan` |
| memory BIST on the final netlist | all 18 macros pass; a planted fault shows in its own bit | see the release record | `make checks-bist` |
| bench and mutants | every run passes; 26 of 30 and 14 of 20 caught, from the top bench alone at a release | 12 of 12 runs pass; top 29 of 30 and 18 of 20, lane 27 of 30 and 19 of 20; survivors argued in runs/2026-12-26-mutants-1.2.rst | release sign-off |
| coverage | 90% of lines and branches | from the top bench alone: top 97.1% lines, 93.4% branches; lane 97.1%, 96.2% | release sign-off |
| hold buffers | under 10% of cell area | top 127 cells, lane 396 cells | `make checks` |
| static IR drop | 2% per rail at 1.25 times the power-virus (workload) power, of which the top takes 1.0% and a lane 0.6% | top 0.592% at the workload (1.1: 0.667%), lane 0.042%; flat 0.592% against 1.6% | sign-off ir, `make checks` |
| DRC, LVS, antennas | clean | both levels clean | release sign-off |

Open at release 1.2, with their figures:

- Twelve of the lane's 26 gated groups lie outside the free registers' arrival range before sizing
  recovery, by up to 0.15 ns at the slow corner and 0.03 ns at the fast one. The free range is narrow (1.11
  to 1.22 ns slow, 0.52 to 0.57 ns fast), and the gate's delay grows less from the fast to the slow corner
  than a buffer's, so the tree stage's alignment trades one corner against the other. Timing, clocks and
  port skew pass at sign-off, and the lane's clock spread (0.259 ns) is narrower than release 1.1's.
- Hold at the fast corner is +0.057 ns in the top and +0.041 ns in a lane, under the 0.06 ns that hold
  repair keeps, lost in the route after the last repair.
- Sizing recovery did nothing in this release: its margin left no path to downsize.
- Clock nets that drive only other tree cells are held to 0.3 ns at the slow corner, not to the typical
  corner's 150 ps; every register and macro clock pin stays under 150 ps at the typical corner.
- Seven mutants survive that no port can show; each is argued in runs/2026-12-26-mutants-1.2.rst and
  runs/2026-12-25-mutants.rst.
- Scan capture and ATPG were not simulated, so there is no fault coverage figure.
- The transform core's delay lines are not gated: the core has a transform in flight nearly all the time at
  the workload, so the saving would be at light load and idle only.

## Use

The tools are the ones installed on the project's machine: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off and is not part of this repository. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow's
platform files from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane's flow through legal placement, which stops on an unconnected supply, the floorplan check and its bad case, the supply stop's bad case, the test data register's bad case, and `signoff run --early` at both levels |
| `make signoff` | every level from synthesis to GDS with its views, the full `signoff run` of the lane and of the top, the hand-off and `make checks`; `SIGNOFF_FLAGS=--release` makes it the release run, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv in a run of its own |
| `make release-1.0`, `make release-1.1`, `make release-1.2` | rebuild release 1.0 (f4a3fb0), 1.1 (d004dbc) or 1.2 (7aa8a12) from its own commit in `build/release-VERSION/src`, beside the lock written from that commit's limits files (and for 1.2 its benches and a pending list with the row `*`), by that commit's own `make signoff` with `--release` (`RELEASE_FLAGS`, `RELEASE_THREADS`); `RELEASE_OPTIONS=--setup` writes the checkout and the lock, runs `signoff lock` and stops |
| `make layout-fdec_lane`, `make layout-fdec` | a level through every stage of the flow to its final database, GDS and picture (`THREADS`, `BUILD`) |
| `make handoff` | in `build/handoff`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, chain list, timing reports of each level and flat in every mode and corner, the static drop reports, and the scan and BIST simulation logs; it reads the sign-off's outputs |
| `make checks` | the project's own checks on the signed-off levels: outline, channels, TopMetal2 spacing, hold cells, flat clock insertion, flat timing and clock slew in every mode and corner, drop regions, flat drop, scan shift with the test data register case, four-state and memory BIST simulations |
| `make checks-demo`, `make handoff-demo`, `make power-demo`, `make power-enables-demo` | each own check, hand-off and power script on a bad input, where it must fail |
| `make power-breakdown` | power by unit and kind (flop clock pins, flop data, hold multiplexers, clock tree, SRAM, combinational) and by register, from the sign-off's instance power |
| `make power-loads` | the sign-off's power check at the workload, at light load (the bench's `bursts` run) and idle (`tests/cases/power/fdec_idle_tb.sv`), lane first |
| `make power-enables` | the load fraction of every register group of the RTL on the workload run |
| `make eco-src`, `make eco-layout` | an engineering change: the patches in `eco/` applied to a copy, and `flow/eco/fdec.tcl` on the routed top; release 1.1 was made this way |
| `make hotspots` | the drop regions of one grid revision into runs/hotspots.csv (`IR_REVISION`, `BUILD`, `SIGNOFF_OUT`) |
| `make report-tables` | the specification's size and power tables from the builds and the sign-off reports |
| `make cases` | writes the bench's vectors in `tests/cases/` from the bit-exact model |
| `make model-check` | the model's own checks and the convergence study of the plan review's finding R1 |

Build results go to `build/`, which is not part of the repository.
