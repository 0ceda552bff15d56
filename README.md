# Bogan-FDEC

Bogan-FDEC is the echo canceller bank of a satellite hub modem. Eight duplex pairs each get a
partitioned-block, overlap-save LMS filter of 128 taps that adapts in the frequency domain, with 64-point
transforms, 32 new samples a block and four segments. One transform pipeline in the top level `fdec` serves
every pair. Four hardened lane partitions (`fdec_lane`, `u_lane0` to `u_lane3`) do the per-bin filter,
gradient and update, each on every fourth bin. The block runs at 150 MHz at the slow corner of IHP SG13G2 and
processes one pair-block of 32 samples every 320 cycles (15.0 Msps in all). Two speed grades exist: the
150 MHz grade from release 2.0 on, and the 135 MHz grade of releases 1.0 to 1.3.1 (13.5 Msps).

![Routed top level of release 2.0 with its four lanes](doc/fdec_2.0_routed.png)

The routed lane of release 2.0 is [doc/fdec_lane_2.0_routed.png](doc/fdec_lane_2.0_routed.png) (release 1.0's is
[doc/fdec_lane_routed.png](doc/fdec_lane_routed.png)), and the tops of releases 1.0, 1.1, 1.2 and 1.3.1 are
[doc/fdec_routed.png](doc/fdec_routed.png), [doc/fdec_1.1_routed.png](doc/fdec_1.1_routed.png),
[doc/fdec_1.2_routed.png](doc/fdec_1.2_routed.png) and [doc/fdec_1.3.1_routed.png](doc/fdec_1.3.1_routed.png).
The static-drop hot spots, tracked from the first routed grid to the last, are in [runs/hotspots.csv](runs/hotspots.csv).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst) keeps the review
findings with the runs that cover them.

## Status

Release 2.0 is commit 0a1b231, the 150 MHz grade (6.666 ns at the slow corner) with the function of
release 1.3.1 in its RTL: `res_held` is an ordinary register of the top and REVISION reads 1 from its
tie-high. Its pins, outline, macro places, supply taps, layers, port budgets in ns and residual latency
(`CORE_LATENCY` 76) are release 1.3.1's. What changed for the clock (run records *Trial at 6.666 ns* and
*Release 2.0*):

- Lane: the shared multiplier keeps its two stages, with its slice products carried into the second in
  carry-save form and one Kogge-Stone add there, and its operand selects registered a cycle ahead. Its
  stage and product registers are clock-gated outside the filter and update windows, which took the lane
  from 22.25 to 19.95 mW.
- Top: each twiddle multiplier's final add is a conditional sum over its second and third stages, and the
  residual port takes `res_ready` as the last select of every register that it reaches.
- Spare groups have three tie-low cells of seven inputs each (release 1.3: one of 21), 15 cells a group.
- Flow: the tree's alignment of gated groups takes back a delay buffer that overshot, the top's repair
  frees test mode for slew repair, a top chain never ends on a register-port flop, and the top's sizing
  recovery stops at 0.40 ns.
- Checks: the spare cell check counts each group's tie cells and their fanout; the flat timing check
  counts the nets without parasitics and fails on any, and now reads the sign-off's parasitics with every
  net annotated (the spare flops' output nets, whose names hold '/', had none).

One `make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of 0a1b231 and an empty build
folder built both levels, signed them off with the release bars and the record, wrote the hand-off and ran
the own checks, in 56 minutes: SIGNOFF PASS for the lane (30 checks) and the top (31 checks), every
recorded figure equal, the 169.9 mW goal met (runs/2026-12-26-release-2.0.rst). The record itself came from
`signoff run --record` on a build of the same flow (commits aded414 and 0a1b231). The figures below are
the release run's.

Release 1.3.1 (1dfb0ac) and release 1.3 (bfb5fad) stay buildable as the 135 MHz grade. `make release-1.3.1`
was run once beside the release 2.0 work and rebuilt 1dfb0ac beside the lock of its time with every recorded
figure equal, SIGNOFF PASS for its lane (30 checks) and changed top (32 checks), in 59 minutes
(runs/2026-12-26-release-1.3.1-rebuild.rst). Releases 1.0 (f4a3fb0), 1.1 (d004dbc), 1.2 (7aa8a12) and 1.3
(bfb5fad) rebuild by `make release-1.0` to `make release-1.3`; of these, 1.0 and 1.1 were run once in full
earlier, 1.2 and 1.3 only with `RELEASE_OPTIONS=--setup`. The hot-spot list has release 2.0 as revision
fdec-2.0.

The outline, the pins and the supply taps are release 1.1's: the lane is 1272.00 x 910.98 um, and the four
lanes around an 824.04 um spine give a die of 2634.72 x 2736.72 um (7,210,479 um2).

| target | required | release 2.0 (150 MHz) | release 1.3.1 (135 MHz) | where from |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 6.666 ns from release 2.0 (7.407 ns before), setup and hold met in every mode | lane +0.189 / +0.124 ns; top +0.202 / +0.0601 ns; flat +0.190 / +0.060 ns, every loaded net with parasitics | lane +0.070 / +0.086 ns; top +0.133 / +0.0605 ns | sign-off `slack`, `make checks` |
| hold after the last route | at least 0.06 ns at both levels | lane +0.124 ns, top +0.0601 ns | lane +0.086, top +0.0605 ns | sign-off `slack` |
| repair stage before routing (plan, review G4) | top +0.4 ns, lane 0 ns | top +0.261 ns (missed, in `signoff/pending`), lane +0.184 ns | top +0.409, lane -0.048 ns | `repair.rpt`, runs/2026-12-26-release-2.0.rst |
| power at the workload | at most 169.9 mW (release 1.2's 152.9 mW scaled by 150/135), each lane at its own figure | 162.01 mW: top's own logic 82.21 mW, each lane 19.95 mW | 149.78 mW, each lane 19.21 mW | sign-off `power` and `goals` |
| static IR drop | 2% per rail at 1.25 times the workload power; the top 1.0%, a lane 0.6% | top 0.687%, lane 0.055% | top 0.601%, lane 0.040% | sign-off `ir` |
| throughput | at most 320 cycles a pair-block | 320 (15.0 Msps at 150 MHz) | 320 (13.5 Msps) | sign-off bench |
| clock slew | 150 ps at the typical corner, every clock pin | top 141.3 ps, lane 137.1 ps | top 148.9, lane 128.6 ps | sign-off `clocks`, `make checks-clock-slew` |
| clock spread of each level | no wider than release 1.1's (top 0.772, lane 0.278 ns) | top 0.350 ns, lane 0.232 ns | top 0.367, lane 0.212 ns | sign-off `clocks` |
| core insertion delay | at most 5.1 ns | flat 1.053 to 2.369 ns at the slow corner | flat 1.200 to 2.379 ns | `make checks` |
| hold buffers | under 10% of cell area | lane 2.86%, top 0.16% | under 10% | `make checks-hold` |
| size | plan: 133,136 placed cells | 132,991 placed (4 x 20,618 + 49,519); 121,089 at synthesis (4 x 18,727 + 46,181) | 132,589 placed | sign-off |
| spare cells | three tie-lows a group, none over 8 inputs; every group's cells in the netlist and the final database; every spare flop on a chain | 21 and 52 groups of 15 cells, three tie-lows of 7 inputs each, worst tie fanout 8 (split ties of the logic); 21 and 52 spare flops on chains | one tie-low of 21 inputs a group | `make checks-spare-cells` |
| scan chains | sixteen, shift through each on the final netlist | lane chains 1,037 each, top chains 8 to 14 of 1,200 and chain 15 of 1,197 | 916; 1,196 and 1,192 | `make checks-scan` |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 caught | 12 of 12 runs; top 97.1% / 92.5%, lane 98.3% / 97.3%; top 28 of 30 and 17 of 20, lane 28 of 30 and 18 of 20 | 12 of 12; top 29 of 30 and 18 of 20 | sign-off |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| residual against the fully constrained floating-point filter (R1) | within 2 dB | 0.6 dB above (function unchanged) | 0.6 dB above | `model/convergence.py` |

Open at release 2.0, with their figures:

- The top's repair stage reads +0.261 ns, under the plan's bar of +0.4 ns for a full run, and stands in
  `signoff/pending` as an own row. Four RTL
  attempts on the twiddle multipliers' first stage (conditional-sum final add, a carry-save level moved into
  the second stage, one-hot Booth selects, duplicated digit registers) gave +0.231 to +0.256 ns. The first
  stage, Booth digits into six carry-save levels, sets it, and synthesis maps every cone to about the same
  depth, since its script has no delay target. The full run went ahead because the gap that the bar covers
  is now small: the top signed off at +0.202 ns, 0.06 ns under its repair stage, where release 1.3 lost
  0.28 ns.
- Hold in the top is +0.0601 ns, just over the 0.06 ns that the last repair keeps.
- In the lane, 8 of 38 gated groups lie outside the free registers' clock arrival range after routing
  (by up to 0.08 ns at the slow corner); the top's 135 lie within.
- Surviving mutants of the release run: top `u_scheduler.commit_load` never reset, `&lane_bist_done_sample`
  stuck at 1, two in the BIST engine's fence-out state, and `clear_at[2]` inverted in the lane's history
  write enable; lane `update_stage` never reset, the BIST fence-out state, `grad_enable`'s memory block
  stuck at 1 and `bist_done` stuck at 1. The draw changes between runs (another lane run caught 19 of 20
  control mutants). The benches are locked, and no own test was added for them.
- Scan capture and ATPG were not simulated, so there is no fault coverage figure.
- A chain of the top could end on a register-port flop; the placement stage now moves the nearest core flop
  to the end, a case that this build did not meet.

## Use

The tools are the ones installed on the project's machine: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off and is not part of this repository. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow's
platform files from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane multiplier against the exact product (`make check-multiplier`) and its bad case, the lane's flow through legal placement, which stops on an unconnected supply, the floorplan and spare grid checks and their bad cases, the supply stop's bad case, the test data register's bad case, and `signoff run --early` at both levels |
| `make signoff` | release 2.0: both levels from synthesis to GDS with their views, the full `signoff run` of the lane and of the top, the hand-off in `build/handoff` and `make checks`; `SIGNOFF_FLAGS=--release` makes it the release run, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv in a run of its own |
| `make release-1.0` to `make release-1.3.1` | rebuild release 1.0 (f4a3fb0), 1.1 (d004dbc), 1.2 (7aa8a12), 1.3 (bfb5fad) or 1.3.1 (1dfb0ac) from its own commit in `build/release-VERSION/src`, beside the lock written from that commit's limits files (and from 1.2 on its benches and a pending list with the row `*`), by that commit's own `make signoff` with `--release` (`RELEASE_FLAGS`, `RELEASE_THREADS`); `RELEASE_OPTIONS=--setup` writes the checkout and the lock, runs `signoff lock` and stops |
| `make layout-fdec_lane`, `make layout-fdec` | a level through every stage of the flow to its final database, GDS and picture (`THREADS`, `BUILD`) |
| `make handoff` | in `build/handoff`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, chain list, timing reports of each level and flat in every mode and corner, the static drop reports, and the scan and BIST simulation logs; it reads the sign-off's outputs |
| `make checks` | the project's own checks on the signed-off levels: outline, channels, TopMetal2 spacing, hold cells, flat clock insertion, flat timing and clock slew in every mode and corner, drop regions, flat drop, scan shift with the test data register case, four-state and memory BIST simulations |
| `make checks-demo`, `make handoff-demo`, `make power-demo`, `make power-enables-demo` | each own check, hand-off and power script on a bad input, where it must fail |
| `make power-breakdown` | power by unit and kind (flop clock pins, flop data, hold multiplexers, clock tree, SRAM, combinational) and by register, from the sign-off's instance power |
| `make power-loads` | the sign-off's power check at the workload, at light load (the bench's `bursts` run) and idle (`tests/cases/power/fdec_idle_tb.sv`), lane first |
| `make power-enables` | the load fraction of every register group of the RTL on the workload run |
| `make eco-src`, `make eco-synth`, `make eco-metal` | an engineering change: the patches in `eco/` applied to a copy and synthesized, and `flow/eco/metal.tcl` on the routed top, which reconnects spare cells and routes the changed nets on Metal1 to Metal4 with every other wire held, then compares the result with its start; `ECO_METHOD=cones` gives release 1.1's method. Release 2.0 has no patch in `eco/`, and `signoff/fdec_eco.toml` is release 1.3.1's configuration, which `make release-1.3.1` uses from its own commit |
| `make hotspots` | the drop regions of one grid revision into runs/hotspots.csv (`IR_REVISION`, `BUILD`, `SIGNOFF_OUT`) |
| `make checks-spare-cells`, `make checks-spare-grid` | every spare group's cells in the synthesized netlist and the final database with every spare flop on a chain, and the spare grid on a database (also in `make checks`) |
| `make report-setup-estimate`, `make report-flag-arrival` | setup of the sign-off's worst paths in each stage's database; the clock arrival of release 1.3.1's flag against the residual port registers |
| `make check-multiplier`, `make check-multiplier-demo` | the lane multiplier against the exact product at 24x16 and 18x16, and on a copy with one fault, where it must fail |
| `scripts/report/endpoint_groups.tcl`, `scripts/report/endpoint_table.py` | every setup endpoint of a stage's database under a bar, tabled by unit and by register pair with its depth (the trial at 6.666 ns) |
| `make report-tables` | the specification's size and power tables from the builds and the sign-off reports |
| `make cases` | writes the bench's vectors in `tests/cases/` from the bit-exact model |
| `make model-check` | the model's own checks and the convergence study of the plan review's finding R1 |

Build results go to `build/`, which is not part of the repository.
