Second routed top level
=======================

The first routed top was read by a partial sign-off, which stopped on three faults of the flow besides the
reorder buffer's setup miss. They were fixed before the top was placed again from the signed-off lane (the
lane with its read data registers beside the SRAM pins).

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - fix
   * - ``structure``: yosys refused ``final.v`` (a cell ``chain_in_0`` and a wire of that name)
     - the chain end buffers and their nets were created with one name
     - the nets are named ``chain_in_N_net`` and ``chain_out_N_net`` (``flow/fdec/place.tcl``)
   * - ``lvs``: three lanes not where the database has them
     - ``flow/gds.py`` appended the lane's LEF to a copy of the reader's list, so the DEF reader sized the
       flipped lanes as empty cells and placed them one lane width or height off
     - the list is set whole, and the stream stops on any instance of an empty cell
   * - hold in scan shift and capture, -2.2 ns slow and -1.0 ns fast, TNS -146 ns
     - in test mode the register port's flops take clk through their clock mux, which the tree builder
       fed at the core's latency, so they ran 2 ns behind the core
     - after the tree the mux's clk input is taken from the tree buffer that leads the core by the mux's
       own 0.91 ns to its flops (``clkbuf_3_6_0_clk``, through ``clkbuf_register_port``)

A fourth fault came out of the second top's partial sign-off (``structure``: "nets with drivers that can
fight: scan_out[8]"). ``release_port`` leaves the last of the top's chain outputs, ``scan_out[15]``, on the
tie net that synthesis had named ``scan_out[8]``, and the netlist writes that name as bit 8 of the port,
which then has both its own output buffer and ``chain_out_7`` as drivers. The placement stage now renames
any chain output net that does not bear its port's name (``scan_out[15]_chain``), and the top was built a
third time with that change.

In scan capture the register port's flops then stood at 2.99 to 3.21 ns against the core's 2.99 to 3.53 ns,
and the extracted hold in scan shift went from -2.197 to +0.147 ns (slow) and from -1.017 to -0.044 ns
(fast), the same as in functional mode.

The read of the Y reorder buffer (``u_spectrum_buffer``, a one-cycle 64-to-1 and-or read of 64 words of
36 clock-gated flops) still decides the top. Two attempts to mend it in the flow did not close it. A slew
limit of 0.6 ns for the flow alone in the repair after the tree put 1,855 buffers on 1,305 nets; at global
route that limit added 278 more, and the incremental route after them ran for over 20 minutes in
``FastRouteCore::mazeRouteMSMD`` before it was stopped, so the global route stage keeps the kit's limits.
At 0.15 adjustment above Metal3 the buffers overflowed Metal5 in 48 global cells of the reorder buffers,
and 0.05 routed clean. With the read paths failing by 0.7 ns at the global route's estimate, the run was
taken through with ``ROUTE_WNS_LIMIT=-1`` to have a complete top.

.. list-table:: Slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - run
     - after repair
     - global route
     - extracted setup WNS / TNS
     - extracted hold
     - electrical misses (own check, slow)
   * - first routed top
     - +0.272
     - +0.018
     - -2.065 / -46.5
     - +0.020
     - 24 (sign-off)
   * - second, slew limit 0.6 ns
     - +0.354
     - -0.722
     - -4.224 / -28.7
     - -0.044
     - 84

The worst path shows why estimates and extraction part: the select fanout buffer ``place7322``
(``sg13g2_buf_1``) drove 0.51 pF at 2.61 ns, and ``_34471_`` (``inv_4``) 0.42 pF, where placement had
estimated about a fifth of that. A repair on the extracted layout was tried: ``repair_design`` with the
extracted parasitics found 745 slew misses, and after it no setup miss was left, but the incremental
global route of the 6,261 touched nets again stayed in maze routing for 30 minutes and was stopped, so no
database came of it and no script was kept. The remedy remains the one in the first record: a two-level read
with a register between the levels, or a fence that keeps the buffer's flops beside its read register. A
first try of an inclusive region of 503 x 503 um around the buffer's 2,420 named cells moved cells up to
1,007 um in legalization and stopped in ``check_placement``; it was not pursued.

The second top has 48,038 cells (9,618 buffers), 1,302 hold cells (2.04% of the cell area), no
global-route overflow (25.4% of capacity), and no detailed-route or antenna violation after 23 minutes of
detailed routing on eight threads. Its floorplan check passes, and its sixteen chains are listed in
``scan_chains.txt`` (chains 0 to 7 with the lane's lengths, 8 to 15 of 1,140 or 1,141 flops).
