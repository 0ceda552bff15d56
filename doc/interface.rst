===================================
Bogan-FDEC interface specification
===================================

``fdec`` takes a reference stream and a received stream for up to eight pairs and returns one residual
stream, the received samples with the echo of the reference removed. Configuration and status go through a
register port, and scan and memory BIST control go through a test data register behind the chip's TAP. The
residual values are defined bit-exactly in the specification, Number formats.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 11 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 150 MHz (135 MHz up to release 1.3.1)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``ref_valid``
     - in
     - 1
     - clk
     - a reference word is offered
   * - ``ref_pair``
     - in
     - 3
     - clk
     - pair of the reference word
   * - ``ref_i``, ``ref_q``
     - in
     - 16
     - clk
     - reference sample, in-phase and quadrature
   * - ``ref_ready``
     - out
     - 1
     - clk
     - the reference input buffer can take a word
   * - ``rcv_valid``
     - in
     - 1
     - clk
     - a received word is offered
   * - ``rcv_pair``
     - in
     - 3
     - clk
     - pair of the received word
   * - ``rcv_i``, ``rcv_q``
     - in
     - 16
     - clk
     - received sample d
   * - ``rcv_ready``
     - out
     - 1
     - clk
     - the received input buffer can take a word
   * - ``res_valid``
     - out
     - 1
     - clk
     - a residual word is offered
   * - ``res_pair``
     - out
     - 3
     - clk
     - pair of the residual word
   * - ``res_i``, ``res_q``
     - out
     - 16
     - clk
     - residual sample e
   * - ``res_ready``
     - in
     - 1
     - clk
     - the sink takes the residual word
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 50 MHz
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - access request, a level
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - access acknowledge, a level
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is 1
   * - ``tck``
     - in
     - 1
     -
     - test clock, 20 MHz
   * - ``tap_rst_n``
     - in
     - 1
     -
     - test data register reset, active low
   * - ``tap_select``
     - in
     - 1
     - tck
     - the TAP has selected this register
   * - ``tap_capture``, ``tap_shift``, ``tap_update``
     - in
     - 1
     - tck
     - TAP state controls
   * - ``tap_tdi``
     - in
     - 1
     - tck
     - serial data in
   * - ``tap_tdo``
     - out
     - 1
     - tck
     - serial data out
   * - ``scan_in``
     - in
     - 16
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk
     - scan chain outputs, tied 0 in RTL

Every output comes from a flop, and no path runs combinationally from an input port to an output port. The
three clocks are asynchronous to each other.

Port timing
-----------

Budgets count from the mean clock arrival at the port registers. The minimum delay of each budget is 0 ns,
and each port is driven by an ``sg13g2_buf_4`` and loaded with 20 fF. The output budget of ``tap_tdo``
counts before the falling edge of ``tck``, because the TAP retimes ``tap_tdo`` to that edge.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Input
     - Output
     - Modes
   * - ``ref_*``, ``rcv_*``, ``res_*``
     - clk
     - 3.3 ns
     - 3.7 ns
     - ``func``, ``scan_capture``, ``mbist``
   * - ``reg_*``
     - reg_clk
     - 8 ns
     - 8 ns
     - ``func``, ``mbist``
   * - ``tap_*``
     - tck
     - 20 ns
     - 20 ns
     - all
   * - ``scan_*``
     - clk
     - 16 ns
     - 16 ns
     - ``scan_shift``

Streams
=======

The three stream ports use valid and ready. A word moves when valid and ready are both 1 at a rising edge of
``clk``. Each word carries one complex sample and its pair.

Each input port has a two-word input buffer, and its ready output is a flop that is 1 while the buffer can
take a word. A port can therefore accept one word a cycle while there is room, and ready does not depend on
the same cycle's valid. Words leave the input buffer in order, each when its pair's memory has room. A word
that cannot leave holds back the words behind it. The reference buffer passes a word on in every cycle
except those in which T1 reads the ring, which are every second cycle of the first 64 of a frame that starts
a block. The received buffer passes at most one word every third cycle.

- A reference word has room while its pair's block being filled is not complete. Once a pair has 32 new
  samples, its next sample waits until that block's T1 has read the ring.
- A received word for block m has room when half m mod 2 of its pair is free. A half is free once the
  residual port has sent the 32 residuals of the block that used it before and T3 has read them.

The received stream of a pair can thus run one block ahead of the reference stream. Back-pressure on the
residual port keeps a received half occupied and reaches the input ports the same way, and no sample is ever
dropped.

The residual port sends each block's 32 residuals in sample order, and blocks in the order in which they
started. ``res_valid``, ``res_pair``, ``res_i`` and ``res_q`` come from flops and are held while
``res_ready`` is 0.

Source rules
------------

The sources must obey the following rules. The first avoids a deadlock between the two input buffers, and
the others keep each pair's reference and received samples aligned.

- Both input streams carry the same sequence of pair IDs. The two streams need not be in step.
- Each pair's samples arrive in time order, and the received sample with index t is the one that carries
  the echo of reference sample t.
- After ``rst_n`` each pair restarts at sample 0 of a block on both streams, at the same sample index.
  A source that restarts a pair elsewhere, or on one stream only, misaligns that pair until the next
  ``rst_n``.

A source that sends each pair's block of 32 samples in the scheduled order sees a few cycles of
back-pressure a block, and the block keeps 320 cycles a pair-block at full load. A source that interleaves
pairs sample by sample at full rate sees ready low for most of a round of eight blocks and must hold up to
one round (256 samples) itself.

Register port
=============

The register port is a four-phase handshake in the ``reg_clk`` domain.

1. The master sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` no later than the edge at which it raises
   ``reg_req``, and holds them until ``reg_ack`` rises.
2. The block performs the access in the ``clk`` domain and raises ``reg_ack``. For a read, ``reg_rdata``
   is valid while ``reg_ack`` is 1. For a write, ``reg_rdata`` is 0.
3. The master drops ``reg_req``, and the block then drops ``reg_ack``. The next access may start once
   ``reg_ack`` is 0.

The access time depends on the phase of the two clocks, so a master waits for ``reg_ack`` and assumes no
fixed count. The request and the acknowledge each cross in two flops, and the address, write and data are
held in ``reg_clk`` flops that load only while the crossing is idle.

Registers
=========

Addresses are word addresses. Unlisted addresses read 0 and ignore writes, and so do unlisted bits. The
register bank is in the ``clk`` domain and is reset by ``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 8 15 12 65

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - RO
     - [31:0] 0x46444543
   * - 0x01
     - CONTROL
     - RW
     - [0] enable, reset 1. [7:4] mu_shift s, reset 4.
   * - 0x02
     - STATUS
     - RO
     - [0] init_done. [1] bist_busy. [2] bist_done. [3] bist_fail, any macro. [4] res_held, from
       release 1.3.1 (0 before). [7:5] 0. [15:8] clear_pending, as CLEAR.
   * - 0x03
     - CLEAR
     - W1S
     - [7:0] one bit a pair. Writing 1 requests a clear of that pair, writing 0 has no effect, and the
       bit reads 1 until the clear runs.
   * - 0x04
     - BIST_RESULT
     - RO
     - [17:0] fail per macro: [0] ``u_ref_buf``, [1] ``u_rcv_buf``, then lane i at [4i+5:4i+2] as
       {``u_grad``, ``u_hist``, ``u_coef1``, ``u_coef0``}.
   * - 0x05
     - BLOCKS
     - RO
     - [31:0] blocks started since ``rst_n``, wrapping. Clears are not counted. A block counts from the edge
       after its commit.
   * - 0x06
     - SCRATCH
     - RW
     - [31:0], reset 0.
   * - 0x07
     - ADAPT
     - RW
     - [7:0] one bit a pair, reset 0xFF. 1 lets the pair's coefficients adapt, 0 holds them.
   * - 0x08
     - REVISION
     - RO
     - [3:0] revision of the function: 0 in release 1.3, 1 in releases 1.3.1 and 2.0. Writes are
       ignored.

ADAPT came with release 1.1. A pair whose bit is 0 keeps filtering and sending residuals, computed with
its coefficients as they were, while its coefficients stay exactly as they are. Its history is still
written, so adaptation resumes from the held coefficients as soon as the bit is 1 again. A clear of the pair
zeroes its coefficients whatever the bit. With ADAPT at 0xFF the block behaves as release 1.0, and release
1.0 reads 0 at address 0x07 and ignores writes to it.

REVISION came with release 1.3 and reads 0 there, as the unlisted address did before. Its bits, and
STATUS bits 7:5, are set by metal alone (Spare cells and metal revision in the specification), so a
metal-only release changes them without new base layers. Release 1.3.1 set REVISION to 1 and added
res_held in STATUS bit 4 by metal, and release 2.0 has both in its RTL with the same behaviour. The
150 MHz grade therefore reads REVISION 1 like release 1.3.1, since the function seen at the registers is
the same. res_held is 1 once a rising edge of ``clk`` has found ``res_valid`` at 1 and
``res_ready`` at 0, and it stays 1 until ``rst_n``. ``reg_rst_n`` does not clear it. It tells from the
register port alone that the residual sink has held off at least one residual word since reset. It says
nothing of throughput, because a short stall of the sink is absorbed: a received half is needed again only
two blocks later.

enable stops new blocks from starting. Blocks that have started run to completion and send their residuals,
and the input buffers keep accepting words while there is room. init_done is 1 once the zero fill after
``rst_n`` has finished, and it reads 0 from a BIST start until the next ``rst_n``. bist_busy is 1 from a BIST
start until bist_done rises. bist_done and the fail bits are sticky until ``rst_n``.

When a block takes its ADAPT bit
--------------------------------

Each block takes its pair's ADAPT bit once, in the cycle in which the scheduler commits the block, and keeps
it through its five transforms. A later write changes only blocks committed after it. No copy of the whole
register is kept, so each block reads its own pair's bit at its own commit.

Frames run from the release of ``rst_n``, whether or not there is traffic. Counting the first rising edge of
``clk`` at which ``rst_n`` is sampled at 1 as edge 0, the commit cycles end at edges 320, 640, 960 and so on,
one every 320 cycles. A commit starts the next eligible pair's block or clear, or nothing. The specification,
Scheduler, gives the eligibility rules, so a source that controls when each pair's samples arrive knows
which block each commit starts.

A write or a read is performed in the register bank at the fourth or the fifth rising edge of ``clk`` after
the rising edge of ``reg_clk`` at which the block first samples ``reg_req`` at 1, with the previous access
finished. Which of the two depends on the phase of the clocks (specification, Clocks and modes). A written
register holds the new value from that edge on. A read performed at an edge returns the value that the
register holds in the cycle that ends at that edge. A block committed in the cycle that ends at edge C takes
the bit as the register holds it in that cycle:

- a write performed at an edge before C acts on the block;
- a write performed at edge C itself, in the same cycle as the commit, does not act on it, and acts on the
  pair's next block;
- a write performed after C acts on the pair's next block.

Test data register
==================

The test data register is an 8-bit register in the ``tck`` domain, reset by ``tap_rst_n`` and not on a scan
chain. It has a shift stage and an update stage, and acts only while ``tap_select`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Update stage
     - Captured into the shift stage
   * - 0
     - scan_enable
     - update stage bit 0
   * - 1
     - test_mode
     - update stage bit 1
   * - 2
     - bist_start
     - update stage bit 2
   * - 3
     -
     - bist_done, through a two-flop synchronizer and one more flop into ``tck``
   * - 4
     -
     - bist_fail (any macro), taken at the first ``tck`` edge after the synchronized bist_done rises, and
       held with it
   * - 7:5
     -
     - 0

At a rising edge of ``tck`` with ``tap_select`` at 1, ``tap_capture`` loads the shift stage, ``tap_shift``
shifts it one place toward bit 0 with ``tap_tdi`` entering bit 7, and ``tap_update`` copies shift stage bits
[2:0] to the update stage. ``tap_tdo`` is the shift stage's bit 0 flop, so it shows the captured bit 0
before the first shift. Data therefore goes in and comes out least significant bit first, and eight shifts
replace the whole register. If capture and shift are both 1, capture wins. Update acts on the shift stage as
it was before the same edge.

A capture reads bit 3 at 1 from the fourth or the fifth rising edge of ``tck`` after the rising edge of
``clk`` at which STATUS.bist_done rises, by the phase of the clocks. A capture that reads bit 3 at 1 reads the
final bist_fail in bit 4.

scan_enable and test_mode drive the scan enable and test mode of the whole block, lanes included, and
setting bist_start from 0 to 1 starts BIST. The modes that these bits select are given in the specification,
Clocks and modes.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``ref_ready``, ``rcv_ready`` and ``res_valid`` are 0, and ``reg_ack`` is 0 from the first
       ``reg_clk`` edge after the assertion. Registers take their reset values.
     - ``reg_ack`` serves accesses once the crossing is out of reset, also during the zero fill.
       Outside test mode, counting the first rising edge of ``clk`` that samples ``rst_n`` at 1 as edge 0,
       as under When a block takes its ADAPT bit, STATUS.init_done is 1 from edge 266 and ``ref_ready`` and
       ``rcv_ready`` from edge 267. ``res_valid`` stays 0 until a residual is ready.
   * - ``reg_rst_n``
     - ``reg_ack`` is 0. The streams and registers are unaffected.
     - accesses are served once both halves of the crossing are out of reset
   * - ``tap_rst_n``
     - The test data register ignores its controls, and ``tap_tdo`` and the update stage are 0.
     - The register acts on its controls from the first ``tck`` edge.

The minimum lengths of the resets are in the specification, Resets. A master or source may start a transfer
in the first cycle after a reset ends. The block holds it off with ready or ``reg_ack`` at 0 until the logic
behind the port is out of reset, and then completes it normally.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - CONTROL write of mu_shift while a pair's block is in flight
     - The lanes take mu_shift at a frame start, and a block's UPDATE runs within one frame. The block uses
       either the old or the new value throughout, and which one is free.
   * - CONTROL write of enable near a frame start
     - Whether that frame's pick sees the old or the new value is free.
   * - CLEAR write while the pair's block is waiting or in flight
     - A CLEAR write acts from the edge after it is performed, at which the pair's clear_pending bit is set.
       When the commit at edge C goes to the pair, it takes a clear whose write was performed at edge C-4 or
       earlier, in place of the pair's waiting block. After a later write the waiting block runs at C with
       the coefficients as they are, and the clear takes the pair's next turn. A clear also waits for the
       pair's block in flight to write its correction. Only W, history and accumulators are zeroed. The
       sample buffers are untouched, so accepted samples and unsent residuals are kept. The block that
       waited behind the clear then runs normally, and its residual is e = d.
   * - CLEAR write near the commit of that pair's clear
     - When the pair's clear is committed at edge C, a further CLEAR write performed at edge C-2 or earlier
       merges with that clear, and one performed at edge C-1 or later causes one more clear of the pair.
   * - ADAPT write near a commit
     - The block committed in the cycle that ends at edge C takes the new bit only if the write is performed
       at an edge before C, as given under When a block takes its ADAPT bit. A write in the same cycle as
       the commit acts from the pair's next block.
   * - ADAPT write while the pair's block is in flight
     - The block keeps the bit that it took at its commit, for all its UPDATE and CORRECT bins.
   * - CLEAR of a pair whose ADAPT bit is 0
     - The clear runs and zeroes the pair's coefficients, history and accumulators. The pair's following
       blocks then keep zero coefficients until the bit is 1 again, and their residual is e = d.
   * - CLEAR write while CONTROL.enable is 0
     - The clear runs, because a clear needs only the pair's previous correction and ready memories.
   * - BIST start during traffic or during the zero fill
     - The scheduler stops, and the ready outputs and ``res_valid`` are 0 from the fourth or the fifth
       rising edge of ``clk`` after the rising edge of ``tck`` at which the update stage takes bist_start at
       1, also while a residual word is offered and not taken. BIST then runs, after the zero fill if one is
       in progress, and destroys the contents of all 18 macros, including accepted samples and unsent
       residuals. The register port keeps working. ``rst_n`` must follow before traffic resumes.
   * - bist_start left at 1 through ``rst_n``
     - BIST does not start again. A new run needs bist_start at 0 and then at 1.
   * - register access with ``reg_rst_n`` asserted in any cycle of it
     - The core performs the access at most once before the reset takes effect, from its own copy of
       address, write and data, so no register takes a mixed value. A master that drops ``reg_req`` in the
       reset, as a master reset by ``reg_rst_n`` does, gets no ``reg_ack``, and whether the access was
       performed is free. If the master keeps ``reg_req`` high through the reset, the access is performed
       once more after the reset and acknowledged. No read has a side effect and a repeated write leaves
       the same value, but a repeated CLEAR write requests a second clear if the first has already run.
   * - register access with ``rst_n`` asserted in any cycle of it
     - ``reg_ack`` falls as given under Resets at the ports, also when it has already risen and
       ``reg_req`` is still high. All registers take their reset values, whether or not the write was
       performed. A request whose ``reg_ack`` had not risen and that the master holds high through the
       reset is performed after the core is out of reset and acknowledged once. A request whose
       ``reg_ack`` had risen is not performed again.
   * - ``rst_n`` in mid-traffic
     - Everything returns to zero: memories, input buffers, pending clears, registers and BLOCKS. Words in
       the input buffers and residuals not yet sent are lost. Each source must restart every pair at a
       block boundary on both streams at the same sample index, or that pair stays misaligned.
   * - ``reg_rst_n`` in mid-traffic
     - Only the register port is reset. The streams run on, and the registers keep their values.
   * - ``tap_rst_n`` in functional operation
     - scan_enable, test_mode and bist_start go to 0, which starts nothing. When test_mode was 1,
       ``rst_n`` and ``reg_rst_n`` must be asserted across the change.
