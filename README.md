# Bogan-FDEC

Bogan-FDEC is the echo canceller bank of a satellite hub modem. Eight duplex pairs each get a
partitioned-block, overlap-save LMS filter of 128 taps that adapts in the frequency domain, with 64-point
transforms, 32 new samples a block and four segments. One transform pipeline in the top level `fdec` serves
every pair. Four hardened lane partitions (`fdec_lane`, `u_lane0` to `u_lane3`) do the per-bin filter,
gradient and update, each on every fourth bin. The block runs at 135 MHz at the slow corner of IHP SG13G2 and
processes one pair-block of 32 samples every 320 cycles (13.5 Msps in all).

![Routed top level of release 1.3.1 with its four lanes](doc/fdec_1.3.1_routed.png)

The routed lane of release 1.0 is [doc/fdec_lane_routed.png](doc/fdec_lane_routed.png), and the tops of
releases 1.0, 1.1 and 1.2 are [doc/fdec_routed.png](doc/fdec_routed.png), [doc/fdec_1.1_routed.png](doc/fdec_1.1_routed.png)
and [doc/fdec_1.2_routed.png](doc/fdec_1.2_routed.png).
The static-drop hot spots, tracked from the first routed grid to the last, are in [runs/hotspots.csv](runs/hotspots.csv).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst) keeps the review
findings with the runs that cover them.

## Status

Release 1.3.1 is commit 1dfb0ac (its sign-off record is b7f11f8, to which 1dfb0ac adds that the change
keeps the spares' dont_touch through its DEF round trip). It adds STATUS bit 4, `res_held` (the residual
sink has held off at least one residual word since reset), and sets REVISION to 1, by changing only metal
and via masks on the
routed release 1.3 top: no cell is added, removed, moved or resized, 13 nets are routed again on Metal1 to
Metal4, and Via4 and every mask above it are unchanged (specification, Engineering change of release
1.3.1; runs/2026-12-26-release-1.3.1.rst). The masks that change are Metal1, Via1, Metal2, Via2, Metal3,
Via3 and Metal4. The RTL, bench and design description of the change are the patch
`eco/release-1.3.1.patch`, applied to a copy; the lanes are release 1.3's.

Release 1.3 is commit bfb5fad (its sign-off record is cb7e799, to which bfb5fad adds only a fix of the
spare checks). It is a new base with spare cells at both levels, 21 groups of 13 kit cells in a lane and
52 in the top on a 200 um grid, and a revision field at 0x08 that metal sets, with release 1.2's function,
pins, outline, supply taps and power goal (specification, Spare cells and metal revision;
runs/2026-12-26-release-1.3.rst). It also repairs hold in rounds after the last route, estimates wires
at the corner's capacitance before routing, and runs `make power-enables` on the gated RTL.

One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of 1dfb0ac and an empty build folder
built release 1.3's levels, made the change on the routed top, signed off the lane and the changed top with
the release bars, the frozen table and its goals, wrote the hand-off into `build/handoff-eco` and ran the
own checks on the changed top, in 61 minutes: SIGNOFF PASS for the lane (30 checks) and for the changed top
(32 checks), with the power goal met (runs/2026-12-26-release-1.3.1.rst). One at bfb5fad did the same for
release 1.3 with the base top in 59 minutes: SIGNOFF PASS at both levels (30 and 31 checks), hold at least
+0.06 ns at both, the power goal met and the own checks passing (runs/2026-12-26-release-1.3.rst). The
release 1.3.1 column below comes from the first run, the release 1.3 column from the second. What an
integrator must change for each release is in [doc/integration.rst](doc/integration.rst).

Releases 1.0 (f4a3fb0), 1.1 (d004dbc), 1.2 (7aa8a12) and 1.3 (bfb5fad) stay buildable: `make release-1.0`
to `make release-1.3` rebuild each from its own commit beside the lock of its time, which from release 1.2
on also holds both benches and a bench pending list with the row `*`. `make release-1.0` and `make
release-1.1` were each run once and gave their records' figures exactly
(runs/2026-12-26-release-1.0-rebuild.rst, runs/2026-12-26-release-1.1-rebuild.rst); `make release-1.2` and
`make release-1.3` were run only with `RELEASE_OPTIONS=--setup`, which writes the lock and stops after
`signoff lock`. The hot-spot list [runs/hotspots.csv](runs/hotspots.csv) has releases 1.3 and 1.3.1 as
revisions fdec-1.3 and fdec-1.3.1.

The outline, the pins and the supply taps are release 1.1's: the lane is 1272.00 x 910.98 um, and the four
lanes around an 824.04 um spine give a die of 2634.72 x 2736.72 um (7,210,479 um2).

| target | required | release 1.3.1 | release 1.3 | where from |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.407 ns, setup and hold met in every mode | top: setup +0.133 ns, hold +0.0605 ns; lane as 1.3; flat: setup +0.070 ns, hold +0.061 ns | top +0.133 / +0.0605 ns; lane +0.070 / +0.086 ns (1.2: top +0.144 / +0.057, lane +0.168 / +0.041 ns) | sign-off, hand-off timing reports, `make checks` |
| hold after the last route (review M2) | at least 0.06 ns at both levels | top +0.0605 ns | top +0.0605 ns, lane +0.086 ns | sign-off `slack` |
| power at the workload | at most 152.9 mW, each lane at its own figure | 149.78 mW | 149.77 mW: top's own logic 72.93 mW, each lane 19.21 mW (1.2: 147.03 mW) | sign-off `power` and `goals` |
| metal-only change | 0 cells added, removed, moved, resized; the change's own nets rerouted; Via4 and above held | 0, 0, 0, 0; 13 of 13 nets; no change on Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 | - | sign-off `frozen` and `goals`, `metal_def.py check` |
| `res_held` and REVISION | bit 4 set by one stall, held through `reg_rst_n`, cleared by `rst_n`; REVISION 1 | bench run `held` and `registers` pass on the patched copy | REVISION reads 0, the locked bench unchanged | sign-off bench, runs/2026-12-26-release-1.3.1-function.rst |
| flag clock arrival | among the residual port registers' | 2.140 ns in 2.120 to 2.230 ns (slow), 0.880 in 0.870 to 0.900 ns (fast) | - | `make report-flag-arrival` |
| spare cells (review M1) | every group's cells in the netlist and the final database, every spare flop on a chain | as 1.3, the used spares listed | lane 273 cells (1.29% of placed cells), top 692 (1.44%); 21 and 52 spare flops on chains | `make checks-spare-cells` |
| spare grid | every row within about 150 um of a group, none over a macro, channel or keep-out | as 1.3 | worst 149.1 um (lane), 139.7 um (top) | `make checks-spare-grid`, CI |
| setup estimate | traced and tabled by stage | - | top's repair stage +0.409 ns against +0.133 ns signed off, lane -0.048 against +0.070 ns; release 1.2's +0.460 read +0.191 with the corrected estimate | runs/2026-12-26-release-1.3.rst, runs/2026-12-26-setup-estimate.rst |
| throughput | at most 320 cycles a pair-block | 320 | 320 | sign-off bench |
| clock slew | 150 ps at the typical corner, every clock pin | as 1.3 | top 148.9 ps, lane 128.6 ps (1.2: 139.2 and 121.2 ps) | sign-off `clocks`, `make checks-clock-slew` |
| clock spread of each level | no wider than release 1.1's | as 1.3 | top 0.367 ns, lane 0.212 ns (1.1: 0.772 and 0.278 ns) | sign-off `clocks` |
| core insertion delay | at most 5.1 ns | as 1.3 | flat 1.200 to 2.379 ns at the slow corner | `make checks` |
| size | plan: 133,136 placed cells (specification, Size) | as 1.3 | 132,589 placed (4 x 21,113 + 48,137); 117,658 at synthesis (4 x 18,149 + 45,062) | sign-off |
| scan chains | sixteen, shift through each on the final netlist | 916 in each lane chain, 1,196 in top chains 8 to 14 and 1,192 in chain 15, the flag on its chain as before | as 1.3.1 | `make checks-scan` |
| bench and mutants | every run passes; 26 of 30 and 14 of 20 caught, top bench alone | 12 of 12 runs; top 29 of 30 and 18 of 20 | 12 of 12; top 29 of 30 and 18 of 20, lane 27 of 30 and 19 of 20 | sign-off |
| coverage | 90% of lines and branches | top 97.1%, 93.4% | top 97.1%, 93.4%; lane 98.2%, 96.9% | sign-off |
| static IR drop | 2% per rail at 1.25 times the workload power; the top 1.0%, a lane 0.6% | top 0.601%, flat 0.601% against 1.6% | as 1.3.1 | sign-off `ir`, `make checks` |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| residual against the fully constrained floating-point filter (R1) | within 2 dB | 0.6 dB above | 0.6 dB above | `model/convergence.py` |

Open at release 1.3.1, with their figures:

- The lane signs off setup at +0.070 ns, against release 1.2's +0.168 ns: once the spare instances are in
  the design, synthesis maps the lane's shared multiplier differently, and its path stops repair at -0.05
  ns by the estimate. The top's hold is +0.0605 ns, just over the 0.06 ns that repair keeps.
- Sizing recovery did nothing in either release: the lane's slack never reaches its floor, and the top's
  was +0.126 ns by the estimate against its 0.32 ns floor.
- The corrected placement estimate still reads the top's twiddle multipliers up to 0.28 ns better than
  sign-off, from routed wires longer than estimated and clock skew that the estimated tree does not show.
- Each spare group's tie-low cell drives 21 inputs, over the library's fanout limit of 8; the sign-off
  does not count constant nets, and every load lies within the group's cluster.
- One of the lane's 26 gated groups (`u_gate_late`) lies 0.01 ns early at the fast corner, outside the
  free registers' arrival range before sizing recovery (release 1.2: twelve); the top's 135 lie within.
- Seven mutants survive that no port can show; each is argued in runs/2026-12-26-mutants-1.2.rst and
  runs/2026-12-25-mutants.rst.
- Scan capture and ATPG were not simulated, so there is no fault coverage figure.

## Use

The tools are the ones installed on the project's machine: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off and is not part of this repository. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow's
platform files from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels and on the copy patched for release 1.3.1, the lane's flow through legal placement, which stops on an unconnected supply, the floorplan and spare grid checks and their bad cases, the supply stop's bad case, the test data register's bad case, and `signoff run --early` at both levels |
| `make signoff` | release 1.3.1: both levels of release 1.3 from synthesis to GDS with their views, the metal-only change of `eco/` on the routed top, the full `signoff run` of the lane and of the changed top (`signoff/fdec_eco.toml`), its hand-off in `build/handoff-eco` and `make checks-eco`; `SIGNOFF_FLAGS=--release` makes it the release run, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv in a run of its own |
| `make release-1.0` to `make release-1.3` | rebuild release 1.0 (f4a3fb0), 1.1 (d004dbc), 1.2 (7aa8a12) or 1.3 (bfb5fad) from its own commit in `build/release-VERSION/src`, beside the lock written from that commit's limits files (and from 1.2 on its benches and a pending list with the row `*`), by that commit's own `make signoff` with `--release` (`RELEASE_FLAGS`, `RELEASE_THREADS`); `RELEASE_OPTIONS=--setup` writes the checkout and the lock, runs `signoff lock` and stops |
| `make layout-fdec_lane`, `make layout-fdec` | a level through every stage of the flow to its final database, GDS and picture (`THREADS`, `BUILD`) |
| `make handoff` | in `build/handoff`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, chain list, timing reports of each level and flat in every mode and corner, the static drop reports, and the scan and BIST simulation logs; it reads the sign-off's outputs |
| `make checks` | the project's own checks on the signed-off levels: outline, channels, TopMetal2 spacing, hold cells, flat clock insertion, flat timing and clock slew in every mode and corner, drop regions, flat drop, scan shift with the test data register case, four-state and memory BIST simulations |
| `make checks-demo`, `make handoff-demo`, `make power-demo`, `make power-enables-demo` | each own check, hand-off and power script on a bad input, where it must fail |
| `make power-breakdown` | power by unit and kind (flop clock pins, flop data, hold multiplexers, clock tree, SRAM, combinational) and by register, from the sign-off's instance power |
| `make power-loads` | the sign-off's power check at the workload, at light load (the bench's `bursts` run) and idle (`tests/cases/power/fdec_idle_tb.sv`), lane first |
| `make power-enables` | the load fraction of every register group of the RTL on the workload run |
| `make eco-src`, `make eco-synth`, `make eco-metal` | an engineering change: the patches in `eco/` applied to a copy and synthesized, and `flow/eco/metal.tcl` on the routed top, which reconnects spare cells and routes the changed nets on Metal1 to Metal4 with every other wire held, then compares the result with its start (release 1.3.1); `ECO_METHOD=cones` gives release 1.1's method |
| `make hotspots` | the drop regions of one grid revision into runs/hotspots.csv (`IR_REVISION`, `BUILD`, `SIGNOFF_OUT`) |
| `make checks-spare-cells`, `make checks-spare-grid` | every spare group's cells in the synthesized netlist and the final database with every spare flop on a chain, and the spare grid on a database (also in `make checks`) |
| `make report-setup-estimate`, `make report-flag-arrival` | setup of the sign-off's worst paths in each stage's database; the clock arrival of release 1.3.1's flag against the residual port registers |
| `make report-tables` | the specification's size and power tables from the builds and the sign-off reports |
| `make cases` | writes the bench's vectors in `tests/cases/` from the bit-exact model |
| `make model-check` | the model's own checks and the convergence study of the plan review's finding R1 |

Build results go to `build/`, which is not part of the repository.
