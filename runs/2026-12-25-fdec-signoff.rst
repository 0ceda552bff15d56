Full sign-off of the top level
==============================

``signoff run signoff/fdec.toml -j 6 --record`` ran on the third routed top after its eco stage (RTL of
commit a62ec3f, flow of commit e675dab, build ``build/flow2``), with the lane signed off on the same GDS
that the top streams. It took 24 minutes, most of it in DRC, and ended in SIGNOFF PASS with 30 checks
passed. ``record`` wrote the top's first rows to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (96.9% of lines, 93.4% of branches; mutants 29 of 30 and 17 of 20; gatesim 24 of 24)
   * - size, structure, equiv, rtl, crossings
     - pass (44,696 synthesized cells, 1,014 crossings under seven entries)
   * - placement, macros, grid, routing, antenna, drc, lvs, levels
     - pass (48,765 placed cells, 2.98 m of wire, no router violation, no DRC marker, lanes taken as checked
       by their own run)
   * - power, ir
     - pass (231.2 mW at the workload with each lane at 32.04 mW; drop 0.882% on VDD and 0.703% on VSS
       against the top's 1.0%)
   * - corners, parasitics, slack, electrical, clocks, sdc, constrained, exceptions
     - pass (setup +0.367 ns and hold +0.061 ns worst over four modes and three corners; clock latency
       2.99 ns, clock slew 80 ps at typical, port skew at most 0.37 ns in scan capture)

Runs before this one found the misses that the last changes mended:

.. list-table::
   :header-rows: 1

   * - run
     - miss
     - change
   * - first full run on the third top (no eco stage)
     - hold -0.024 ns in scan shift and capture on the register port's request synchronizer
     - eco stage with a hold pass in test mode (runs/2026-12-25-fdec-eco.rst)
   * - same
     - equiv and rtl: about 9,000 registers differ
     - ``[[inserted]] hold`` on the scan flops' scan enable pins, since the test data register drives scan
       enable from a flop and not from a port
   * - same
     - crossings: 94 unlisted in functional mode, 939 in scan capture; a request entry on ``reg_req``,
       which is synchronous to ``reg_clk``
     - entries for the request and acknowledge synchronizers, the held register-port data, the BIST
       levels, the resets, their bypass in scan capture and the scan inputs
   * - same
     - power: the lanes counted at 0 mW, their views carrying no power
     - ``macro_mw`` for the lane from its own sign-off
   * - same
     - drc: one deck killed by the kernel for memory with other runs beside it; lvs and levels: the lane's
       GDS had been streamed again after its last sign-off
     - the lane signed off again on its current GDS, and the top run alone on six jobs

The previous run also showed what the sign-off does with the kit's SRAMs inside an unsigned lane GDS: its
DRC deck met 13,312 off-grid Metal1 pin markers there, all in the kit's SRAM layouts (513 off-grid pin shapes
in the 256x48 macro and 667 in the 256x64). With the lane signed off on that GDS, the top takes the lane as
checked and the markers do not arise.

The project's own checks on the same databases and exports (``build/checks_r4``) all pass: flat timing in
every mode and corner (setup +0.243 ns, inside a lane; hold +0.065 ns), flat clock insertion 1.761 to 3.434
ns, hold cells 1.19% of the top's cell area, scan shift through the lane's 2 and the top's 16 chains, no
control output unknown after reset, memory BIST with all 18 macros passing and a planted fault in its own
bit, and a flat drop of 0.33% at the lanes. The IR hot spots are in ``runs/hotspots.csv``.

Left as they are: the surviving top mutant (a read enable stuck at 1 in ``u_lane0.u_coef1``) and three
control mutants, which no port shows (one is equivalent), stay listed as survivors.
