# Bogan-FDEC

Bogan-FDEC is the echo canceller bank of a satellite hub modem. Eight duplex pairs each get a
partitioned-block, overlap-save LMS filter of 128 taps that adapts in the frequency domain, with 64-point
transforms, 32 new samples a block and four segments. One transform pipeline in the top level `fdec` serves
every pair. Four hardened lane partitions (`fdec_lane`, `u_lane0` to `u_lane3`) do the per-bin filter,
gradient and update, each on every fourth bin. The block runs at 135 MHz at the slow corner of IHP SG13G2 and
processes one pair-block of 32 samples every 320 cycles (13.5 Msps in all).

![Routed top level of release 1.1 with its four lanes](doc/fdec_1.1_routed.png)

The routed lane is [doc/fdec_lane_routed.png](doc/fdec_lane_routed.png), and release 1.0's top is
[doc/fdec_routed.png](doc/fdec_routed.png).
The static-drop hot spots, tracked from the first routed grid to the last, are in [runs/hotspots.csv](runs/hotspots.csv).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst) keeps the review
findings with the runs that cover them.

## Status

Release 1.1 is commit d004dbc. It adds a per-pair adaptation freeze: the register ADAPT at 0x07 (reset 0xFF)
holds a pair's coefficients bit for bit while the pair keeps filtering and sending residuals (interface
specification, Registers). The schedule, the latencies and the 320 cycles a pair-block are release 1.0's, and
with ADAPT at 0xFF the block behaves as release 1.0. The change was made as an engineering change on the
routed release 1.0 top (specification, Engineering change of release 1.1): the RTL, model and bench changes
are the patch `eco/release-1.1.patch`, and `flow/eco/fdec.tcl` copied 510 cells and 14 registers into the
routed top, removed 95 cells that the patch left without loads and routed 1,272 nets again, with no start cell
moved or resized. The lanes, the pins and the outline are release 1.0's. One `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit and an empty build folder rebuilt release 1.0,
applied the ECO, ran the sign-off of the lane and of the ECO top (`signoff/fdec_eco.toml`, with its frozen
table and goals), wrote the 1.1 hand-off and ran the own checks on the ECO database
(runs/2026-12-26-release-1.1.rst, 55 minutes). Both levels gave SIGNOFF PASS with the release bars, in all
four modes at the slow, typical and fast corners, the frozen table and the ECO's size goals were met, and the
own checks passed. The figures below come from that run unless the last column names another. What an
integrator must change is in [doc/integration.rst](doc/integration.rst).

Release 1.0 is commit f4a3fb0 (runs/2026-12-25-release-1.0.rst). Its layouts are rebuilt by every
`make signoff`, and `make signoff-1.0` keeps its own sign-off, hand-off and checks as a target, which was
not run again for 1.1. The clock trees of both levels are built by the flow's own stage from the floorplan
(specification, Clock tree; runs/2026-12-25-clock-tree.rst). The hot-spot list, tracked from the first routed
grid to the final one, is [runs/hotspots.csv](runs/hotspots.csv) (runs/2026-12-25-ir-hotspots.rst), with release 1.1's
top as revision fdec-eco-1.1.

RTL freeze is declared at commit a62ec3f for release 1.0, and the 1.1 RTL is that of a62ec3f with the patch.
At 52% utilization, counted as standard cells and macros over the core, the lane's outline is 1272.00 x
910.98 um (1,158,765 um2, core 1,140,477 um2, 1.40:1), and the four lanes around an 824.04 um spine give a die
of 2634.72 x 2736.72 um (7,210,479 um2, core 6,811,439 um2), within the outline goals of the limits.

| target | required | measured | where from |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.407 ns, setup and hold met in every mode | top: setup +0.486 ns, hold +0.061 ns over four modes and three corners (1.0: +0.511 and +0.059 ns); lane: setup +0.149 ns, hold +0.061 ns; flat across both levels: setup +0.149 ns, hold +0.061 ns | sign-off of the lane and the ECO top, `make checks-eco`, hand-off 1.1 timing reports |
| throughput | at most 320 cycles a pair-block | 320 (block-ordered and sample-interleaved sources) | ECO sign-off bench |
| adaptation freeze (release 1.1) | frozen pair's W unchanged bit for bit, other pairs as release 1.0, ADAPT writes before, at and after a commit as the interface specification gives | `+test=adapt` passes against the bit-exact model; the release 1.0 bench passes on the 1.1 RTL but for `registers` at 0x07 | ECO sign-off bench, runs/2026-12-26-eco-1.1.rst |
| ECO size (release 1.1) | no start cell moved; cells added at most 1,048 and nets rerouted at most 1,738, fixed from the two netlists | 0 moved, 0 resized, 592 added, 95 removed, 1,272 nets rerouted | ECO sign-off `frozen` and `goals` |
| residual against the fully constrained floating-point filter (R1) | within 2 dB | 0.6 dB above | `model/convergence.py`, runs/2026-12-25-r1-rounding.rst |
| size | plan, corrected: 133,136 placed cells at `LANE_MULTIPLIERS` = 1, its smallest setting (specification, Size); Statement of Work estimate: about 82,000 | release 1.1: 133,634 placed (4 x 21,454 + 47,818); release 1.0: 133,136 placed (4 x 21,454 + 47,320); 123,064 at the final synthesis (4 x 19,592 + 44,696, RTL of a62ec3f); 111,080 at the first synthesis (4 x 20,196 + 30,296, RTL of e2e7324) | release sign-off, runs/2026-12-25-first-synthesis.rst, `make report-tables` |
| lane outline | about 1.4:1 at 52% | 1272.00 x 910.98 um (1.396:1), 51.7% placed, 52.6% routed | `flow/check_floorplan.tcl`, `make checks-outline` |
| top outline | nearly square, lanes 2 x 2 around a spine | 2634.72 x 2736.72 um (0.963:1), spine 824.04 um | `make checks-outline`, `make checks-channels` |
| channels between lanes | at most 40 um | 30.24 um | `make checks-channels` |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 pairs closer; nearest 10.00 um | `make checks-topmetal2` |
| supply taps | five a rail on TopMetal2 | 5 VDD, 5 VSS, the top's power sources in the IR run | `flow/check_floorplan.tcl`, top sign-off ir |
| scan chains | sixteen, two a lane, eight in the top; shift through each on the final netlist at 25 MHz | 16 (895 and 894 in a lane, 1,185 in top chains 8 to 14, 1,199 in chain 15 with the 14 new registers), each shifts its pattern through, lane alone and top with lanes | `make checks-eco` |
| memory BIST on the final netlist | all 18 macros pass; a planted fault shows in its own bit | 18 of 18 pass; bit 29 of `u_lane2/u_coef1` stuck at 1 sets bit 11 alone | `make checks-eco` |
| control outputs after reset (four-state) | none unknown | none | `make checks-eco` |
| bench and mutants | every run passes; 26 of 30 and 14 of 20 caught, from the top bench alone at a release | 12 of 12 runs pass; top (patched RTL) 29 of 30 and 17 of 20, lane 28 of 30 and 18 of 20; the survivors are those of release 1.0, which no port shows | release sign-off, runs/2026-12-25-mutants.rst |
| coverage | 90% of lines and branches | from the top bench alone: top (patched RTL) 96.9% lines, 93.5% branches; lane 96.8% lines, 97.1% branches | release sign-off |
| core insertion delay | at most 5.1 ns | flat, every flop and SRAM clock pin: 1.136 to 3.019 ns at the slow corner (1.0: 1.132 to 3.011 ns) | `make checks-eco` |
| hold buffers | under 10% of cell area | top 0.62% (364 cells), lane 1.34% (241 cells) | `make checks-eco` |
| static IR drop | 2% per rail at 1.25 times the power-virus (workload) power, of which the top takes 1.0% and a lane 0.6% at the workload | at the workload and at 1.25 times it: top 0.667% and 0.834% (VDD) at 169.95 mW (1.0: 0.664% and 0.830%), each lane counted at 22.95 mW; lane 0.041% and 0.051% (VSS); flat, the top's drop at a lane's pins plus the lane's own, 0.244% and 0.305%, and 0.667% and 0.834% in the top's own cells | ECO top and lane sign-off ir, hand-off 1.1 IR reports, `make checks-eco` |
| power at the workload | (no limit) | 169.95 mW: the top's own logic 78.15 mW, each lane 22.95 mW | sign-off power of both levels |
| DRC, LVS, antennas | clean | both levels clean | ECO top and lane sign-off |

Open at release 1.1, with their figures:

- Eight mutants survive that no input at the ports can show; each is argued in runs/2026-12-25-mutants.rst.
- Scan capture and ATPG were not simulated, so there is no fault coverage figure, and only one planted
  memory fault was simulated.
- The top counts each lane as 22.95 mW of its own workload run (`macro_mw`), spread over the lane's supply
  pins, so the top's drop is an estimate. The flat drop adds the top's drop at a lane's pins to the lane's
  own worst, which lie apart, so it overstates.
- The clock slew at the typical corner is 149.6 ps against the limit of 150 ps, at a gated tail-buffer word
  (147.3 ps in release 1.0), and two of the four new clock leaves hang over 300 um from their second-level
  buffers, the only ones with a free output.
- Thinnest margins: setup +0.149 ns in the lane's multiplier, whose launch and capture registers sit on
  different third-level clock branches; fast-corner hold +0.059 ns flat and +0.061 ns in a lane. The top's
  gated reorder-buffer words spread over 0.72 ns of clock arrival, since their single-strength gates can only
  be balanced through the buffer beside each.
- The hot-spot list could not rebuild commits 2dbb26a and daedcbb, which hold the flow only through
  placement, nor finish 4542490; the record says so and starts the lane at 9506406.

## Use

The tools are the ones installed on the project's machine: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off and is not part of this repository. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow's
platform files from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane's flow through legal placement, which stops on an unconnected supply, the floorplan check and its bad case, the supply stop's bad case, the test data register's bad case, and `signoff run --early` at both levels |
| `make signoff` | every level from synthesis to GDS with its views, the full `signoff run` of the lane and of the top, the hand-off and `make checks`; `SIGNOFF_FLAGS=--release` makes it the release run, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv in a run of its own |
| `make release-1.0`, `make release-1.1` | rebuild release 1.0 (f4a3fb0) or 1.1 (d004dbc) from its own commit in `build/release-VERSION/src`, beside the lock written from that commit's limits files, by that commit's own `make signoff` with `--release` (`RELEASE_FLAGS`, `RELEASE_THREADS`) |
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
