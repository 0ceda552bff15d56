# Bogan-FDEC

Bogan-FDEC is the echo canceller bank of a satellite hub modem. Eight duplex pairs each get a
partitioned-block, overlap-save LMS filter of 128 taps that adapts in the frequency domain, with 64-point
transforms, 32 new samples a block and four segments. One transform pipeline in the top level `fdec` serves
every pair. Four hardened lane partitions (`fdec_lane`, `u_lane0` to `u_lane3`) do the per-bin filter,
gradient and update, each on every fourth bin. The block runs at 150 MHz at the slow corner of IHP SG13G2 and
processes one pair-block of 32 samples every 320 cycles (15.0 Msps in all). Two speed grades exist: the
150 MHz grade from release 2.0 on, and the 135 MHz grade of releases 1.0 to 1.3.1 (13.5 Msps). From release
2.1 on the 150 MHz grade comes in two outlines: the standard one, which the Statement of Work names, and a
compact derivative with a 16.6% smaller die.

![Routed top level of the standard outline, release 2.1.1, with its four lanes](doc/fdec_2.1.1_routed.png)

The compact top of release 2.1.1 is [doc/fdec_compact_2.1.1_routed.png](doc/fdec_compact_2.1.1_routed.png), and
the compact lane, which release 2.1.1 builds as release 2.1 did, is
[doc/fdec_lane_compact_2.1_routed.png](doc/fdec_lane_compact_2.1_routed.png). The standard top of releases 2.0
and 2.1 is [doc/fdec_2.0_routed.png](doc/fdec_2.0_routed.png), and the compact top of release 2.1 is
[doc/fdec_compact_2.1_routed.png](doc/fdec_compact_2.1_routed.png).

The routed lane of releases 2.0 to 2.1.1 is [doc/fdec_lane_2.0_routed.png](doc/fdec_lane_2.0_routed.png) (release 1.0's is
[doc/fdec_lane_routed.png](doc/fdec_lane_routed.png)), and the tops of releases 1.0, 1.1, 1.2 and 1.3.1 are
[doc/fdec_routed.png](doc/fdec_routed.png), [doc/fdec_1.1_routed.png](doc/fdec_1.1_routed.png),
[doc/fdec_1.2_routed.png](doc/fdec_1.2_routed.png) and [doc/fdec_1.3.1_routed.png](doc/fdec_1.3.1_routed.png).
The static-drop hot spots, tracked from the first routed grid to the last, are in [runs/hotspots.csv](runs/hotspots.csv).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst) keeps the review
findings with the runs that cover them.

## Status

Release 2.1.1 is commit 62bead2. It repairs the top level of release 2.1 in both outlines and lays out
both tops again, with the same function, register map, pins, outlines, macro places, supply taps, lanes
and port budgets:

- a core reset clears `reg_ack` at `reg_clk` edges only, so an acknowledge that has risen is seen by the
  master and the held request is not performed again;
- the test data register takes BIST fail as data at the first `tck` edge after its synchronized done
  rises, so a capture that reads done at 1 reads the final fail;
- `tap_tdo` is constrained against the falling edge of `tck`, and the crossings between `clk` and
  `reg_clk` or `tck` are bound to 6.0 ns, under one core period, with the interface's counts across them
  given as the range that the bound allows.

Each fault has a test that fails on release 2.1's RTL: the extra bench's `reset_ack` run and
`make check-tdr-crossing` (run record *Tests of the register port and test data register repairs*). The
compact top's ECO stage keeps 0.065 ns of hold, since its worst hold path signed off 0.012 ps under 0.06 ns
at the usual margin. The lanes build as in release 2.1.

**Not signed off.** The locked goals on `die_area_um2` of `fdec` and `fdec_compact` are now 6,900,000 and
5,850,000 um2, the outlines of release 2.2, whose reorder buffers move into SRAM macros. Release 2.1.1 keeps
release 2.1's outlines and 18 macros (7,210,491 and 6,016,576 um2), so both goals fail and stand in
`signoff/pending`. Every other check passes at all four levels.

One `make signoff THREADS=8 COMPACT_THREADS=7 SIGNOFF_FLAGS=--release` from a clean checkout of 62bead2 and
an empty build folder built both outlines side by side, ran the sign-off of all four levels with the release
bars and the record, wrote the hand-off of each outline and ran the own checks on both, in 137 minutes
(runs/2026-12-27-release-2.1.1.rst), beside a CI run. It gave SIGNOFF PASS for `fdec_lane` and `fdec_lane_compact`, and
SIGNOFF FAIL for `fdec` and `fdec_compact`, each with 30 checks passed and only `goals` failed, on the die
area. Both hand-offs (36 timing reports each, every one met) and `make checks` and `make checks-compact`
passed, and the make target failed at the end on the two tops. The record of both tops comes from
`signoff run --record` on builds of the same flow, whose stage reports and routed pictures equal the
release run's. The figures below are the release run's.

`make release-2.1` rebuilds release 2.1 (73d42dc) beside the lock of its time; its `--setup` gave LOCK PASS,
and it was not run in full. `make release-2.0` rebuilt release 2.0 (0a1b231) with SIGNOFF PASS at both levels
and every recorded figure equal (runs/2026-12-26-release-2.0-rebuild.rst). Releases 1.0 (f4a3fb0), 1.1
(d004dbc), 1.2 (7aa8a12), 1.3 (bfb5fad) and 1.3.1 (1dfb0ac) rebuild by `make release-1.0` to
`make release-1.3.1`; 1.0, 1.1 and 1.3.1 were run once in full earlier, 1.2 and 1.3 only with
`RELEASE_OPTIONS=--setup`. The hot-spot list keeps release 2.0 as revision fdec-2.0 and the compact grid as
revision fdec-2.1-compact, and was not renewed for release 2.1.1.

| target | required | standard outline, release 2.1.1 | compact outline, release 2.1.1 | release 2.1, standard; compact | where from |
|---|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 6.666 ns, setup and hold met in every mode | lane +0.189 / +0.124 ns; top +0.136 / +0.0615 ns; flat +0.136 / +0.061 ns | lane +0.274 / +0.111 ns; top +0.086 / +0.0664 ns; flat +0.086 / +0.066 ns | top +0.202 / +0.0601; +0.234 / +0.0601 ns | sign-off `slack`, `make checks`, `make checks-compact` |
| hold after the last route | at least 0.06 ns at both levels | lane +0.124, top +0.0615 ns | lane +0.111, top +0.0664 ns | top +0.0601; +0.0601 ns | sign-off `slack` |
| repair stage before detailed routing | standard (plan, G4): top +0.4 ns, lane 0 ns; compact: +0.1 ns at each level | top +0.238 ns (missed, in `signoff/pending`), lane +0.184 ns | top +0.253 ns, lane +0.371 ns | top +0.261; +0.284 ns | `repair.rpt` |
| global route before detailed routing | no overflow | none at either level | none at either level | none | `grt.log` |
| crossings between `clk` and `reg_clk` or `tck` | bound 6.0 ns, under one core period | worst +4.47 ns | worst +4.02 ns | 7 ns bound | sign-off `slack`, run record |
| `tap_tdo` | 20 ns before the falling edge of `tck` | +2.16 ns | +1.91 ns | checked against the rising edge | sign-off `slack`, hand-off port table |
| power at the workload | standard at most 169.9 mW; compact at most 163.6 mW (release 2.0 plus 1%) | 161.71 mW, each lane 19.95 mW | 160.63 mW, each lane 19.93 mW | 162.01; 161.48 mW | sign-off `power` and `goals` |
| static IR drop at the workload | the top 1.0%, a lane 0.6% | top 0.671%, lane 0.055% | top 0.678%, lane 0.056% | top 0.687%; 0.696% | sign-off `ir` |
| throughput | at most 320 cycles a pair-block | 320 (15.0 Msps) | 320 | 320 | sign-off bench |
| clock slew | 150 ps at the typical corner, every clock pin | top 144.4 ps, lane 137.1 ps | top 148.9 ps, lane 127.5 ps | top 141.3; 145.4 ps | `make checks-clock-slew` |
| clock spread of each level | no wider than release 1.1's (top 0.772, lane 0.278 ns) | top 0.354, lane 0.232 ns | top 0.312, lane 0.233 ns | top 0.350; 0.311 ns | sign-off `clocks` |
| core insertion delay | at most 5.1 ns | flat 1.302 to 2.586 ns | flat 1.011 to 2.313 ns | flat 1.053 to 2.369; 1.092 to 2.409 ns | `make checks-insertion` |
| hold buffers | under 10% of cell area | lane 2.86%, top 0.12% | lane 2.69%, top 0.09% | top 0.16%; 0.09% | `make checks-hold` |
| gated groups after routing | within the level's free range, or listed | lane 8 of 38 outside (by up to 0.07 ns), top 3 of 135 (by up to 0.08 ns) | lane 12 of 38 outside (by up to 0.05 ns), top 4 of 135 (by up to 0.03 ns) | top 0; 1 of 135 | `eco_gated.rpt` |
| outline | locked: standard die at most 6,900,000 um2, compact die at most 5,850,000 um2 (release 2.2's); lanes about 1.4:1 at 52%, compact lane at most 950,000 um2 | die 7,210,491 um2 (over the locked goal, open); lane 1.396:1, 52.9% routed | die 6,016,576 um2 (over the locked goal, open); lane 947,316 um2, 1.395:1, 64.8% routed | dies within release 2.1's goals of 7,211,000 and 6,050,000 um2 | sign-off `goals`, `make checks-outline` |
| size | plan: 133,136 placed cells | 132,088 placed (4 x 20,618 + 49,616) | 131,642 placed (4 x 20,646 + 49,058) | 132,991; 131,837 | sign-off |
| spare cells | 21 groups a lane and 52 in the top, three tie-lows a group, none over 8 inputs, every spare flop on a chain | as release 2.1, on a 200 um grid | as release 2.1, on a 170 um (lane) and 175 um (top) grid | the same | `make checks-spare-cells`, `checks-spare-grid` |
| scan chains | sixteen in all, shift through each on the final netlist | lane chains 1,037 each, top chains 8 to 14 of 1,200 and chain 15 of 1,197, as release 2.1 | the same lengths | lane chains 1,037 each, top chains 8 to 14 of 1,200 and chain 15 of 1,197 | `make checks-scan` |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 caught | every run passes; top 97.1% / 92.6%, lane 97.1% / 93.9%; top 28 of 30 and 17 of 20 by the locked bench alone (29 of 30 with the extra bench), lane as release 2.1 | the same, on the same RTL and benches | top 28 of 30 and 17 of 20 | sign-off, run record *Tests of the register port and test data register repairs* |
| DRC, LVS, antennas | clean | clean | clean | clean | sign-off |

Open at release 2.1.1, with their figures:

- The locked die goals of both tops (6,900,000 and 5,850,000 um2) belong to release 2.2's outlines with the
  reorder buffers in SRAM. Release 2.1.1 keeps release 2.1's outlines (7,210,491 and 6,016,576 um2), so
  `goals` stays open at both tops, in `signoff/pending`, and the tops are not signed off.
- The standard top's repair stage reads +0.238 ns, under the plan's bar of +0.4 ns for a full run (review
  finding G4), and stands in `signoff/pending` as an own row. The tops' setup is met with less margin than
  in release 2.1: +0.136 ns (standard) and +0.086 ns (compact), against +0.202 and +0.234 ns.
- The compact top's Liberty views give `clk` a `max_clock_tree_path` under its `min_clock_tree_path`, as
  in release 2.1, and the hand-off script that tables the two does not check their order. It was not
  traced.
- Gated groups outside the free registers' clock arrival range after routing: standard lane 8 of 38 (by up
  to 0.07 ns), compact lane 12 of 38 (by up to 0.05 ns), standard top 3 of 135 (tail-buffer words, by up to
  0.08 ns), compact top 4 of 135 (by up to 0.03 ns).
- Surviving mutants: a release counts the locked benches alone (lane 28 of 30 and 18 of 20, top 28 of 30
  and 17 of 20). With the extra benches five survive, the same as at release 2.1 and for the reasons given
  there (run record *Extra benches for the mutation survivors of release 2.0*): lane `update_stage` never
  reset, top `commit_load` never reset, the fence-out state stuck at 0 in a lane engine, `clear_at[2]`
  inverted in the history write enable and the fence-out state inverted in the top engine. The extra
  bench's `bist_status` run catches `&lane_bist_done_sample` stuck at 1, which the repaired test data
  register hides from a capture.
- The extra bench's `reset_ack` and `bist_status` runs count only in the coverage and mutants checks, so a
  release run does not run them, and no gate-level netlist ran them. `make check-tdr-crossing` models the
  crossing by a delayed fail and does not model a fail that arrives before done.
- Scan capture and ATPG were not simulated, so there is no fault coverage figure. `make report-tables`,
  `make release-2.1`, `make release-1.2` and `make release-1.3` in full and the hot-spot list were not run
  on this release.

## Use

The tools are the ones installed on the project's machine: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off and is not part of this repository. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow's
platform files from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane multiplier against the exact product (`make check-multiplier`) and its bad case, the standard and the compact lane's flow through legal placement, which stops on an unconnected supply, the floorplan and spare grid checks of both and their bad cases (a turned `u_grad`, and a compact lane with `u_coef1` over `u_coef0`), the supply stop's bad case, the test data register's bad case, the test data register's BIST crossing and its bad case, and `signoff run --early` on both lanes and the top |
| `make signoff` | release 2.1.1: both outlines from synthesis to GDS with their views, side by side once synthesis is done (`THREADS` for the standard outline, `COMPACT_THREADS`, default 7, for the compact one), the full `signoff run` of all four levels, the hand-off of each outline in `build/handoff` and `make checks` and `make checks-compact`; `SIGNOFF_FLAGS=--release` makes it the release run, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv in a run of its own. A level that is not signed off still gets its hand-off and the own checks, and the target then fails. `make signoff-standard` and `make signoff-compact` do one outline |
| `make release-1.0` to `make release-2.1` | rebuild release 1.0 (f4a3fb0), 1.1 (d004dbc), 1.2 (7aa8a12), 1.3 (bfb5fad), 1.3.1 (1dfb0ac), 2.0 (0a1b231) or 2.1 (73d42dc) from its own commit in `build/release-VERSION/src`, beside the lock written from that commit's limits files (and from 1.2 on its benches and a pending list with the row `*`), by that commit's own `make signoff` with `--release` (`RELEASE_FLAGS`, `RELEASE_THREADS`); `RELEASE_OPTIONS=--setup` writes the checkout and the lock, runs `signoff lock` and stops |
| `make layout-fdec_lane`, `make layout-fdec`, `make layout-fdec_lane_compact`, `make layout-fdec_compact` | a level through every stage of the flow to its final database, GDS and picture (`THREADS`, `BUILD`); each level builds its design in its outline, whose file `flow/DESIGN/outline_OUTLINE.tcl` sets the core, the macro arrangement, the spare grid and the outline's flow settings |
| `make handoff` | in `build/handoff`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, chain list, timing reports of each level and flat in every mode and corner, the static drop reports, and the scan and BIST simulation logs; it reads the sign-off's outputs |
| `make checks` | the project's own checks on the signed-off levels: outline, channels, TopMetal2 spacing, hold cells, flat clock insertion, flat timing and clock slew in every mode and corner, drop regions, flat drop, scan shift with the test data register case, four-state and memory BIST simulations |
| `make checks-compact`, `make handoff-compact`, `make hotspots-compact` | the own checks, the hand-off (`build/handoff/fdec_lane_compact`, `fdec_compact`, `flat_compact`, `test_compact`) and the drop regions of the compact outline (`IR_REVISION`) |
| `make report-outlines` | the standard and the compact outline side by side: outline, cells over their rows, routing, setup by stage, hold cells, power, drop and clock, from the stage reports and the sign-off |
| `make checks-demo`, `make checks-demo-compact`, `make handoff-demo`, `make handoff-demo-compact`, `make power-demo`, `make power-enables-demo` | each own check, hand-off and power script on a bad input, where it must fail |
| `make power-breakdown` | power by unit and kind (flop clock pins, flop data, hold multiplexers, clock tree, SRAM, combinational) and by register, from the sign-off's instance power |
| `make power-loads` | the sign-off's power check at the workload, at light load (the bench's `bursts` run) and idle (`tests/cases/power/fdec_idle_tb.sv`), lane first |
| `make power-enables` | the load fraction of every register group of the RTL on the workload run |
| `make eco-src`, `make eco-synth`, `make eco-metal` | an engineering change: the patches in `eco/` applied to a copy and synthesized, and `flow/eco/metal.tcl` on the routed top, which reconnects spare cells and routes the changed nets on Metal1 to Metal4 with every other wire held, then compares the result with its start; `ECO_METHOD=cones` gives release 1.1's method. These scripts and `signoff/fdec_eco.toml` are release 1.3.1's metal change, which runs at commit 1dfb0ac (`make release-1.3.1`). Releases 2.0 to 2.1.1 are laid out from their RTL and have no patch in `eco/`, and no later build or CI step uses these scripts |
| `make hotspots` | the drop regions of one grid revision into runs/hotspots.csv (`IR_REVISION`, `BUILD`, `SIGNOFF_OUT`) |
| `make checks-spare-cells`, `make checks-spare-grid` | every spare group's cells in the synthesized netlist and the final database with every spare flop on a chain, and the spare grid on a database (also in `make checks`) |
| `make report-setup-estimate`, `make report-flag-arrival` | setup of the sign-off's worst paths in each stage's database; the clock arrival of release 1.3.1's flag against the residual port registers |
| `make check-tdr-crossing`, `make checks-demo-tdr-crossing` | the test data register with a modelled `clk` domain whose late fault raises BIST done and fail at one edge and delivers fail 0.1 to 0.9 of a `tck` period after done (3,600 trials): every capture that reads done at 1 must read the final fail; the bad case is the earlier register with two synchronizers, on which the check must fail (both in CI) |
| `make check-multiplier`, `make check-multiplier-demo` | the lane multiplier against the exact product at 24x16 and 18x16, and on a copy with one fault, where it must fail |
| `scripts/report/endpoint_groups.tcl`, `scripts/report/endpoint_table.py` | every setup endpoint of a stage's database under a bar, tabled by unit and by register pair with its depth (the trial at 6.666 ns) |
| `make report-tables` | the specification's size and power tables from the builds and the sign-off reports |
| `make cases` | writes the bench's vectors in `tests/cases/` from the bit-exact model |
| `make model-check` | the model's own checks and the convergence study of the plan review's finding R1 |

Build results go to `build/`, which is not part of the repository.
