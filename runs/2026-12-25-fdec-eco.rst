Repair after detailed routing of the top
========================================

The third routed top (commit a62ec3f) came out of the flow with no slew or capacitance miss and with setup
and functional hold met at the flow's extraction. Its first full sign-off still failed hold in two test
modes::

   fail hold/scan_shift/fast_1p32V_m40C: -0.023839 ns (at least 0),
        u_reg_port.request_reg/Q to u_reg_port.u_request_sync.stage1_reg/D; 9 of 19727 endpoints miss
   fail hold/scan_capture/fast_1p32V_m40C: -0.023818 ns (at least 0), same path

In test mode the register port's flops take ``clk`` through their clock mux, so the request and held data
paths from them into the core, which are crossings in functional mode, become single-clock paths with a
hold check. The flow times functional mode only, with test mode held low, and never saw them.

The new ``eco`` stage (``flow/fdec/eco.tcl``) runs between detailed routing and fill. A first session
extracts the routed layout with the sign-off's corner scaling. The second reads those parasitics, repairs
slew and capacitance with 20% margin at both corners, repairs hold with 0.06 ns margin, then repairs hold
again with test mode set, and sizes setup only if it misses by less than 0.3 ns. Unchanged cells are locked
around legalization, the wires of nets whose pins changed or moved are taken out, and the incremental global
route and a detailed route with antenna repair finish the stage. It stops on any router violation.

On the third top the stage inserted 54 hold buffers (13 in functional mode, 41 in test mode) and touched 110
nets, in 4 minutes on eight threads.

.. list-table:: Extracted figures of the flow (ns)
   :header-rows: 1

   * - figure
     - routed (before)
     - after the eco stage
   * - slow setup WNS
     - +0.392
     - +0.392
   * - slow hold WNS
     - +0.203
     - +0.204
   * - fast hold WNS (functional)
     - +0.049
     - +0.061
   * - fast hold WNS in scan shift and capture (sign-off)
     - -0.024
     - met (full sign-off of this database)
   * - slew and capacitance misses, slow and fast
     - 0
     - 0

The stage was first developed on the second routed top, which still had its setup miss. There it cleared 63
slew and 7 capacitance misses at the slow corner, the SRAM pin slews at typical and fast corners (a tie cell
moved among its loads and a buffer beside an SRAM output), and the fast hold miss of -0.044 ns, for 124
inserted cells and 264 nets. Antenna repair ahead of the detailed route was tried there and dropped, since it
stopped the router with DRT-1231 on a pin that a diode blocked. The stage has no recovery from that error.
