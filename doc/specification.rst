========================
Bogan-FDEC specification
========================

Bogan-FDEC is the frequency-domain echo canceller bank of a satellite hub modem. The hub transmits and
receives on one carrier for up to eight duplex pairs, and each pair has a partitioned-block, overlap-save
LMS filter that adapts in the frequency domain. The filter uses 64-point transforms and 32 new samples a
block, and it spans 128 taps in four segments of 32. The block is built in IHP SG13G2 and runs at 150 MHz
(6.666 ns) at the slow corner (1.08 V, 125 C). Releases 1.0 to 1.3.1 are the 135 MHz grade (7.407 ns) of
the same function.

The top level ``fdec`` contains one transform pipeline shared by all pairs, the error subtraction, the block
scheduler, the two sample buffers and the control and test ports. Four identical lane partitions
(``fdec_lane``, instances ``u_lane0`` to ``u_lane3``) do the per-bin arithmetic, and bin k goes to lane k
mod 4. A pair-block takes five transforms in one frame of 320 cycles. With all eight pairs active this gives
15.0 Msps in all and 1.875 Msps a pair (13.5 and 1.69 Msps at 135 MHz).

Names
=====

The following names are fixed because the sign-off limits use them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - top level and its module
     - ``fdec``
   * - hardened partition
     - ``fdec_lane``, instances ``u_lane0`` to ``u_lane3``
   * - clocks (the SDC name equals the port)
     - ``clk`` core, ``reg_clk`` register port, ``tck`` test access
   * - resets, active low
     - ``rst_n`` core, ``reg_rst_n`` register port, ``tap_rst_n`` test data register
   * - modes
     - ``func``, ``scan_shift``, ``scan_capture``, ``mbist``
   * - sizing parameter
     - ``LANE_MULTIPLIERS`` in ``fdec_pkg``, 2 or 1 complex multipliers a lane
   * - throughput figure
     - the workload run prints ``FIGURE pair_block_cycles N``, signed off as ``bench_pair_block_cycles``
       at most 320

Number formats
==============

All values are two's complement. A complex word is a real and an imaginary part of equal width, and the
operations below act on each part. ``sat_N`` clamps to the range of an N-bit signed number, and ``>>>`` is
an arithmetic shift right, which rounds toward minus infinity.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Quantity
     - Width
     - Weight of one LSB
     - Range or note
   * - sample (reference, received, residual)
     - 16
     - 2\ :sup:`-15`
     - [-1, 1)
   * - core word (transform inputs and outputs)
     - 18
     - 2\ :sup:`-17`
     - [-1, 1)
   * - twiddle factor
     - 16
     - 2\ :sup:`-14`
     - 16384 is 1.0
   * - history spectrum X16
     - 16
     - 2\ :sup:`-15`
     - [-1, 1)
   * - coefficient W and accumulated gradient Wg
     - 24
     - 2\ :sup:`-21`
     - [-4, 4)
   * - filter sum Y, exact products and sum
     - 43
     - 2\ :sup:`-36`
     -
   * - gradient G, exact product
     - 35
     - 2\ :sup:`-32`
     -

Transform core
--------------

The core is a 64-point radix-2\ :sup:`2` single-delay-feedback pipeline in decimation-in-time form. It takes
one complex 18-bit word a cycle in bit-reversed order, so input cycle i carries x[bitrev6(i)], and it gives
its output in natural order, output cycle k carrying X[k]. A new transform can start every 64 cycles with no
gap. Each transform carries a one-bit inverse flag with its first input. The latency from first input to
first output is ``CORE_LATENCY`` in ``fdec_pkg`` (Latencies).

The arithmetic is defined on the array a[i] = x[bitrev6(i)] in three levels L = 1, 2, 3 with S = 4\ :sup:`L`
and Q = S/4. For each group base g (a multiple of S) and each m from 0 to Q-1 the core computes the
following, and X[k] is a[k] after level 3::

   u_r = a[g + r*Q + m]                                 r = 0..3
   v_r = twiddle(u_r, e = m * brev2(r), S)              brev2(0..3) = 0, 2, 1, 3
   p0 = half(v0 + v1)      p1 = half(v0 - v1)
   p2 = half(v2 + v3)      p3 = half(v2 - v3)
   a[g + m]      = half(p0 + p2)
   a[g + 2Q + m] = half(p0 - p2)
   a[g + Q + m]  = half(p1 + J*p3)
   a[g + 3Q + m] = half(p1 - J*p3)

``half(z) = sat18((z + z[1]) >>> 1)``, with z computed one bit wider. This rounds a half to the even
neighbour. A constant round-up adds a bias of about a quarter LSB a step, which the tail correction then
shifts into every bin of the kept taps (design review, R1). Only the difference of 2\ :sup:`17` - 1 and
-2\ :sup:`17` saturates, and it is clamped to 2\ :sup:`17` - 1. J is -j for the forward transform
(J(x + jy) = y - jx) and +j for the inverse (J(x + jy) = -y + jx), and both are exact.
Level 1 has e = 0 and no multiplier. The twiddle multiply is::

   wr = floor(cos(2*pi*e/S) * 16384 + 0.5)
   wi = floor(-sin(2*pi*e/S) * 16384 + 0.5)              inverse: -wi
   re = sat18((ur*wr - ui*wi + 8192) >>> 14)
   im = sat18((ur*wi + ui*wr + 8192) >>> 14)

With e = 0 the result equals u, so the hardware may bypass the multiplier there. Each twiddle multiplier is
a radix-4 Booth multiplier in three pipeline stages. Its weights are read from a table by the word position
and recoded into Booth digits a cycle ahead of the data.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work for each part, real and imaginary
   * - 1
     - 16 Booth rows, two carry-in rows and the rounding and sign-extension constant, reduced by six levels
       of carry-save adders to a sum and a carry row of 34 bits
   * - 2
     - The carry of bits 0 to 13 into bit 14, and bits 14 to 23 and bits 24 to 33 added for both carries in,
       with the overflow of bits 33 to 31 for both
   * - 3
     - The middle and upper sums selected by the carries, and the result saturated to 18 bits

Each radix-2 step halves its result, so the forward core computes DFT/64 and the inverse computes the IDFT
with its 1/64. The pipeline pairs elements 1 and 2 apart in level 1, 4 and 8 apart in level 2 and 16 and
32 apart in level 3, with a twiddle multiplier before levels 2 and 3.

Transforms of a block
---------------------

For block m of a pair, c = m mod 4 is the segment in its constraint turn, the history slot of the new
spectrum and, through c[0], the parity of the gradient accumulator. The five transforms and the lane
operations between them are bit-exact as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Step
     - Direction
     - Definition
   * - T1
     - forward
     - Input x[n] = (reference sample 32(m-1)+n) << 2 for n = 0..63. Output X18[k] goes to the lanes as
       FILTER bins.
   * - FILTER
     - lane
     - X16 = sat16((X18 + 2) >>> 2) is written to history slot c. Y = sum over p = 0..3 of W(p) X16(m-p),
       where X16(m-p) is in slot (c - p) mod 4. Y18 = sat18((Y + 2\ :sup:`15`) >>> 16) returns to the
       top at Y reorder buffer address k.
   * - T2
     - inverse
     - Input Y18[k], read in bit-reversed order. For output n = 32..63, y16 = sat16(2 y18[n]) and
       e16 = sat16(d16 - y16), where d16 is received sample 32m + n - 32. e16 overwrites d16 in
       ``u_rcv_buf`` and is later sent as the residual.
   * - T3
     - forward
     - Input x[n] = 0 for n < 32 and e16(n-32) << 2 for n >= 32. Output E18[k] goes to the lanes as UPDATE
       bins.
   * - UPDATE
     - lane
     - For each p = 0..3 with s = ``cfg_mu_shift``, G = conj(X16(m-p)) E18 (Gr = Xr Er + Xi Ei,
       Gi = Xr Ei - Xi Er), dW = (G + 2\ :sup:`6+s`) >>> (7+s) and W(p) = sat24(W(p) + dW). The updated
       W(c) is copied to ``u_grad`` at {c[0], pair, bin}.
   * - T4
     - inverse
     - Input sat18((Wg + 8) >>> 4), where Wg is the ``u_grad`` word of bin k. The lane forms this value
       and returns it for a READ. Output
       n = 32..63 is the tail, tail18[n-32], kept in the 32-word tail reorder buffer. Output n < 32 is
       dropped.
   * - T5
     - forward
     - Input x[n] = 0 for n < 32 and sat18(tail18(n-32) << 3) for n >= 32. Output T18[k] goes to the lanes
       as CORRECT bins.
   * - CORRECT
     - lane
     - W(c) = sat24(W(c) - (T18 << 7)).

A block whose pair's ADAPT bit was 0 at its commit is frozen. The top then sends E18 = 0 in every UPDATE bin
and T18 = 0 in every CORRECT bin of the block, so UPDATE gives dW = (0 + 2\ :sup:`6+s`) >>> (7+s) = 0 for every
s and CORRECT subtracts 0, and W of all four segments is unchanged bit for bit. FILTER, the history write, T2,
the residual, the ``u_grad`` copy, T4 and T5 run as for any block, and the lanes see the same commands at
the same cycles, so the schedule and every latency are those of an adapting block. The freeze came with
release 1.1. With ADAPT at 0xFF every block adapts, as in release 1.0.

Y18 carries 8Y. The step from y18 to y16, a factor 2 in value and 4 in the weight of the LSB, removes that
factor, so y16 is the circular convolution of the reference with the IDFT of W and its last 32 samples are
the filter output. The step size is mu = 2\ :sup:`4-s` for s = 0 to 15, so s = 0 is the largest step. W(c)
is the segment's accumulated gradient, so T4 and T5 turn the subtraction in CORRECT into the spectrum of
W(c) with its time-domain tail zeroed, and the retained taps keep their 24-bit precision. Each segment is
constrained once in four blocks.

The blocks of one pair run strictly in sequence, because block m's correction is written before block m+1's
T1 starts. The residual of a pair therefore depends only on that pair's two input streams, mu and clears,
and not on the scheduling of other pairs. After ``rst_n`` all memories are zero, so history, coefficients
and the reference ring start at zero and block 0 uses 32 zero samples as its old half.

Operating range
---------------

The number formats limit the signals that the filter can follow. Runs of the bit-exact model
(``model/convergence.py`` and ``model/make_cases.py``) show the following limits.

- Y18 is DFT(echo)/8 and has little headroom. The echo must stay below about -18 dBFS for a white reference,
  and lower for a coloured one, or Y18 clips.
- T4's input sat18((Wg + 8) >>> 4) clips when a component of W exceeds 1.0, although W is stored to
  [-4, 4). The echo path gain of each segment must therefore stay below 1.0 in each component of every bin.
- At the largest step (s = 0) a strongly coloured reference, AR(1) with coefficient 0.9, gives bursts of
  error even in a floating-point filter with one segment constrained a block. Such input needs a smaller
  step.

Lane
====

Each lane holds, for its 16 bins and eight pairs, the coefficients of all four segments, the history of the
last four input spectra and the accumulated gradient of the segment in its constraint turn. With
``LANE_MULTIPLIERS`` = 2 the lane has a 24x16 filter complex multiplier and an 18x16 gradient complex
multiplier. With 1, the value set at the first synthesis (Size), it has a single 24x16 complex multiplier
whose 24-bit operand takes W for FILTER and E18 for UPDATE. Each complex product takes three real
multiplications in two pipeline stages (Lane multiplier). A FILTER or UPDATE bin uses the multiplier in four
consecutive cycles, one for each segment, so bins that arrive at most one every 4 cycles share it without a
stall.

Lane ports
----------

Each data port is registered inside the lane beside its pin. ``scan_en``, ``test_mode`` and ``rst_n`` reach
the lane's flops through buffers.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released by the top's reset synchronizer
   * - ``test_mode``
     - in
     - 1
     - test mode, static
   * - ``scan_en``
     - in
     - 1
     - scan enable, static in each mode
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs, unused in RTL
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs, tied 0 in RTL
   * - ``bin_in_valid``
     - in
     - 1
     - a bin command in this cycle
   * - ``bin_in_kind``
     - in
     - 3
     - ``fdec_pkg::bin_kind_t``: NONE 0, FILTER 1, UPDATE 2, CORRECT 3, READ 4, CLEAR 5
   * - ``bin_in_pair``
     - in
     - 3
     - pair
   * - ``bin_in_bin``
     - in
     - 4
     - lane-local bin index k >> 2
   * - ``bin_in_seg``
     - in
     - 2
     - c of the block
   * - ``bin_in_re``, ``bin_in_im``
     - in
     - 18
     - X18, E18 or T18, unused for READ and CLEAR
   * - ``cfg_mu_shift``
     - in
     - 4
     - s, changed by the top only at a frame start
   * - ``bin_out_valid``
     - out
     - 1
     - a result in this cycle
   * - ``bin_out_re``, ``bin_out_im``
     - out
     - 18
     - Y18 for FILTER, sat18((Wg + 8) >>> 4) for READ
   * - ``status_init_done``
     - out
     - 1
     - 1 once the lane's zero fill after reset has finished and no BIST runs
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts March C- on the lane's four macros
   * - ``bist_done``
     - out
     - 1
     - set when March C- has finished, until ``rst_n``
   * - ``bist_fail``
     - out
     - 4
     - sticky fail per macro until ``rst_n``: bit 3 ``u_grad``, 2 ``u_hist``, 1 ``u_coef1``, 0 ``u_coef0``

FILTER, UPDATE, CORRECT and CLEAR bins lie on a 4-cycle grid. Consecutive bins of these kinds arrive 4 or 8
cycles apart, or at least 11 cycles apart. Two commands on the same pair and bin must be at least 12 cycles
apart. Bins k, k+4 and so on of one transform reach a lane 4 cycles apart, and a window of one kind may
follow a window of another kind directly on the same grid. READ commands come 16 to a lane for each T4, the
lane's bins in bit-reversed order, at most one a cycle. The lane has one command port, so a READ never
shares a cycle with another bin, but it may fall between the bins of a CORRECT window. A READ uses only
``u_grad`` and the output port. It must therefore not arrive 6 cycles after a FILTER bin, whose result
would meet it at the output port, nor 11 cycles after an UPDATE bin or 11 or 12 cycles after a CLEAR bin,
whose ``u_grad`` writes would meet its read. The frame schedule keeps READs far from these cases and two
commands on the same pair and bin at least 33 cycles apart (Lane windows).

A FILTER result is at the output port exactly ``LANE_FILTER_LATENCY`` cycles after its command is at the
input port, and the four-segment accumulate is a one-cycle loop. READ data follows its command by exactly
``LANE_READ_LATENCY`` cycles. Both are package parameters (Latencies). The lane checks both latencies and the
4-cycle grid with assertions.

Every bin kind has a fixed schedule on the four macros. The table gives the cycle in which each access is
presented to the macro, counted from the cycle in which the command is at the lane's input port. No macro
is used in two cycles that are equal modulo 4, so bins on the grid never meet on a macro port, and neither
do bins 11 or more cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 12 24 24 20 20

   * - Kind
     - ``u_coef0``
     - ``u_coef1``
     - ``u_hist``
     - ``u_grad``
   * - FILTER
     - read 2 (segment 0) and 3 (segment 1)
     - read 3 (segment 2) and 4 (segment 3)
     - read 2 and 3, write 4 (slot c)
     -
   * - UPDATE
     - read 2 and 3, write 9 and 12
     - read 3 and 4, write 10 and 13
     - read 2 and 3
     - write 13 (W(c))
   * - CORRECT
     - segment 0 read 2 and write 9, segment 1 read 3 and write 12
     - segment 2 read 3 and write 10, segment 3 read 4 and write 13
     -
     -
   * - CLEAR
     - write 9 and 12
     - write 10 and 13
     - write 4 and 5
     - write 13 and 14
   * - READ
     -
     -
     -
     - read 2

CLEAR zeroes, for its pair and bin, both coefficient words in each coefficient macro, both history words and
both ``u_grad`` parities.

Lane multiplier
---------------

A complex product of an operand a and an input spectrum value x is formed from three real products,
``first`` = (a_re + a_im) x_re, ``second`` = a_re (x_im - x_re) and ``third`` = a_im (x_re + x_im). Its real
part is ``first`` - ``third`` and its imaginary part ``first`` + ``second``. The gradient uses conjugated x.
Its factors are x_re - x_im for ``third`` and x_re + x_im for ``second``, and it subtracts ``second``
instead of adding it, because -x_im - x_re does not fit 17 bits when both parts are -32768.

The multiplier works in the four cycles of a bin's window, one segment a cycle. Its operand stage and its
two product stages follow each other by one cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 28

   * - Stage
     - Cycles
     - Logic
     - Registers
   * - operands
     - 4 to 7
     - source multiplexers, the 25-bit sum a_re + a_im and the two 17-bit sums of x
     - ``shared_re``, ``shared_im``, ``shared_sum``, ``x_re``, ``x_sum``, ``x_difference``
   * - first
     - 5 to 8
     - partial products, three levels of full adders for each slice
     - a sum and a carry word for each slice of each product
   * - second
     - 6 to 9
     - three levels of full adders, one carry-propagate add
     - ``filter_first``, ``filter_second``, ``filter_third``

Cycles are counted as in the macro schedule. The multiplexers select the error or a weight for a, and for x
the bin's value, a history slot or a held slot. Their selects and the conjugation are flops loaded from the
stage flags one cycle earlier, like the gate enables (Clock gating).

The first and second stages load only in their cycles of a filter or update window, each slice's words
through one gate and each product through one (Clock gating). The multiplier's ``GATED`` parameter is
clear for ``make check-multiplier``, which builds the multiplier without the gate cell, and set by the
datapath.

The factor taken from x is extended to 17 bits and cut into slices of bits 0 to 5, 6 to 11 and 12 to 16.
Each bit gives one row, a times that bit with its sign bit inverted, and the row of bit 16 is subtracted as
its complement plus one, so that no row is sign-extended. A constant row in the top slice takes back the
inverted sign bits and adds that one. The first stage compresses the six rows of each slice to a sum and a
carry word. The second compresses the six words of a product to two and adds them in a Kogge-Stone adder.
Each stage therefore holds one compression tree, and only the second a carry-propagate add. The adder's
merges are kept as nets of their own through synthesis, because the synthesis mapper otherwise turns the
prefix tree into a ripple carry. Products are 41 bits wide at 24x16 and 36 bits at 18x16.

At ``LANE_MULTIPLIERS`` = 1 the first stage's words take 500 flops. The flow's synthesis gives the lane
18,698 cells, 10,661 of them in the multiplier, and its repair stage holds 20,421 cells at 52.6%
utilization, with a worst setup slack of +0.116 ns at 6.666 ns. These figures come from commit 45fbde0, built
by ``make BUILD=build THREADS=4 repair-fdec_lane`` and divided into units by ``scripts/report/size_table.py``
on the synthesized netlist and the repair-stage database. ``make check-multiplier`` compares both sizes
with the exact product on corner and random operands.

Frame schedule
==============

A frame is 320 cycles in five slots of 64. Cycle 0 is the frame start, in which the frame's block starts and
T1 issues its first read of the reference ring. Transform inputs are fed in their slot, back to back, and
the first core input of slot s comes at cycle 64s + 4, after the address and data registers of the source
and the core's input register. The cycles below are frame cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 58

   * - Slot
     - Core input cycles
     - Transform
     - Block
   * - 0
     - 4 to 67
     - T1
     - started in this frame
   * - 1
     - 68 to 131
     - T3
     - started in the previous frame
   * - 2
     - 132 to 195
     - T5
     - started two frames back
   * - 3
     - 196 to 259
     - T2
     - started in this frame
   * - 4
     - 260 to 323
     - T4
     - started in the previous frame

The cycles of a block are counted from its own frame start and run on through the two frames that follow
(320 to 959). Its transforms take their first core input at cycles 4, 196, 388, 580 and 772, which are slots
0, 3, 6, 9 and 12 of its count. The bins go out to the lanes as the core produces them, bin k to lane k mod
4. Reads from memories for T1 and T3 and the reads of the lanes for T4 follow the bit-reversed input order,
and the two natural-order inputs, Y and the tail, pass through register-file reorder buffers of 64 and 32
words. Each data signal to or from a lane is registered in the top beside the lane's pins.

The reorder buffers and the READ return buffer take their read address one cycle ahead, from the next state
of the feed's word counter. The tail and READ return buffers register it twice and read the addressed word
into their output register. The Y reorder buffer's 64 words spread across the spine, so it reads in two
levels: a one-hot select flop beside each word picks one word of each group of eight into a group register,
and the group select, a cycle later, picks one group register into the output register. Its words are read
one cycle earlier than those of the other buffers.

The feed copies its word counter into ``lead_index`` one cycle later and decodes from that register the
source of each core input word, one flop for each source, so that the core input register's select is
driven by flops alone.

Latencies
---------

All latencies are fixed in the RTL. The scheduler derives its event times from ``CORE_LATENCY`` and
``LANE_READ_LATENCY``, so a change of either moves the events with it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Cycles
   * - ``CORE_LATENCY``, first input to first output: input register 1, delay lines 63, butterfly registers
       6, two twiddle multipliers of 3
     - 76
   * - core output to lane input port
     - 1
   * - ``LANE_FILTER_LATENCY``
     - 12
   * - lane output port to Y reorder buffer write
     - 2
   * - reorder buffer or READ return buffer address to core input
     - 3
   * - T2 output of the second sample of a word to its e word written in ``u_rcv_buf``
     - 5
   * - ``LANE_READ_LATENCY``
     - 6
   * - READ at lane input port to READ return buffer write
     - 8
   * - first READ at lane 0's input port to T4's first core input
     - 22
   * - UPDATE at lane input port to ``u_grad`` write
     - 13
   * - CORRECT at lane input port to coefficient write
     - 9 to 13, by segment
   * - core output to tail buffer write
     - 1

Hand-offs
---------

Cycles are counted from the frame start of the block. A write is given in the cycle in which it is presented
to the buffer or macro, and a read in the cycle in which its address is presented (for the reorder and READ
return buffers, the cycle after the address comes ahead). The margin is the least
number of cycles, over all words, by which a word's write could come later and still be read. These cycles
and those under Lane windows were logged in the bench runs ``+test=workload`` and ``+test=converge``, and
the correction rows cover blocks of all four segments.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Hand-off
     - Written
     - Read
     - Margin
   * - Y, from FILTER to T2 (Y reorder buffer)
     - 95 to 158
     - 193 to 256
     - 48 (bin 56), since this buffer reads its words a cycle earlier
   * - e, from the error unit to T3 (``u_rcv_buf``)
     - 310 to 340
     - 386 to 448
     - 57 (e24 and e25)
   * - Wg, from UPDATE to READ (``u_grad``)
     - 478 to 541
     - 560 to 632
     - 34 (bin 56)
   * - Wg, from READ to T4 (READ return buffer)
     - 566 to 638
     - 577 to 640
     - 2 (T4 input 25)
   * - tail, from T4 to T5 (tail buffer)
     - 689 to 720
     - 770 to 832
     - 63 (tail24)
   * - correction, from CORRECT to the pair's next FILTER (``u_coef0``, ``u_coef1``)
     - 858 to 925
     - from 1,043
     - 182
   * - correction, to the write-back deadline
     - by 925
     - 2,560
     - 1,635

The write-back deadline counts from a block's T1 to its correction and equals the spacing of one pair's
blocks at full load. The RTL checks it with an assertion. A pair can start a block at most every third
frame, which is ample because a pair at full load gets one frame in eight. The residuals of a block leave
from about cycle 346, after the error unit has written all 32 of them.

Lane windows
------------

Within a frame the lane input ports carry the FILTER window of slot 0, the UPDATE window of slot 1 and the
CORRECT window of slot 2 back to back, each bin of a lane 4 cycles after the last. The table gives the
windows in frame cycles at the lane input ports, and the FILTER results at the output ports.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Window
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - FILTER bins (slot 0)
     - 81 to 141
     - 82 to 142
     - 83 to 143
     - 84 to 144
   * - FILTER results at the output port
     - 93 to 153
     - 94 to 154
     - 95 to 155
     - 96 to 156
   * - UPDATE bins (slot 1)
     - 145 to 205
     - 146 to 206
     - 147 to 207
     - 148 to 208
   * - CORRECT bins (slot 2)
     - 209 to 269
     - 210 to 270
     - 211 to 271
     - 212 to 272
   * - READ commands (T4)
     - 238 to 258
     - 279 to 294
     - 260 to 278
     - 295 to 310

T4 takes its input in slot 4 in its input order: 16 words from lane 0, then lane 2, lane 1 and lane 3, each
lane's bins in bit-reversed order. The CORRECT window of slot 2 still takes one cycle in four at each lane
when the READs must start. The top therefore issues the READ commands from cycle 237 in T4's order, one a
cycle, and holds a READ back in any cycle in which its lane receives a window bin. The windows run on the
same cycles in every frame, also in slots without a block, so the READs fall on the same cycles in every
frame. A 12-word READ return buffer keeps the returned words until the core takes them, and a place is
written again with a margin of 4 cycles after its word has been read. The number of READs held back
follows the phase of the windows, which moves with ``CORE_LATENCY``, so both margins of this buffer must be
measured again whenever that latency changes. Every READ comes at least 33 cycles after its lane's last
UPDATE bin and 94 cycles before its lane's next FILTER bin, so none of the READ exclusions of the lane can
occur.

Scheduler
=========

At each frame start the scheduler picks, in round-robin order after the last started pair, the first pair
that is eligible or has a clear pending. A pair is eligible when all of the following hold:

- its reference block is complete (32 new samples in the ring),
- the received half for the block is full,
- its previous block's correction has been written,
- CONTROL.enable is 1,
- the memories are ready (zero fill done, no BIST).

A pending clear waits for the pair's previous correction and for the memories, but not for samples or
enable. The scheduler takes the conditions at cycle 316, picks at cycle 317 and commits at cycle 318, when
the blocks in flight move on by one frame. The step size for the lanes is loaded at cycle 319 and holds for
the whole of the next frame. A clear counts as the pair's turn in the round-robin order. After ``rst_n`` the
search starts at pair 0. If no pair qualifies, the frame's slots 0 and 3 stay idle, and the slots of blocks
already started run as scheduled.

Each block in flight carries a frozen flag beside its pair and segment. The flag is loaded at the commit
with the inverse of ``adapt[pair]`` as the register bank holds it in cycle 318, and moves on with the
block's other context at each later commit, so the three blocks in flight (counts up to cycle 959) each keep
their own. A register write performed in cycle 318 itself takes effect at the end of that cycle and acts
from the pair's next commit. In cycles 143, 207 and 271 the scheduler loads a select flop with the flag of
the block whose UPDATE window (slot 1) or CORRECT window (slot 2) starts in the next cycle, and with 1 for
the FILTER window and idle cycles. The select drives one AND gate a data bit on the core output ahead of the
fan-out to the four lane buses, so only that gate enters the data path and no pipeline stage is added. READ
commands in the CORRECT window may carry zero data, which the lanes do not use. A clear runs in slot 0 and is
never zeroed. The frozen flag and the select came with release 1.1.

A block's correction counts as written at cycle 912 of its count (cycle 272 of its third frame), when its
last CORRECT bin reaches its lane. The pair can therefore be picked again in that frame, and its next block
starts at cycle 960 of the count at the earliest.

A clear runs in place of a block. In the frame's FILTER window the top sends CLEAR bins for the pair (16 a
lane, one every 4 cycles), and the lanes zero the pair's coefficients, history and accumulators. The sample
buffers are untouched, so the block that was waiting runs normally later. Its residual is then e = d,
because W and the history are zero.

Buffers
=======

The reference buffer ``u_ref_buf`` holds a 64-sample ring for each pair, the old half and the block being
filled. Samples of block m+1 are written only after block m's T1 has read the ring. The received buffer
``u_rcv_buf`` holds two 32-sample halves for each pair, and block m uses half m mod 2. A half holds d and
then e, and it is free again only when the residual port has sent its 32 residuals and T3 has read them.

Each input port has a two-word input buffer, a head word and a spare behind it. Its ready output is a flop
that is 1 while the buffer can take a word, so a port can accept one word every cycle while there is room.
A word leaves the input buffer when its pair's memory has room. The reference side writes its head word into
``u_ref_buf`` in any cycle in which T1 does not read the ring. The received side moves its head word into a
write stage, which writes it into ``u_rcv_buf`` in a free cycle of the macro port. On that port the T3 reads
and the error unit own their cycles, and writes from the input and reads for the residual port share the
other cycles, taking turns when both wait. The admission rule and the rates as seen at the ports are in the
interface specification, Streams.

The residual port's registers take ``res_ready`` as their last select, since it arrives late from its port.
For each of them the next value with ``res_ready`` high and with it low is formed from registers alone, and a
kit multiplexer (``sg13g2_mux2_1``) for each bit picks one. Synthesis would otherwise fold ``res_ready`` into
one load enable for all of them, ahead of its fan-out tree.

Memory maps
===========

All 18 macros have 8-bit addresses. A lane has four, the top two.

.. list-table::
   :header-rows: 1
   :widths: 16 12 34 38

   * - Macro
     - Size
     - Address
     - Data
   * - ``u_coef0``
     - 256x48
     - {pair[2:0], bin[3:0], seg[0]}, segments 0 and 1
     - {W_im[23:0], W_re[23:0]}
   * - ``u_coef1``
     - 256x48
     - as ``u_coef0``, segments 2 (seg[0] = 0) and 3 (seg[0] = 1)
     - {W_im[23:0], W_re[23:0]}
   * - ``u_hist``
     - 256x64
     - {pair[2:0], bin[3:0], slot[1]}
     - [31:0] slot with slot[0] = 0, [63:32] slot with slot[0] = 1, each {im16, re16}
   * - ``u_grad``
     - 256x48
     - {parity, pair[2:0], bin[3:0]}
     - {im24, re24}
   * - ``u_ref_buf``
     - 256x64
     - {pair[2:0], position[4:0]}
     - [31:0] ring position j, [63:32] ring position j+32, each {q16, i16}
   * - ``u_rcv_buf``
     - 256x64
     - {pair[2:0], half, word[3:0]}
     - [31:0] sample 2w, [63:32] sample 2w+1 of the half, each {q16, i16}

In each {q16, i16} half word, bits [15:0] hold the in-phase part and bits [31:16] the quadrature part. The
ring position of a reference sample is its index mod 64, so block m of a pair lives in half m mod 2 of the
pair's words (bits [31:0] for even m). T1 reads word bitrev5(t) in cycle 2t of the frame and feeds the old
half first, which gives x[bitrev6(2t)] and x[bitrev6(2t+1)], consecutive inputs of T1. Block m of a pair
uses the 16 words of its ``u_rcv_buf`` half m mod 2, and the error unit writes each word of e over the word
of d that it was computed from.

Memory controller
=================

A memory controller in the top owns the mode of the SRAMs. After ``rst_n`` is released the top and each lane
write zero to all 18 macros in parallel through the macros' BIST ports, each lane filling its four macros
itself. Each engine is busy for 260 cycles (256 writes and four cycles that fence A_BIST_EN). A lane raises
``status_init_done`` 262 cycles after its ``rst_n`` is released. STATUS.init_done rises when the top's fill
is done and all four lanes show ``status_init_done``, and the ready outputs follow. While the fill runs the
ready outputs and ``res_valid`` are 0.

A per-pair clear (the CLEAR register) zeroes the pair's coefficients, history and accumulators in place of
the pair's next block, as described under Scheduler.

BIST is a March C- engine in each lane for its four macros and one in the top for its two, run at 150 MHz.
The sequence is up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, which keeps each engine busy for
2,564 cycles. The start bit of the test data register crosses into ``clk`` through one ``fdec_sync`` whose
reset value is 1, and BIST starts only on a 0-to-1 change of its output. A start bit left at 1 therefore does
not restart BIST after ``rst_n``. On a start the controller stops the scheduler and holds the ready outputs
and ``res_valid`` at 0. It launches the engines once every zero fill has finished and at least 8 cycles after
the hold began, so that the datapath has dropped its macro enables. A_BIST_EN changes only with every macro
enable low for one cycle before and after, as the SRAM datasheet requires. BIST destroys the contents, so
``rst_n`` must follow it, and the memories count as not ready from the start until ``rst_n``.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 16 56 14

   * - Clock
     - Frequency
     - Domain
     - Uncertainty
   * - ``clk``
     - 150 MHz
     - core, lanes, register bank
     - 220 ps setup, 3% in ``scan_shift``
   * - ``reg_clk``
     - 50 MHz
     - register port half of the crossing
     - 3%
   * - ``tck``
     - 20 MHz
     - test data register
     - 3%

The three clocks are asynchronous to each other. Hold uncertainty is 50 ps on all clocks. The register port
crosses into ``clk`` through a level request and a level acknowledge, each in two flops, with address, write
and data crossing as qualified data. BIST start crosses into ``clk`` through one ``fdec_sync``, and BIST
done crosses into ``tck`` through another and one more flop. BIST fail crosses as data, taken at the first
``tck`` edge after the synchronized done rises and held while done stays 1. The core sets fail no later than
done and changes neither until ``rst_n``, so a capture that sees done at 1 sees the final fail beside it.
Each path between ``clk`` and ``reg_clk`` or ``tck`` is bound to 6.0 ns in the constraints, less than one
``clk`` period. A change launched at a rising edge of one clock is therefore taken at the first or the second
rising edge of the receiving clock after it, by the phase of the clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 14 36

   * - Mode
     - ``clk`` period
     - test_mode
     - scan_en
     - Register-port domain
   * - ``func``
     - 6.666 ns
     - 0
     - 0
     - ``reg_clk``
   * - ``scan_shift``
     - 40 ns
     - 1
     - 1
     - ``clk``
   * - ``scan_capture``
     - 6.666 ns
     - 1
     - 0
     - ``clk``
   * - ``mbist``
     - 6.666 ns
     - 0
     - 0
     - ``reg_clk``

Scan enable and test mode come from the test data register's update stage and are static in each mode, so
the constraints set them by case analysis. In test mode a clock mux wrapper (``fdec_clock_mux``) puts the
register-port domain on ``clk``, and the reset synchronizers are bypassed so that each reset comes straight
from its pin. The mux is not glitch-free, so ``rst_n`` and ``reg_rst_n`` are held asserted whenever test
mode changes.

Clock gating
============

Registers on ``clk`` that load in only some cycles are clocked through ``fdec_clock_gate``, a wrapper of the
latch-based ``sg13g2_slgcp_1``, one gate for each group of at least eight flops that share a load enable.
The gate's test enable is the scan enable (the lane's ``scan_en`` pin, and in the top the test data
register's output), so scan shift clocks every flop. A gate carries at most 64 flops in a lane and 512 in
the top, so that one driver and one or two levels of leaves fit under it in the tree.

A gated register loads in exactly the cycles in which it loaded through its hold multiplexer before the
gate was added. The gate's enable is the old load select, computed one cycle ahead and held in a flop, so
that the ``GATE`` pin is driven by a flop or one gate and settles early, since the gate is clocked ahead of
its registers by its own branch of the tree. A register that loaded in every cycle is gated where its
source can change only in known cycles: a memory's read-data register loads in the cycle after the read
strobe, and a delay line loads in the cycles after its input loads. Gates of registers with an
asynchronous reset also open while the reset is asserted and in the cycle after it, so that the registers
take their reset value in simulation, where a reset that is low from time zero brings no edge.

.. list-table:: Gated groups
   :header-rows: 1
   :widths: 16 44 12 28

   * - Level
     - Registers
     - Flops
     - Enable
   * - lane
     - ``value``, ``bin_early``, ``pair_early``, ``segment_early``; ``*_middle``; ``*_late``
     - 45, 9, 9
     - bin accepted at stages 1, 5, 9
   * - lane
     - ``hist_read_data``, ``coef0_read_data``, ``coef1_read_data``, ``grad_read_data``
     - 64, 48, 48, 48
     - macro read, functional or BIST, one cycle before
   * - lane
     - ``hist_write_data``, ``coef0_write_data``, ``coef1_write_data``, ``grad_write_data``
     - 34, 48, 48, 48
     - the write window's stage
   * - lane
     - ``weight``, ``weight_delay`` (three words), ``weight_hold``
     - 48, 3 x 48, 48
     - ``weight_at`` stages, delayed along the line
   * - lane
     - ``slot_hold_first``, ``slot_hold_second``, ``error``, ``correction``, ``read``, ``step``,
       ``accumulator_re``, ``accumulator_im``, ``grad_capture``
     - 32, 32, 36, 36, 36, 60, 43, 43, 48
     - the window stage that loads each
   * - lane
     - ``slice_sum`` and ``slice_carry`` of each slice of each product; ``filter_first``, ``filter_second``,
       ``filter_third``
     - 9 x 54 to 57, 3 x 41
     - a filter or update window at the multiplier's first or second stage
   * - lane
     - BIST sequencer
     - 26
     - BIST running or starting
   * - top
     - reorder-buffer and tail-buffer words
     - 3,760 in 108 words
     - word write (unchanged from release 1.0)
   * - top
     - spectrum buffer group registers
     - 8 x 36
     - read or write of the group
   * - top
     - lane bus results, bin router result
     - 4 x 36, 36
     - result valid
   * - top
     - egress buffer words and queue
     - 2 x 64, 64
     - word write, push
   * - top
     - received and reference read data, received write data and stage, reference sample
     - 64, 64, 66, 81, 32
     - macro read one cycle before, error write, stage load, head load
   * - top
     - register bank access and ``BLOCKS``, scheduler commit and pick contexts, error unit odd error
     - 77, 32, 43, 21, 32
     - access, block start, frame cycles 315 to 317, step
   * - top
     - BIST sequencer
     - 26
     - BIST running or starting

A lane gates 1,704 of its 2,074 flops behind 38 gates (repair stage of commit 32a7597), and the top 4,958 of
its 9,527 behind 135. With the multiplier's stages gated a lane draws 20.01 mW at the workload, 2.22 mW of it
in those stages' 623 flops (``signoff --only power``, typical corner, on the layout of commit 32a7597).

Some registers stay on free branches. Only registers on ``clk`` are gated, and never the test data register,
which drives the scan enable and must hold on the TAP's Exit1-DR edge while the scan enable is high.
Registers at the ports stay free, since the port budgets count from the free registers' mean arrival. So do
the launch and capture registers of each level's worst paths: the lane multiplier's operands (``shared_*``
and the x operands with the multiplier's ``b_*``), and the top's twiddle multipliers and ``lead_index``.
The multiplier's two stages are gated, because their gates' arrivals lie within the free registers' range,
in one slice 0.01 ns after it at the fast corner (repair stage of commit 32a7597). A gate comes in one size, and behind it the x operands launched 0.26 ns after
the registers that capture their products. The transform core's delay lines shift in every cycle of a
transform, and the core has a transform in flight nearly all the time, so they are not gated.

Resets
======

Each reset asserts asynchronously. Outside test mode ``rst_n`` and ``reg_rst_n`` are released through
``fdec_reset_sync`` (two flops) in each clock domain that they reach, and ``tap_rst_n`` acts directly on the
test data register, its release timed as a ``tck`` input.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect when asserted alone
   * - ``rst_n``
     - Clears the core and the lanes: datapath, scheduler, input buffers, memory controller and register
       bank. Through a reset synchronizer into ``reg_clk`` it clears the request and ``reg_ack`` at each
       ``reg_clk`` edge, from the first edge after the assertion until the synchronized release. A flag
       that marks a request already acknowledged is kept, so a request still held after its ``reg_ack`` is
       not performed again. The BIST start synchronizer goes to 1. After release the memories are zero-filled.
   * - ``reg_rst_n``
     - Clears the ``reg_clk`` half of the crossing except the address, write and data flops, which load
       only while the crossing is idle. Synchronized into ``clk``, it clears the core half of the crossing
       as a synchronous clear, except the core's own copy of address, write and data, which it loads when it
       takes a request. Registers, streams and memories keep running.
   * - ``tap_rst_n``
     - Clears the test data register's shift and update stages, so scan enable, test mode and BIST start
       go to 0. Nothing else is reset.

No port accepts a transfer while the logic behind it is in reset. The stream ports hold the ready outputs
and ``res_valid`` at 0 while the core is in reset and through the zero fill. ``reg_ack`` changes only at
``reg_clk`` edges, except that ``reg_rst_n`` clears it at once. It is 0 while ``reg_rst_n`` is asserted and,
after an assertion of ``rst_n``, from the first ``reg_clk`` edge until both halves of the crossing are out of
reset.

The minimum assertion of ``rst_n`` and ``reg_rst_n`` is 8 cycles of the slower of ``clk`` and ``reg_clk``,
which is 160 ns. A reset of one domain reaches the other through its two-flop reset synchronizer, and a
request or acknowledge level in flight leaves its synchronizer at the second or the third edge of its
receiving clock after the edge that launched it. The count is built up as follows.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Item
     - Slower-clock cycles
   * - first edge after an assertion at any phase, and the core half's synchronous clear
     - 2
   * - reset synchronizer into the other domain
     - 2
   * - request level through the ``clk`` synchronizer, at most three ``clk`` edges
     - 1
   * - acknowledge level through the ``reg_clk`` synchronizer, at most the third edge after its launch
     - 3
   * - minimum assertion
     - 8

The minimum assertion of ``tap_rst_n`` is 4 ``tck`` cycles (200 ns), which covers the two-flop synchronizer
of BIST done, the flops that hold done and fail in ``tck`` and the update stage.

Lane port budgets
=================

A lane data port is registered inside the lane beside its pin and in the top beside the lane's pins. Each
side of a pin therefore owns one register-to-pin segment, and the register-to-register path across the pin
is shared between the two. Each side is given 40% of the period less setup uncertainty for its wire and
logic. The remaining 20% is kept for skew between the two port registers and for the difference between the
lane's timing model and its layout. The lane's constraints give each input and output the other side's
share, rounded up to the half nanosecond, counted from the mean clock arrival at the lane's port registers.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Quantity
     - Figure
   * - register-to-register path across a pin (6.666 ns less 0.220 ns)
     - 6.446 ns
   * - share of each side, 40%
     - 2.578 ns
   * - reserve, 20%
     - 1.289 ns
   * - input delay on lane inputs, the top's share rounded up
     - 3.0 ns
   * - output delay on lane outputs, the top's share rounded up
     - 3.0 ns
   * - left at sign-off for the lane's segment
     - 3.446 ns

The minimum input and output delays are 0 ns. ``rst_n`` takes the input budget of a data port because its
release is a register-to-register path across the pin. ``scan_en`` and ``test_mode`` are constant in each
mode. In ``scan_shift`` the lane's scan ports take half of the 40 ns period each way, because the top gives
its scan ports 16 ns and routes the chains across the spine to the lanes. In the other modes they take the
data budget.

Floorplan
=========

Lane outline
------------

A lane is drawn as the north-west instance. ``u_coef0`` and ``u_coef1`` line the north edge with their pins
facing south (R0). ``u_hist`` lines the west part of the south edge with its pins facing north (MX).
``u_grad`` stands rotated on the east edge with its pins facing west (R270). The multipliers sit in the
middle beside these pins. The lane pins are on the south edge at the east end, below ``u_grad``.

The coefficient row sets the width, and the aspect target of 1.4:1 sets the height. Widths fall on the 0.48
um track pitch and heights on the 3.78 um row grid.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Quantity
     - Figure
   * - 256x48 macro
     - 596.48 x 118.78 um
   * - 256x64 macro
     - 784.48 x 118.78 um
   * - coefficient row, two 256x48 and their 20 um halos between them
     - 1,232.96 um
   * - lane width, with a 47.84 um channel between the coefficient macros and 4.80 um core margins
     - 1,250.40 um
   * - lane height at 1.4:1, with 3.78 um core margins
     - 892.08 um
   * - core area, 1,240.80 x 884.52 um
     - 1,097,512 um\ :sup:`2`
   * - macro area, three 256x48 and one 256x64
     - 305,730 um\ :sup:`2`
   * - cells and macros at 52% of the core
     - 570,706 um\ :sup:`2`
   * - standard-cell area left at 52%
     - 264,976 um\ :sup:`2`
   * - cells and macros from the first synthesis at ``LANE_MULTIPLIERS`` = 1, an estimate
     - about 566,000 um\ :sup:`2` (51.6%)

Utilization counts standard cells and macros over the core area. The lane's content from the first synthesis
stays near 52% of this smallest outline, so the outline is kept. The figure is an estimate from synthesis,
before scan insertion, clock tree and hold buffers.

Top outline
-----------

The lanes sit 2x2 around a horizontal spine of top logic, with a plain channel of at most 40 um between the
east and west lanes. The other instances are mirrored from the north-west one (north-east MY, south-west MX,
south-east R180), so all four lanes' pins meet the transform core at the die centre. From west to east the
spine holds the ingress registers, ``u_ref_buf``, the transform core with the reorder buffers, ``u_rcv_buf``
with the error unit and the egress registers. The register bank and the test data register sit under the
north channel.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Quantity
     - Figure
   * - die width, two lanes and one channel (2 x 1,250.40 + 40 um)
     - 2,540.80 um, about 2.55 mm with edge clearance
   * - top content estimated in the plan review, cells and two 256x64
     - 668,000 to 762,000 um\ :sup:`2`
   * - spine height for the lower estimate at 52% (668,000 / (0.52 x 2,550))
     - 504 um, about 0.5 mm
   * - spine utilization for the upper estimate
     - 60%
   * - die height, two lanes and the spine (2 x 892.08 + 500 um)
     - 2,284.16 um, about 2.3 mm with edge clearance

Both outlines are confirmed from the first synthesis. The floorplan scripts compute them from the synthesized
netlist. The lane's core holds its cells, with 8% added for the tree and repair, and its macros at 52% and
1.4:1. The spine holds the top's own cells and its two macros at 55% of the core width. The top's own cells
came to about 2.3 times the plan's estimate, so the spine and the die are taller than above. The frozen RTL
gives these outlines:

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Quantity
     - Figure
   * - lane die
     - 1,272.00 x 910.98 um, 1,158,765 um\ :sup:`2`
   * - lane core
     - 1,262.40 x 903.42 um, 1,140,477 um\ :sup:`2`
   * - lane utilization, placed and routed
     - 51.7% and 54.1%
   * - spine between the north and south lanes
     - 824.04 um
   * - die
     - 2,634.72 x 2,736.72 um, 7,210,479 um\ :sup:`2`
   * - top core
     - 6,811,439 um\ :sup:`2`

The ports are placed by group.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge
   * - reference and received streams
     - west, at the spine
   * - residual
     - east, at the spine
   * - register port and test access
     - north, through the north channel
   * - ``clk``
     - north, at the end of the channel between the north lanes, above the clock trunk
   * - ``rst_n``
     - north, at the centre
   * - scan
     - south, through the south channel

Compact outline
---------------

The compact outline is a derivative of the same netlists for hubs that need a smaller die. It departs from
the Statement of Work's outline (lanes of about 1.4:1 at 52%) by design, and the standard outline above
keeps meeting that target in every release. Its levels are ``fdec_lane_compact`` and ``fdec_compact``,
with their own limits, sign-off configurations, build folders and hand-off views. Function, register map,
port budgets, routing layers, pin edges and supply rules are those of the standard outline.

Both outlines are drawn by the same floorplan scripts. Each outline file sets the content and utilization
from which the core follows, and the core's width is rounded up to whole sites and its height to whole
rows. The compact lane's core holds release 2.0's routed content at 65%.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Quantity
     - Figure
   * - routed lane content of release 2.0, cells and macros
     - 297,371 + 305,730 = 603,101 um\ :sup:`2`
   * - core area at 65%
     - 927,848 um\ :sup:`2`
   * - lane core at 1.4:1, in whole sites and rows
     - 1,140.00 x 816.48 um, 930,787 um\ :sup:`2`
   * - lane die, with 4.80 and 3.78 um core margins
     - 1,149.60 x 824.04 um, 947,316 um\ :sup:`2` (goal 950,000)
   * - routed top content of release 2.0, cells and two 256x64
     - 992,564 + 186,360 = 1,178,924 um\ :sup:`2`
   * - top core width, two lanes and a 30.24 um channel
     - 2,329.44 um
   * - spine at 65% of that width, in whole rows
     - 778.68 um (824.04 um in the standard outline)
   * - die, with 30.24 and 45.36 um core margins
     - 2,389.92 x 2,517.48 um, 6,016,576 um\ :sup:`2` (goal 6,050,000)

At 1,140 um the coefficient row (1,233 um with halos) fits no edge, so the lane's macros stand in a
pinwheel, each from its own corner with its pins facing the lane logic. Drawn as the north-west instance,
``u_coef0`` stands on the west edge from the south-west corner (R90, pins east), ``u_coef1`` lines the
south edge east of ``u_coef0``'s halo (MX, pins north), ``u_hist`` lines the north edge from the
north-west corner (R0, pins south) and ``u_grad`` stands on the east edge from the north-east corner
(R270, pins west). The macros keep their 20 um halos, none of which overlap, so the pinwheel needs no
placement blockage. Both turned macros have their Metal4 supply strips east to west and take the stepped
macro grid, in which TopMetal1 crosses the strips every 36 um.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Macro
     - Orientation
     - Lower-left corner from the core's, and extent
   * - ``u_coef0``
     - R90
     - 0, 0; 118.78 x 596.48 um
   * - ``u_coef1``
     - MX
     - 158.88, 0; 596.48 x 118.78 um
   * - ``u_hist``
     - R0
     - 0, 695.52; 784.48 x 118.78 um
   * - ``u_grad``
     - R270
     - 1,020.96, 219.24; 118.78 x 596.48 um

The south-east corner of the core, 364.64 x 199.24 um inside the halos, stays free for the lane pins and
the multiplier's boundary registers. The lane pins keep the standard lane's places on the south edge (x
from 829.92 to 1,079.52 um), which lie within that corner, so the four lanes' pins still meet the
transform core at the die centre. The other lane instances, the 2x2 arrangement, the spine's order, the
30.24 um channels, the pin edges and the clock entry are those of the standard top. Each top pin keeps its
edge and its offset from the middle of that edge, so a north or south pin's x is 122.40 um less than in the
standard top and a west or east pin's y is 109.62 um less.

The supply taps keep their places relative to the die: on the TopMetal2 fingers nearest the north and the
south edge at a quarter and three quarters of the width, and on the finger nearest the centre. The spare
groups keep their count in the RTL (21 a lane, 52 in the top) on a finer grid, 170 um in the lane and
175 um in the top where the standard outline uses 200 um, so that every row stays within 150 um of a
group.

Two flow settings differ from the standard outline. A tie's loads are grouped within 150 um, since the
turned macros put tied pins 900 um apart in one band. The compact lane's sizing recovery stops at 0.40 ns
where the standard lane's stops at 0.22 ns, because its denser routing read up to 0.29 ns worse after
extraction than the placement estimate.

Power
=====

Power is measured by the sign-off's power check: the bench's workload run is simulated on the final
netlist, and the power of every instance follows from that activity with extracted parasitics at the
typical corner (1.2 V, 25 C).

At 150 MHz the goal is 169.9 mW at the workload, release 1.2's 152.9 mW scaled by 150/135, which is the
same energy a pair-block. Release 2.0 draws 162.01 mW (its record sign-off of both levels), against
149.78 mW for release 1.3.1 at 135 MHz, so a pair-block takes 1.080 uJ where it took 1.109 uJ.

.. list-table:: Power at the workload (mW), release 2.0 against release 1.3.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.3.1, 135 MHz
     - Release 2.0, 150 MHz
     - Scaled by 150/135
   * - a lane
     - 19.21
     - 19.95
     - 21.35
   * - the top's own logic and its two SRAMs
     - 72.94
     - 82.21
     - 81.04
   * - the block with four lanes
     - 149.78
     - 162.01
     - 166.42

A lane stays under its scaled figure because its multiplier's stage and product registers are gated
outside the filter and update windows (section Clock gating): without those gates the rebalanced
multiplier's 623 flops ran free and the lane drew 22.25 mW. The top is 1.2 mW over its scaled figure,
mostly from the twiddle multipliers' conditional sums and the residual port's selects. The figures below
are those of release 1.2. The top counts each lane at the lane's own figure, 18.77 mW, since the lanes'
timing views carry no power. Release 1.2 recovers power by gating the clocks of registers that load in
only some cycles (section Clock gating). The function, schedule, pins and outline are release 1.1's. The
figures come from the release run of release 1.2 (run record *Release 1.2*) and from the release 1.1 run.

.. list-table:: Power (mW)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group and load
     - Release 1.1
     - Release 1.2
     - Change
   * - a lane, workload
     - 22.95
     - 18.77
     - -4.18
   * - the top's own logic, workload
     - 78.15
     - 71.95
     - -6.20
   * - the block with four lanes, workload
     - 169.95
     - 147.03
     - -22.92 (-13.5%)
   * - the block, light load (bench ``bursts``)
     - 130.56
     - 103.19
     - -27.37 (-21.0%)
   * - the block, idle
     - 99.32
     - 61.79
     - -37.53 (-37.8%)

In a lane the flops went from 10.16 to 6.95 mW and the clock network from 3.31 to 2.32 mW, and in the top
from 48.67 to 43.77 mW and from 10.71 to 9.57 mW. Of the flops' share, the clock pins fell from 7.96 to
4.36 mW in a lane and from 26.28 to 21.29 mW in the top. The SRAMs draw what they drew, since their chip
enables already held them in unused cycles, and the transform core, busy nearly all the time, is unchanged.
The light load is the bench's ``bursts`` run, and the idle load an idle run with the clock running and no
stream traffic after the workload's start-up. They have no target.

Sizing recovery runs in the repair stage once timing is met. It downsizes cells on paths with slack, sizes
the last paths up again to the stage's margin, and removes repair buffers left without need by name. The
margins, 0.42 ns in a lane and 0.47 ns in the top with placement parasitics, leave 0.10 ns on the extracted
layout. Neither level had that much slack in release 1.2, so recovery was skipped at both.

Power grid
==========

Lanes route Metal1 to Metal5. Their supply straps are horizontal on Metal5, across the Metal4 supply strips
of the north and south macros, and vertical on TopMetal1, where they form the lane's supply pins. Rotated,
``u_grad`` has its Metal4 strips running east to west, parallel to the Metal5 straps. A macro grid over
``u_grad`` therefore adds vertical TopMetal1 straps at a finer pitch across those strips and steps down to
them through Metal5.

The top routes signals up to TopMetal1 and uses TopMetal2 for supply only. Its straps are horizontal and
drop onto the lanes' TopMetal1 pins. VDD and VSS form interleaved TopMetal2 combs, each with a vertical
trunk that runs through the rail's taps, so that no strap is fed only through a lane. TopMetal2 lines wider
than 5 um keep 5 um apart where they run side by side for over 50 um (TM2.bR), straps and trunks included.

The supply enters at five taps a rail on TopMetal2, where the chip's trunks cross the block: two near the
north edge and two near the south edge, at a quarter and three quarters of the width, and one at the die
centre. These taps are the sources of the IR analysis.

The static drop limit is 2% per rail at 1.25 times the power-virus power, which is 1.6% at the power-virus
power itself. The power-virus load is that of the workload run, in which all eight pairs adapt at the
largest step size on full-scale uncorrelated noise. The figures below come from the release run of
release 1.2. The sign-off measured the power of the routed top at the typical corner with the workload
run's activity and counted each lane as a macro of 18.77 mW, the power that the lane's sign-off of the same
build measured. The top's own logic is the top less its four lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group (mW)
     - Top's own logic
     - Lane
   * - clock network
     - 9.57
     - 2.32
   * - sequential
     - 43.77
     - 6.95
   * - combinational
     - 14.76
     - 3.89
   * - SRAM macros
     - 3.86
     - 5.61
   * - total
     - 71.95
     - 18.77
   * - of which leakage
     - 0.012
     - 0.004

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Load
     - Power (mW)
   * - workload, top's own logic and four lanes at 18.77 mW
     - 147.03
   * - 1.25 times the workload, the load of the drop limit
     - 183.79

Each total agrees within 0.5% with the sum over the sign-off's table of instances. ``make report-tables``
prints both tables from the sign-off reports, and it prints them only from reports that pass. The drop
limit is shared out between the levels:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Drop at the power-virus power
   * - top, from the taps to the lane supply pins
     - 1.0%
   * - lane, from its supply pins to its cells
     - 0.6%

A flat drop check of the whole die holds the sum to 1.6%, because the levels' drops add. The worst current
was expected at the lane multipliers beside the SRAM strips and at the clock buffers massed at the SRAM
banks. With the rebuilt trees the multipliers' windows have the lane's worst drop on both rails, and the
windows of clock buffers at the SRAM banks rank 16th and 19th in a lane and 44th and 54th at the top (run
record *Static drop at the power-virus load and its hot spots by grid revision*).

Clock tree
==========

The insertion delay from the ``clk`` port to each flop and SRAM clock pin, lanes included, is at most 5.1
ns, so that the modulator and demodulator beside the block stay balanced. Scan shift runs on the same tree.

The tree is built by the flow's own clock stage from the placement, the same way at both levels. Sinks
are cut into leaves of at most eight, the kit's fanout limit on clock nets, by halving the longer side of
their bounding box at the share of leaves on each side, so that leaves hold seven or eight sinks. The
leaves' inputs are grouped the same way for the level above, and so on. Each buffer stands at the centre
of the pins that it drives, unless its place is given, and is the smallest that drives its load within
0.22 ns of output slew at the slow corner from a 0.1 ns input slew. The load is the pins' capacitance and
the wire at 0.166 fF/um, taken as 0.6 of the star from the buffer to its pins and never less than their
half perimeter. Clock wires are estimated with Metal4's resistance and capacitance in every stage, which
put the gated lane's leaves within 0.01 ns of their extracted arrival (standard deviation 0.035 ns). The
platform's values read them 0.27 ns late with 0.37 ns of scatter, most of it on the long nets to the roots.

.. list-table:: Buffer limits at the slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Largest load (pF)
     - Used for
   * - ``sg13g2_buf_2``
     - 0.066
     - leaves of seven or eight registers (about 40 fF)
   * - ``sg13g2_buf_4``
     - 0.132
     - leaves of spread registers, second and third levels
   * - ``sg13g2_buf_8``
     - 0.264
     - upper levels, gate drivers, a lane's roots
   * - ``sg13g2_buf_16``
     - 0.528
     - a lane's pin buffer, trunk, hub and branches to the lanes

Sizing by load leaves each buffer between half and all of its cell's limit, so the stage delays differ by
up to 0.25 ns at the slow corner. The levels are therefore balanced from the root down. At each level, a
buffer whose output is more than 0.03 ns later than the level's median is upsized a step, and one as much
earlier is downsized unless its slew would then pass its limit. A cell that drives register, SRAM or block
clock pins is held to 140 ps at the typical corner, the sign-off's 150 ps less 10 ps, and to the kit's
2.507 ns less 10 ps at the slow and fast corners. A cell that drives only other cells of the tree is held
to 0.3 ns at the slow corner. The tree stage loads the typical corner for this. Leaves stop at
``sg13g2_buf_4`` and the second level at ``sg13g2_buf_8``, since a larger leaf loads its parent and slows
its siblings.

A clock gate is a single-strength cell, so it drives one buffer beside it, which drives the group's
leaves. A gate stands where a third-level buffer stands on a free branch, and in the top a gate of more
than eight leaves stands where a fourth-level buffer stands, with a level of its own between its driver
and its leaves, so that gated and free registers sit the same number of stages below the root. The gate's
delay grows less from the fast to the slow corner than a buffer's. After the levels are balanced, a gated
group whose registers arrive outside the free registers' range at the slow or fast corner has its driver
resized, then its leaves, and an early group whose driver is at its smallest gets a buffer before its
gate. At the slow corner a group counts as late from a quarter of the free range below its end. A group
that reads late after it got such a buffer has the buffer taken out once, and is then left as it is, so
that no group swings between the two (release 2.0: the lane's history write group had ended 0.18 ns after
every other group).

A lane's free registers form leaves, second-level and third-level buffers. The third-level buffers, the
gates and a branch buffer beside each SRAM for its two clock pins are grouped under roots of at most
eight, and one buffer beside the ``clk`` pin drives the roots, so that the top sees a light clock pin. The
registers are five stages below the pin and the SRAMs three, so the SRAMs' clock leads by two stages,
because their read paths bind.

The top's clock enters at the north end of the channel between the north lanes. Its wire runs down the
channel, which holds no cells, to the trunk buffer where the channel opens into the spine. The trunk
drives the hub at the middle of the spine and a branch buffer for each pair of lanes, placed between the
pair's ``clk`` pins. The hub drives the fifth-level buffers, one for each part of the spine, and a branch
buffer beside each sample buffer. Every register of the top, gated or free, is six stages below the trunk,
and so is every register of a lane, behind its branch, its pin buffer and its own levels. The sample
buffers' clock leads the registers by four stages. The register port's clock behind its mux and the test
clock ``tck`` get levels of their own in the same way. In test mode the mux takes ``clk`` from the tree
buffer whose arrival lets the port's flops meet the core's registers, through a buffer of its own.

The routed levels of release 1.2 give these arrivals at the slow corner with extracted parasitics
(``scripts/report/clock_tree.tcl`` on a build of the release commit, run record *Release 1.2*). The
lanes' registers meet the top's within 0.1 ns on average, and the whole insertion stays under 2.7 ns.

.. list-table:: Clock arrival at the slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Sinks
     - Arrival (ns)
     - Spread (ns)
   * - top's free registers
     - 4,472
     - 2.22 to 2.55
     - 0.33
   * - top's gated registers, reorder-buffer words included
     - 4,958
     - 2.18 to 2.46
     - 0.28
   * - sample buffers
     - 4 pins
     - 1.29 to 1.35
     - 0.06
   * - lane ``clk`` pins
     - 4
     - 1.08 to 1.10
     - 0.02
   * - a lane's free registers, from its pin
     - 730
     - 1.13 to 1.24
     - 0.11
   * - a lane's gated registers, from its pin
     - 1,081
     - 1.13 to 1.40
     - 0.27
   * - a lane's SRAMs, from its pin
     - 8 pins
     - 0.69 to 0.74
     - 0.05
   * - flat, every flop and SRAM clock pin from ``clk``
     - 16,710
     - 1.29 to 2.55
     - 1.26

Scan
====

All flops except those of the test data register are on scan chains. There are sixteen chains. Chains 2i and
2i+1 go through lane i on its ``scan_in[1:0]`` and ``scan_out[1:0]``, and chains 8 to 15 serve the top. In
RTL the top wires ``scan_in[7:0]`` to the lanes and the lanes' ``scan_out`` to ``scan_out[7:0]``, and ties
``scan_out[15:8]`` to 0. Scan enable and test mode come from the test data register's update stage, and
shift uses the ``scan_shift`` clock. Macros, clock gates (``sg13g2_slgcp_1``), clock muxes and synchronizers
are instantiated through wrappers.

Engineering change of release 1.1
=================================

Release 1.1 adds the ADAPT register and the frozen blocks (Transforms of a block, Scheduler) as an
engineering change on the routed release 1.0 top, since the lanes and the top's layout are signed off. The
release 1.0 RTL, scripts and database stay as they are, and ``make`` still builds them. The RTL, model,
testbench and vector changes are the patch ``eco/release-1.1.patch``, which ``make eco-src`` applies to a copy
of the project in ``build/eco/src``. The patched top is synthesized with the release 1.0 settings. Release
1.0 carries no spare cells, so the change is an all-layer ECO with the base placement frozen. The lanes, their
ports and their layouts are unchanged.

Finding the change
------------------

``flow/eco/cones.py`` compares the release 1.0 netlist of the top with the patched one. Registers, macros,
lanes and the cells that the RTL instantiates keep their names through synthesis, while gates are named by
synthesis, so gates are matched by function. Both netlists are simulated on 16,384 random vectors applied at
the same register outputs and ports. An input of a register, macro or lane has changed when its value
differs between the two netlists or when its cone reaches a new register. Synthesis merges equal registers,
and not always the same ones, so a register found in one netlist alone whose next state equals that of a
register of the other is taken as that register. The pairing is dropped where the patch changes the
register's twin. In release 1.0 the tail buffer's input bits ``tail_write_data[17]`` and ``[35]`` were merged
with bit 17 of the lane bus data registers, which now take the zeroed data, so they return as registers of
their own and the tail words and error unit bits that read them take new cones. The equivalence check of
the sign-off proves the result against the patched netlist.

.. list-table:: The change, from the two netlists
   :header-rows: 1
   :widths: 50 15 35

   * - Item
     - Count
     - Registers
   * - changed register inputs
     - 116
     - 36 lane bus data bits, 64 tail buffer word bits, 8 register read data bits, 8 error unit bits
   * - new registers
     - 14
     - ADAPT (8), frozen flags (3), bin data select (1), tail input bits (2)
   * - cells in their fan-in cones, copied
     - 510
     - synthesis buffers on the way (281) are passed through
   * - nets on the copied cells' pins, with the old nets of the changed inputs
     - 869
     -

The ECO's own sign-off bounds its size from these counts: at most twice the 524 cells and registers added,
and at most twice the 869 nets routed again.

Applying the change
-------------------

``flow/eco/fdec.tcl`` works on the final database of release 1.0. It takes out the fill, creates the new
registers as scan flops and the cone cells, and connects each cone to the nets of the registers and ports
that it reads. A signal that the layout buffers is taken from the buffered copy whose driver is nearest. The
changed register inputs move to their new cones, and the logic left without loads is removed back to the
registers, ports and clock tree (95 cells). Each new cell is placed at the centre of the drivers of its
inputs and the loads of its outputs, a few rounds over, and legalized into free sites with every start cell
locked. The new logic then gets the slew, capacitance and setup repair of placement (60 buffers), and a start
cell that this repair resizes gets its own master back.

The release tree has no free leaf input, and seven second-level buffers with one free output each. The new
registers are grouped by distance, up to eight within 100 um, and each group gets a new ``sg13g2_buf_2``
leaf at its centre, driven from the nearest second-level buffer with a free output. The registers are
therefore six stages below the trunk, as all others. A first grouping by halving, as the tree stage does,
put seven registers spread over 330 um on one leaf, with 0.58 ns of clock slew at the slow corner. Each new
register takes the scan enable of the nearest scan flop, and the fourteen join chain 15 in one run between
``clear_request[1]_reg`` and ``clear_pending[1]_reg``, which lengthens it from 1,185 to 1,199 flops.

The touched nets lose their wires and are routed again incrementally, and the release's own stages then
extract the layout, repair hold with a margin of 0.06 ns (2 cells), route again and fill. The final
database, its netlist, parasitics, chain list and stream come from the release's final stage.

Spare cells and metal revision
==============================

Release 1.3 carries spare cells at both levels and a revision field that a metal change can set, so that
a later change of function needs new metal and via masks only. The function, pins, outline and supply taps
are those of release 1.2.

Spare groups
------------

Each level instances ``fdec_spare_group`` once for every point of its spare grid, as ``g_spare[i].u_spare``
(``SPARE_GROUPS_LANE`` = 21 and ``SPARE_GROUPS_TOP`` = 52 in ``fdec_pkg``). A group holds the following
kit cells, each instanced with ``keep``, since nothing that they drive reaches a port and synthesis would
otherwise delete them.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 25 30 45

   * - Instance
     - Cell
     - Connection
   * - ``u_inv0``, ``u_inv1``
     - ``sg13g2_inv_1``
     - input tied low (``u_tielo0``), output open
   * - ``u_nand0``, ``u_nand1``
     - ``sg13g2_nand2_1``
     - inputs tied low (``u_tielo0``), output open
   * - ``u_nor0``, ``u_nor1``
     - ``sg13g2_nor2_1``
     - inputs tied low (``u_tielo1``), output open
   * - ``u_aoi``
     - ``sg13g2_a21oi_1``
     - inputs tied low (``u_tielo1``), output open
   * - ``u_oai``
     - ``sg13g2_o21ai_1``
     - inputs tied low (``u_tielo2``), output open
   * - ``u_mux``
     - ``sg13g2_mux2_1``
     - inputs tied low (``u_tielo2``), output open
   * - ``u_buf``
     - ``sg13g2_buf_8``
     - input tied low (``u_tielo2``), output open; drives a millimetre of Metal3 and Metal4
   * - ``u_flop``
     - ``sg13g2_dfrbpq_1``, ``sg13g2_sdfrbpq_1`` after scan insertion
     - clock ``clk`` from the free tree, reset by the level's core reset (``rst_n`` in a lane,
       ``core_rst_n`` in the top), data tied low (``u_tielo0``), on a scan chain
   * - ``u_tiehi``
     - ``sg13g2_tiehi``
     - the group's constant 1, driving nothing until a change needs it
   * - ``u_tielo0``, ``u_tielo1``, ``u_tielo2``
     - ``sg13g2_tielo``
     - the group's constants 0, seven inputs each

A group has 15 cells. Its 21 tied inputs are shared by three tie-low cells, so that none drives more than
the library's fanout limit of 8 (release 1.3 had one tie-low driving all 21).

The flop is a kit instance rather than an RTL register, because a register whose data input is tied to its
reset value would become a constant in synthesis. The floorplan stage marks every spare cell but the flop,
and both ties of each metal-settable bit, as dont_touch before its ``remove_buffers``, which would
otherwise take the spare buffers. The flop stays free, since a dont_touch flop stops the tree builder. The
flop is therefore clocked, reset, on a chain and in every timing mode like any other flop, and a change can
use it as a register without touching the tree.

Spare grid
----------

The floorplan stage finds the grid by query once the macros, halos, cut rows and channel blockages exist.
A square grid of 200 um pitch is centred on the core, and a point is kept where a group's footprint lies
inside the core and clear of every macro with its halo and every placement blockage. While a row site
lies more than 150 um from every kept point, a blocked point moved along its column to the nearest free
place within half a pitch is added, the one nearest that site first. Group i goes on point i, the points
sorted south to north and then west to east. Each group is placed as a cluster of two rows centred on its
point (the first tie-low, the buffer and the flop below, the other cells above), legal on the rows and
fixed, so that placement, repair and the tree leave it. The flop ends its row, because repair may size it
up and it then grows into free sites. The stage stops when the number of groups in the netlist differs from the
number of points.

.. list-table:: Spare grid
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Lane
     - Top
   * - grid
     - 7 x 5
     - 13 x 14
   * - points on the grid
     - 21
     - 44
   * - points moved along their column
     - 0
     - 8
   * - worst distance from a row site to a point
     - 147.8 um
     - 138.3 um

``make checks-spare-cells`` counts the cells of every group, and the ties of the metal-settable bits, in
the synthesized netlist and in the final database, and every spare flop on a chain.
``make checks-spare-grid`` holds the grid on a database: every row site within 150 um of a group's centre,
no spare cell over a macro, its halo or a blockage, and one group for each point. CI runs the grid check on
the lane's placed database.

Metal-settable bits
-------------------

``fdec_revision_bit`` holds a tie-high and a tie-low cell, both kept, and takes its output from one of them
(parameter ``VALUE``). Synthesis sees kit instances rather than a constant, so the read logic behind the bit
stays in the netlist, and moving the bit's loads from one tie to the other changes metal alone. REVISION
(0x08) reads the revision of the function seen at the registers in bits 3:0 from four such bits,
``u_reg_bank.g_revision[3:0]``, and 0 in bits 31:4. The reserved STATUS bits 7:5 read from three more,
``u_reg_bank.g_status_reserved[7:5]``, so that a later status flag can reach the read path by metal.
Release 1.3 read 0 in all of them. Release 1.3.1 set REVISION to 1 and took STATUS bit 4 by metal, and
release 2.0 has both in its RTL: REVISION bit 0 takes its tie-high cell, and STATUS bit 4 is the
register ``residual_held`` of the top, placed among the residual port registers on the free tree.

Using the spares
----------------

A change by metal connects spare inputs to the nets that it needs in place of the group's tie, takes spare
outputs to the loads that it changes, and leaves every cell where it is. A new register is the spare flop
of the group nearest its inputs, whose data input moves from the tie to the new logic. Its clock, reset and
chain stay as built, so its clock arrival is that of the free tree at its group. A signal that must cross
the die goes through the spare buffers of the groups on the way, one every 200 um at most. The changed nets
are routed on Metal1 to Metal4 with every other wire held (Engineering change of release 1.3.1).

Engineering change of release 1.3.1
===================================

Release 1.3.1 adds STATUS bit 4, ``res_held``, and sets REVISION to 1 (interface specification,
Registers) by changing metal and via masks on the routed release 1.3 top. The release 1.3 RTL, scripts and
database stay as they are. The RTL, testbench and design description changes are the patch
``eco/release-1.3.1.patch``, which ``make eco-src`` applies to a copy in ``build/eco/src``. In the patched
RTL the flag is the spare flop of group ``RESIDUAL_HELD_GROUP`` (24), whose data input is
``res_held | (res_valid & ~res_ready)``, and STATUS bit 4 reads its output in place of the reserved bit. The
lanes are release 1.3's.

Applying the change
-------------------

``flow/eco/metal.tcl`` works on the final database of release 1.3 and finds every object by query. The
residual port registers are the flops behind the ``res_*`` outputs that ``res_ready`` reaches. The flag is
the flop of the group nearest them, and the stage stops unless that is the group that the patched RTL
names. Its own group gives the inverter of ``res_ready``, the AOI21 and the inverter to the flop's data
input. The flop's output goes through the spare buffers of its own group and of the group that lies
nearest the register bank within 0.8 mm, to the read input that the reserved bit's tie-low drove. REVISION
bit 0's read input moves from its tie-low to its tie-high. A signal is taken from the copy whose driver is
nearest and whose wires stay below Via4. The spare table of the release 1.3.1 build:

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Spare
     - Cell
     - Serves as
   * - ``g_spare[24].u_spare.u_flop``
     - ``sg13g2_sdfrbpq_1``
     - ``res_held``, 160 um from the residual port registers
   * - ``g_spare[24].u_spare.u_inv0``
     - ``sg13g2_inv_1``
     - ``~res_ready``
   * - ``g_spare[24].u_spare.u_aoi``
     - ``sg13g2_a21oi_1``
     - ``~((res_valid & ~res_ready) | res_held)``
   * - ``g_spare[24].u_spare.u_inv1``
     - ``sg13g2_inv_1``
     - the flop's data input
   * - ``g_spare[24].u_spare.u_buf``, ``g_spare[48].u_spare.u_buf``
     - ``sg13g2_buf_8``
     - ``res_held`` to the register bank, 797 um and 599 um spans
   * - ``u_reg_bank.g_revision[0].u_bit.u_tiehi``
     - ``sg13g2_tiehi``
     - REVISION bit 0

The stage lifts dont_touch from the spares that it uses, reconnects their pins and takes the wires off every
net whose pins changed (13 nets, 5 of them new). The changed nets are then routed in a session of their own,
read from a DEF in which every other net is special wiring, on Metal1 to Metal4 alone, so that the router
can neither move another wire nor use Via4 or a layer above it. Antennas would be repaired by a jump to
another layer within Metal4, never by a diode. The routed nets are spliced into the patched layout, and
the final stage writes the database, netlist, chain list and parasitics of the three corners. No stage
repairs, fills or places, so every cell, fill included, stays where it was. ``flow/eco/metal_def.py check``
compares the start and the final layout and stops on any change outside the listed nets or on a held
layer.

The flag joins the residual port registers in timing. Its clock arrives within their range at both corners
(``make report-flag-arrival``), its input from ``res_ready`` has 2.74 ns of setup slack and 0.19 ns of hold
slack, and its output reaches the register bank's read register with 5.19 ns of setup slack.

Sign-off of the change
----------------------

``signoff/fdec_eco.toml`` signs off the changed top with the locked limits, the power goal of 152.9 mW and a
frozen table: the start is the routed release 1.3 top, base layers, pins, outline and clock tree are kept,
and the held layers are Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Its goals allow no cell
added, removed, moved or resized, and exactly the 13 rerouted nets of the change's own list. ``make
signoff`` at the release 1.3.1 commit builds release 1.3, applies the change and signs off the lane and the
changed top, and ``make release-1.3`` rebuilds the base release from its own commit.

Size
====

Release 2.0 places 132,991 cells: 20,618 in each lane and 49,519 in the top's own logic, from 18,727 and
46,181 cells at synthesis (its record sign-off of both levels). The rest of this section gives the
counts of release 1.0, which set the plan.

At ``LANE_MULTIPLIERS`` = 1, its smallest setting, the block places 133,136 cells: 21,454 in each lane and
47,320 in the top's own logic. This is the planned size of the block. The Statement of Work estimated about
82,000 placed cells, 16,000 a lane and 18,000 of the top's own, and the design does not come down to that
estimate without cutting its function.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Part
     - Estimate
     - First synthesis
     - Final synthesis
     - Placed
   * - lane
     - 16,000
     - 20,196
     - 19,592
     - 21,454
   * - top's own logic
     - 18,000
     - 30,296
     - 44,696
     - 47,320
   * - block, four lanes and the top
     - 82,000
     - 111,080
     - 123,064
     - 133,136

``LANE_MULTIPLIERS`` was set to 1 at the first synthesis, because that brings the block nearest the estimate.
With two multipliers a lane came to 28,050 cells with its macros at the first synthesis, 7,850 more than with
one. Throughput stays at 320 cycles a pair-block with either value, because the transform pipeline sets it.

Counting
--------

Cells are standard cells, antenna diodes included. The SRAM macros and the lanes inside the top are counted
apart, and fill cells are left out (82,090 in the top and 43,600 in a lane). The databases hold no tap or
decap cells. Area is the cells' own area. The three stages are these netlists:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Netlist
   * - first synthesis
     - The RTL of commit e2e7324, synthesized again with the mapping that the first synthesis used: Yosys's
       built-in ABC script for the top, and for the lane an ABC script that maps, buffers and sizes for a
       ``sg13g2_buf_1`` driver. It reproduces the recorded counts, 30,302 cells in the top and 20,200 in a
       lane, which include the macros and, in the top, the four lane boxes. The top's area of 673,010
       um\ :sup:`2` matches its record, and the lane's comes out 5 um\ :sup:`2` above, from one buffer
       sized differently.
   * - final synthesis
     - The flow's synthesis of the frozen RTL (commit a62ec3f), the netlists that both sign-offs read.
   * - placed
     - The final databases of a clean build of commit 836d931, whose flow files are those of the release
       (run record *Release 1.0*).

The synthesized netlists are flat, and only the flops and some nets keep the names of the RTL. Each cell is
given to a unit by the first of these rules that applies:

#. A cell whose output net carries a name of the RTL goes to the unit whose logic drives that signal. A name
   that the flattening took from a port is traced through the RTL's hierarchy to the driving unit.
#. A cell whose output net or instance name lies inside a unit's scope goes to that unit. Memory words and
   the cells that the RTL instantiates (clock gates, clock muxes, macros) are assigned this way.
#. A cell goes with the cells that it drives, by majority, working outward from the cells already assigned.
   An output port counts for the unit that drives it in the RTL.
#. A cell that drives none of these goes with the cells that drive it. An input port counts for the level's
   own logic.

In the top's final synthesis the first two rules assign 10,815 cells, among them all but 4 of the 9,495
flops, and the last two assign the other 33,881. At placement every cell kept from the final synthesis keeps
its unit. The cells that the flow adds (clock tree, hold, repair, tie and scan-chain buffers) carry no unit
in their names and follow the same rules, so a tree buffer goes with the flops and clock gates that it
clocks. An antenna diode goes with the inputs on its net.

The division is a rule and not a boundary that the netlist keeps. As a check of the rule, the frozen RTL was
also synthesized with each unit kept as a module of its own. That gives 20,486 cells for the transform core
and 13,907 for the reorder buffers, against 23,263 and 11,305 below, with their flops within 4% of the
counts below. The other units of the top differ by at most 12%, except the memory BIST (547 cells against
385). Its read data register duplicates the buffer control's registers on the same macro outputs, and the
flat netlist merges them.

Top
---

The reorder buffers include the READ return buffer, the ingress and sample-buffer control includes the
wrappers of ``u_ref_buf`` and ``u_rcv_buf``, and the register port and bank includes the register clock mux.
The last row holds the reset synchronizers and the registers of the top level itself.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - First synthesis, cells
     - um\ :sup:`2`
     - Final synthesis, cells
     - um\ :sup:`2`
     - Placed, cells
     - um\ :sup:`2`
   * - transform core
     - 16,783
     - 289,067
     - 23,263
     - 346,781
     - 21,465
     - 368,399
   * - reorder buffers
     - 6,929
     - 231,940
     - 11,305
     - 269,752
     - 14,134
     - 359,970
   * - ingress and sample-buffer control
     - 1,989
     - 44,179
     - 2,993
     - 49,110
     - 3,518
     - 66,688
   * - scheduler and transform feed
     - 966
     - 19,338
     - 1,590
     - 22,686
     - 1,593
     - 28,238
   * - bin router and lane bus
     - 759
     - 21,579
     - 1,028
     - 24,621
     - 1,932
     - 44,016
   * - error unit
     - 882
     - 19,023
     - 1,177
     - 19,136
     - 1,159
     - 22,283
   * - egress
     - 816
     - 20,280
     - 1,561
     - 23,623
     - 1,455
     - 27,519
   * - register port and bank
     - 701
     - 18,725
     - 1,202
     - 21,177
     - 1,321
     - 26,654
   * - test data register
     - 51
     - 1,058
     - 70
     - 1,154
     - 82
     - 1,361
   * - memory controller
     - 88
     - 3,043
     - 101
     - 3,159
     - 122
     - 4,327
   * - memory BIST
     - 320
     - 4,307
     - 385
     - 4,661
     - 446
     - 7,045
   * - reset control and top-level registers
     - 12
     - 472
     - 21
     - 537
     - 93
     - 1,829
   * - all
     - 30,296
     - 673,010
     - 44,696
     - 786,396
     - 47,320
     - 958,328

Lane
----

The lane's control is the logic of its own level, with the wrappers of its four macros. The table is that of
release 1.0. Release 2.0 rebalanced the multiplier, whose size is given in Lane multiplier.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - First synthesis, cells
     - um\ :sup:`2`
     - Final synthesis, cells
     - um\ :sup:`2`
     - Placed, cells
     - um\ :sup:`2`
   * - datapath
     - 7,155
     - 100,229
     - 7,666
     - 102,071
     - 8,104
     - 116,811
   * - multiplier
     - 10,917
     - 119,686
     - 10,033
     - 114,365
     - 10,550
     - 122,717
   * - control
     - 1,566
     - 32,607
     - 1,475
     - 31,773
     - 2,365
     - 48,366
   * - memory BIST
     - 558
     - 7,577
     - 418
     - 5,120
     - 435
     - 5,768
   * - all
     - 20,196
     - 260,099
     - 19,592
     - 253,329
     - 21,454
     - 293,662

What the cells are
------------------

The flops, XOR and XNOR cells, buffers and inverters are counted in the netlists, and the cells that
placement adds are counted by the names that the flow gives them.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Unit
     - Flops, first
     - Flops, final
     - XOR and XNOR, final
     - Buffers and inverters, first
     - Buffers and inverters, final
     - Tree cells placed
     - Hold cells placed
     - Repair, tie and diode cells placed
   * - transform core
     - 3,002
     - 3,139
     - 3,028
     - 714
     - 6,114
     - 454
     - 60
     - 2,142
   * - reorder buffers
     - 3,889
     - 4,242
     - 0
     - 73
     - 1,939
     - 698
     - 122
     - 3,002
   * - ingress and sample-buffer control
     - 628
     - 627
     - 8
     - 31
     - 965
     - 104
     - 44
     - 931
   * - scheduler and transform feed
     - 236
     - 236
     - 12
     - 34
     - 537
     - 29
     - 0
     - 349
   * - bin router and lane bus
     - 364
     - 393
     - 6
     - 20
     - 219
     - 46
     - 133
     - 865
   * - error unit
     - 245
     - 217
     - 80
     - 23
     - 303
     - 33
     - 1
     - 165
   * - egress
     - 266
     - 266
     - 21
     - 50
     - 513
     - 43
     - 0
     - 262
   * - register port and bank
     - 263
     - 263
     - 29
     - 13
     - 356
     - 42
     - 0
     - 331
   * - test data register
     - 15
     - 15
     - 0
     - 1
     - 20
     - 2
     - 0
     - 21
   * - memory controller
     - 56
     - 57
     - 1
     - 7
     - 16
     - 5
     - 2
     - 24
   * - memory BIST
     - 33
     - 32
     - 10
     - 9
     - 101
     - 5
     - 0
     - 117
   * - reset control and top-level registers
     - 8
     - 8
     - 0
     - 0
     - 8
     - 0
     - 0
     - 81
   * - all
     - 9,005
     - 9,495
     - 3,195
     - 975
     - 11,091
     - 1,461
     - 362
     - 8,290

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Unit
     - Flops, first
     - Flops, final
     - XOR and XNOR, final
     - Buffers and inverters, first
     - Buffers and inverters, final
     - Tree cells placed
     - Hold cells placed
     - Repair, tie and diode cells placed
   * - datapath
     - 879
     - 872
     - 335
     - 1,333
     - 1,578
     - 130
     - 38
     - 945
   * - multiplier
     - 398
     - 392
     - 2,044
     - 948
     - 1,388
     - 49
     - 10
     - 894
   * - control
     - 484
     - 491
     - 0
     - 248
     - 322
     - 79
     - 193
     - 759
   * - memory BIST
     - 35
     - 34
     - 10
     - 69
     - 66
     - 4
     - 0
     - 35
   * - all
     - 1,796
     - 1,789
     - 2,389
     - 2,598
     - 3,354
     - 262
     - 241
     - 2,633

Differences from the estimate
-----------------------------

The plan's first estimate counted about 2,300 flops in the transform core's delay lines and 3,100 in the
reorder buffers, and gave no other unit a figure of its own. The netlists show where each unit stands:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Reason, as measured
   * - transform core
     - The delay lines hold 2,268 flops, as estimated. The core holds 3,139 flops in all, 137 more than at the
       first synthesis after its re-pipelining for 135 MHz (commit b03d831). Its adders and twiddle
       multipliers map to 3,028 XOR and XNOR cells among simple gates, because the kit has no full-adder
       cell.
   * - reorder buffers
     - The estimate counted 96 words of 32 bits. The Y and tail reorder buffers and the READ return buffer
       hold 108 words of 36 bits in 3,888 flops. The Y reorder buffer's two-level read (commit a62ec3f) adds
       group registers, for 4,242 flops, and 1,902 cells with the same mapping. Each word has its own clock
       gate, and placement adds 698 tree cells and 122 hold cells in the buffers.
   * - the other units of the top
     - Together 6,584 cells at the first synthesis and 10,128 at the final one, with 2,114 flops at both.
       Buffers and inverters make 2,850 of the 3,544 cells added (188 to 3,038).
   * - lane multiplier
     - The shared complex multiplier takes 10,033 of the lane's 19,592 synthesized cells, 2,044 of them XOR
       and XNOR cells, because the kit has no full-adder cell.
   * - lane datapath
     - 7,666 cells, with 872 of the lane's 1,789 flops and 1,578 buffers and inverters.
   * - lane control and memory BIST
     - 1,893 cells, with 525 flops. Placement adds 193 of the lane's 241 hold cells here.

From the first to the final synthesis the top grew by 14,400 cells. The first synthesis's RTL through the
flow's synthesis script gives 43,209 cells, so the mapping accounts for 12,913 cells and the RTL changes for
1,487. The flow's ABC script maps twice and buffers and sizes after each mapping, against a ``sg13g2_buf_4``
driver. Buffers and inverters rose from 975 to 11,091, and the 1,258 multiplexer cells of the first synthesis
gave way to NAND and NOR gates (7,334 to 12,918 cells, with 74 multiplexers left). The carry-lookahead adders
account for 796 cells, measured by a synthesis without them. The lane's logic has not changed since its first
synthesis, and the flow's synthesis gives 19,592 cells for both commits, 604 fewer than the first mapping.

From the final synthesis to placement, every flop except the 15 of the test data register becomes a scan flop
(``sg13g2_sdfrbpq_1``, 63.5 um\ :sup:`2` against 49.0 um\ :sup:`2`). In the top, repair removes 7,489
synthesized cells, all but two of them buffers, and the flow adds 1,461 tree cells (1,363 of them 2x and 4x
buffers and four 16x), 362 hold cells, 6,970 repair buffers, 1,086 tie cells, 218 antenna diodes and 16
scan-chain buffers. Each tie cell holds up to eight constant inputs, 8,561 of the 8,696 being the reset pins
of flops without a reset. The top's cell area grows by 22%: the flops from 465,149 to 603,658 um\ :sup:`2`,
and the tree adds 17,589 um\ :sup:`2`. In a lane, repair removes 1,274 synthesized cells and the flow adds
262 tree cells, 241 hold cells, 2,314 repair buffers, 240 tie cells and 79 antenna diodes. The lane's flops
grow from 87,641 to 113,705 um\ :sup:`2`.

``make report-tables`` prints the tables of this section from the first synthesis, rebuilt at its commit,
the final netlists and the placed databases.
