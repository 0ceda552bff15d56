Y reorder buffer read in two levels
===================================

Every failing path of the first two routed tops ended in the Y reorder buffer's output register
(``u_spectrum_buffer``), after a one-cycle and-or read of 64 words of 36 bits whose flops the placer spreads
across the spine. The flow could not mend it: buffering the select nets only moved the miss, and an
extracted repair stalled in incremental global routing (second routed top record).

The read was split in the RTL without a change of latency. The feed now gives the buffers the address one
cycle ahead, from the next state of its word counter. A one-hot select flop beside each word picks one word
of its group of eight into a group register, and the group select, a cycle later, picks one of the eight
group registers. The words are read a cycle earlier than before, which the Y hand-off's margin of 49 cycles
allows. The tail and READ return buffers keep their binary read, with the early address registered twice, so
their timing is unchanged. The bench passes all 12 runs with the same 320 cycles a pair-block, coverage is
96.8% of lines and 93.3% of branches, and the mutants are caught as before (27 of 30, 17 of 20).

The top was then built from synthesis with the flow of the second record, unchanged.

.. list-table:: Slow corner setup WNS and fast corner hold WNS (ns), flow reports
   :header-rows: 1

   * - stage
     - second routed top
     - third routed top
   * - after repair (placement parasitics)
     - +0.354
     - +0.412
   * - global route estimate
     - -0.722
     - +0.266
   * - extracted, setup
     - -4.224
     - +0.392
   * - extracted, hold (fast)
     - -0.044
     - +0.049

The worst extracted path is now in the transform core's twiddle multiplier
(``u_fft_core.u_twiddle2.two_im[2]_reg`` to ``imag_sum[19]_reg``, depth 44), followed by the reference
input port into ``reference_head_i`` (+0.413). Global routing used 21.2% of capacity with no overflow, and
detailed routing with antenna repair took 911 s on eight threads with no violation left. The third top has
48,711 cells and 1,046,201 um2 of cell area, with 703 hold buffers.

These are the flow's own figures. The sign-off of this database is in its own record.
