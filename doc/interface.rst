Langur-BEV interface
====================

This page gives what you see at the ports and registers of ``langur_bev``,
and the ports of the partition ``langur_stripe``. Number formats and the
computation are in ``plan.rst``.

Top-level ports
---------------

Every port is registered at the block edge. The stream ``tready`` outputs come
from skid buffers. Budgets count from the mean clock arrival at the port
registers, with a BUFx4 driver and a 4 fF load at every port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 4.0 ns
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``feat_tvalid``, ``feat_tready``
     - in, out
     - 1, 1
     - ``clk``
     - feature stream handshake
   * - ``feat_tdata``
     - in
     - 128
     - ``clk``
     - features of one cell, channel c in bits 8c + 7 to 8c
   * - ``feat_tlast``, ``feat_tuser``
     - in
     - 1, 1
     - ``clk``
     - end of row, start of frame
   * - ``hprev_tvalid``, ``hprev_tready``
     - in, out
     - 1, 1
     - ``clk``
     - previous state handshake
   * - ``hprev_tdata``
     - in
     - 128
     - ``clk``
     - previous state of one cell
   * - ``hprev_tlast``, ``hprev_tuser``
     - in
     - 1, 1
     - ``clk``
     - end of row, start of frame
   * - ``hnew_tvalid``, ``hnew_tready``
     - out, in
     - 1, 1
     - ``clk``
     - new state handshake
   * - ``hnew_tdata``
     - out
     - 128
     - ``clk``
     - new state of one cell
   * - ``hnew_tlast``
     - out
     - 1
     - ``clk``
     - end of row
   * - ``hnew_tuser``
     - out
     - 9
     - ``clk``
     - bit 8 start of frame, bits 7 to 0 the column
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - ``reg_clk``
     - access request, write
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access complete
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - ``clk``, chain 8 on ``reg_clk``
     - scan chains; outputs are 0 until scan insertion, and after it carry
       the last flop of each chain, which is undefined outside test mode

Streams
-------

The three streams are AXI4-Stream. A beat transfers at a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both 1. Once ``tvalid`` is 1 it
must stay 1, with the beat unchanged, until the beat transfers. ``tready`` may
rise and fall at any time. The streams are independent: the SoC must be able
to send ``feat`` and ``hprev`` while ``hnew`` waits, and to take ``hnew`` while
the inputs wait.

.. list-table::
   :header-rows: 1

   * - Stream
     - Beats a frame
     - Order
     - ``tuser``
     - ``tlast``
   * - ``feat``
     - 192 H
     - raster: beat 192 y + x is cell (x, y)
     - 1 on beat 0
     - 1 on x = 191
   * - ``hprev``
     - 192 H
     - beat i of row y is column 48 (i mod 4) + floor(i / 4)
     - 1 on beat 0
     - 1 on i = 191
   * - ``hnew``
     - 192 H
     - the same as ``hprev``
     - bit 8 on beat 0, bits 7 to 0 the column
     - 1 on i = 191

The block takes beats by position. The input ``tready`` outputs are 0 while
no frame runs. When ``START`` is written to an idle block with an empty
FIFO, they rise at the latest at the 12th rising ``clk`` edge after the
transfer edge of the ``START`` write at any supported clock period, and at
the 6th at the nominal periods. When ``START`` waited in the FIFO behind a
frame, the first ``clk`` edge at which an input beat can transfer is the
(12 + k)th after the edge at which that frame's last ``hnew`` beat
transferred, where k is the number of writes ahead of ``START`` in the
FIFO. Each input
stream takes exactly 192 H beats a frame, and ``tready`` stays 0 after the
last one until the next frame starts. A ``tuser`` or ``tlast`` bit that
disagrees with the beat's position sets that stream's ``STATUS.FRAMING``
bit. The beat is still used by its position.

The block may hold either input ``tready`` low for a long time within a
frame: features are taken at most two rows ahead of the warp, and state at
most nine rows ahead. Because each stream takes exactly its frame's beats, no
beat is left in a skid buffer when the frame's gates close. Beats offered
outside a frame wait until the next frame starts.

``hnew`` carries 192 beats for every row, also in a parking frame, where the
beats of a stopped stripe are zero. While ``hnew_tready`` is 0 the block
holds its beat and stalls the cell schedule once its output buffer is full.
A frame ends, and ``STATUS.BUSY`` falls, only after the last ``hnew`` beat of
the frame has transferred.

Register port
-------------

An access transfers at a rising edge of ``reg_clk`` at which ``reg_req`` and
``reg_ack`` are both 1. Hold ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, and ``reg_req`` high, until that edge. ``reg_ack`` is 1 for one cycle
an access, and ``reg_rdata`` is valid in that cycle. The block raises
``reg_ack`` two edges after its port register first holds the request when
the FIFO has room, so an access takes three ``reg_clk`` cycles from the edge
at which ``reg_req`` is first sampled. A request held high after its
transfer is taken as the next access from the following cycle. A read of any
register takes its data at the rising edge two cycles ahead of its transfer
edge: it returns the ``reg_clk`` copy as it stood just before that edge.

Every write is posted into an asynchronous FIFO of 8 entries and applied in
the ``clk`` domain in order. Reads return the ``reg_clk`` copy of a register
at once. A write that finds the FIFO full waits, with ``reg_ack`` low, until
an entry drains. ``STATUS.PENDING`` is 1 while the FIFO holds a write, so
software that needs a write to have taken effect polls it.

Registers
~~~~~~~~~

Addresses are word addresses on ``reg_addr``. An unmapped address reads 0
and ignores writes. A write to a read-only register is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C42_5631
     - identification
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x0000_C00F
     - [3:0] ``STRIPE_EN``, stripe p runs when bit p is 1; [15:8]
       ``FRAME_ROWS`` H, where 0 and values above 192 mean 192
   * - 0x002
     - ``COMMAND``
     - WO
     - 0
     - [0] ``START`` a frame; [1] ``MBIST`` start memory BIST; reads 0
   * - 0x003
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY`` frame running; [1] ``MBIST_BUSY``; [2] ``MBIST_DONE``;
       [3] ``PENDING`` FIFO not empty; [7:4] ``OVERRUN`` per stripe;
       [9:8] ``FRAMING`` for ``feat`` (bit 8) and ``hprev`` (bit 9)
   * - 0x004
     - ``MBIST_FAIL``
     - RO
     - 0
     - [5:0] weight store SRAMs, bank A 0 to 2 then bank B 0 to 2; [7:6]
       row buffer 0 and 1; [8 + 6p + k] stripe p SRAM k, with k of 0 to 3 the
       window bank 2 (row parity) + (column parity) and 4 and 5 the line
       buffers
   * - 0x005
     - ``FRAME_CYCLES``
     - RO
     - 0
     - [25:0] ``COUNT``, the ``clk`` cycles of the last frame that ended,
       saturating at 0x3FF_FFFF (release 1.1; release 1.0 reads 0)
   * - 0x008
     - ``POSE_COS``
     - RW
     - 0x4000
     - [15:0] C, signed, 14 fraction bits
   * - 0x009
     - ``POSE_SIN``
     - RW
     - 0
     - [15:0] S, signed, 14 fraction bits
   * - 0x00A
     - ``POSE_TX``
     - RW
     - 0
     - [15:0] TX, signed, 8 fraction bits
   * - 0x00B
     - ``POSE_TY``
     - RW
     - 0
     - [15:0] TY, signed, 8 fraction bits
   * - 0x010
     - ``WEIGHT_ADDR``
     - RW
     - 0
     - [11:3] weight word, [2:0] 32-bit part 0 to 5
   * - 0x011
     - ``WEIGHT_DATA``
     - WO
     - 0
     - [31:0] bits 32q + 31 to 32q of word w, for ``WEIGHT_ADDR`` = {w, q};
       then ``WEIGHT_ADDR`` steps to part q + 1, or to part 0 of word w + 1
       after part 5; word 511 steps to word 0; a write to part 6 or 7 is
       ignored and steps to part 0 of the next word; reads 0. A read of
       ``WEIGHT_ADDR`` returns the stepped value at once

Bits not listed read 0. ``STATUS`` and ``MBIST_FAIL`` are kept in the
``clk`` domain and copied into ``reg_clk`` all the time, so ``reg_rst_n``
alone does not clear them for long. Their ``reg_clk`` synchronizers are
cleared with the register port, so ``STATUS`` reads 0 in an access whose
data is taken at or before the fourth rising ``reg_clk`` edge after the
release of ``reg_rst_n``, even while a frame runs, and the end-of-run rule
below holds from the next access. The ``OVERRUN`` bit of a stripe that the
frame did not run reads 0. ``OVERRUN`` and ``FRAMING`` hold their values
until the next frame starts, and ``MBIST_DONE`` and ``MBIST_FAIL`` until the
next BIST run starts. ``MBIST_FAIL`` is valid once
``MBIST_DONE`` is 1. The read value of a status bit lags the core by up to
three ``reg_clk`` cycles. The FIFO shows the removal of a ``COMMAND`` write
with ``START`` or ``MBIST`` set to ``reg_clk`` only 12 ``clk`` cycles after
the core has set ``BUSY`` or ``MBIST_BUSY``, so at the supported clock
periods the ``reg_clk`` copy of that bit is 1 before ``PENDING`` falls. A frame or BIST
run has therefore ended when one read shows ``PENDING``, ``BUSY`` and
``MBIST_BUSY`` all 0.

Frame cycle count
~~~~~~~~~~~~~~~~~

``FRAME_CYCLES`` gives the length of the last frame that ended, so that you
can see a frame grow long before it overruns the frame time. The core counts
the ``clk`` cycles from the cycle in which it takes the ``START`` command to
the cycle in which it ends the frame. At the ports this is exactly

    ``COUNT`` = E - S + 9

where S is the first rising ``clk`` edge of the frame at which ``feat_tready``
is 1, and E is the rising edge at which the frame's last ``hnew`` beat
transfers, both counted in ``clk`` cycles. A frame that runs 2^26 - 1 cycles
or more reads 0x3FF_FFFF. A 33 ms frame at 943 ps is about 35.0 million
cycles, well under the limit. Parking frames are counted like any other. A
memory BIST run is not a frame and leaves ``FRAME_CYCLES`` unchanged.

The read value changes only when a frame ends, and then at once in all bits,
so a read never returns a value torn between two frames, and a running frame
never shows a partial count. The core holds the count of the frame that ended
and passes a flag through a two-flop synchronizer, and the ``reg_clk`` copy
takes the held count in the cycle after the flag arrives. Count rising
``reg_clk`` edges from clk edge E + 2. The copy takes the new count at the
third of them, or at the fourth if the flag's first synchronizer stage
samples it late. A read takes its data two edges ahead of its transfer edge
(see Register port), so a read that transfers at the fifth of these edges or
earlier returns the previous count, one at the seventh or later returns the
new count, and one at the sixth returns either of the two.
``STATUS.BUSY`` falls through a synchronizer of its own at the same ``clk``
edge E + 2, and reads 0 at most two ``reg_clk`` cycles before the new count
can be read. The next access reads its data at least four ``reg_clk`` cycles
after the one before it. So when a read shows ``BUSY`` at 0 after an earlier
read showed it at 1, with no reset between them, a read of ``FRAME_CYCLES``
that starts after it returns the new count.

The reset value is 0. Either reset clears the ``reg_clk`` copy. An access
in the first cycle after a reset has released reads 0, unless a frame ended
within the window around ``reg_rst_n`` that is given below.

- ``rst_n`` alone stops the frame in progress, which is never counted, and
  clears the core's count and held value. ``FRAME_CYCLES`` reads 0 until the
  next frame ends, and that frame's count is exact.
- ``reg_rst_n`` alone leaves the core's count running. A frame in progress
  runs to its end, and ``FRAME_CYCLES`` then reads its full count, from its
  ``START`` on, once the copy takes it. Whether a frame is recorded is
  free when E lies between 8 ``reg_clk`` cycles before ``reg_rst_n`` falls
  and 8 cycles after it rises, and an access in that time may read either 0
  or that frame's count. A frame that ends earlier is recorded and then
  cleared by the reset, and one that ends later is recorded.

Weights are written as 64-bit pairs. A write of an even part q is held, and
the following write of part q + 1 of the same word writes both halves into
SRAM q / 2 of bank (w mod 2) at address floor(w / 2). Write the even part
first. An odd part whose even part was not the previous weight write takes
whatever even half is held.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of any register while a frame runs
     - it waits in the FIFO and is applied after the frame ends, in order.
       The read-back value changes at once
   * - ``START`` while a frame runs
     - the next frame starts after this one ends
   * - ``START`` while BIST runs, or ``MBIST`` while a frame runs
     - the second waits in the FIFO until the first ends
   * - ``START`` and ``MBIST`` in one write
     - BIST runs first, then the frame, on the pattern that BIST left;
       ``BUSY`` reads 1 from the time the core takes the write until the
       frame ends
   * - A ninth write while the FIFO holds eight
     - ``reg_ack`` stays low until an entry drains, so behind a running frame
       the port waits until the frame ends
   * - ``START`` after weight or pose writes
     - the frame uses every earlier write, because they drain in order
   * - An access while ``reg_rst_n``, or the ``reg_clk`` copy of ``rst_n``, is
       asserted
     - ``reg_ack`` stays 0 and nothing is written; a request held across the
       release of either reset transfers at the sixth rising ``reg_clk`` edge
       after the reset pin rises
   * - A stream beat while ``rst_n`` is low
     - ``feat_tready``, ``hprev_tready`` and ``hnew_tvalid`` are 0 from the
       third ``clk`` edge after ``rst_n`` falls until the synchronized reset
       releases, so no beat transfers while the logic behind the port is in
       reset. A beat may still transfer at the first two edges, and is then
       discarded by the reset
   * - ``reg_rst_n`` during a frame
     - the frame runs to its end; writes still in the FIFO are lost and the
       registers return to their reset values
   * - A stream stalled in the middle of a row
     - the warp of the rows that need the missing beats waits, and the cell
       schedule stops at the next row boundary; no beat is lost or repeated
   * - ``hnew_tready`` low across the end of a frame
     - the last beat is held until it transfers; the frame's gates close
       after it
   * - A read of ``FRAME_CYCLES`` as a frame ends
     - it returns the previous or the new count, whole, never a mix of the two
   * - ``START`` written while a frame runs
     - the next frame's count starts when the core takes the ``START``, after
       the first frame has ended, so each frame is counted alone
   * - A weight write during BIST
     - waits in the FIFO until BIST ends, then overwrites the pattern that
       BIST left

BIST writes every SRAM, so you must load the weights again after it. It takes
10 passes over the largest SRAM, about 2,600 ``clk`` cycles.

Partition ports
---------------

``langur_stripe`` has ``clk`` only. Every input is registered at the
partition pins, and every output leaves a register. Its pins are all on the
north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - the stripe's root-gated clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer
   * - ``stripe_id``
     - in
     - 2
     - static, p of the instance
   * - ``frame_rows``
     - in
     - 8
     - H, 1 to 192, static during a frame
   * - ``frame_start``
     - in
     - 1
     - one-cycle pulse at the start of a frame, clears ``overrun``
   * - ``wt_valid``, ``wt_first``, ``wt_last``
     - in
     - 1 each
     - weight word valid, first and last word of a cell
   * - ``wt_pass``
     - in
     - 2
     - 0 pass A, 1 pass B, 2 pass C
   * - ``wt_data``
     - in
     - 192
     - one weight word, lane l in bits 8l + 7 to 8l
   * - ``cmd_valid``
     - in
     - 1
     - command valid
   * - ``cmd_op``
     - in
     - 2
     - 0 ``WARP``, 1 ``ZERO``, 2 ``WRITE``, 3 ``SHIFT``
   * - ``cmd_col``
     - in
     - 6
     - ``WARP``, ``ZERO``: local column j, 0 to 49; ``WRITE``: window column,
       0 to 63
   * - ``cmd_row``
     - in
     - 9
     - signed grid row: of the cell for ``WARP`` and ``ZERO``, of the state
       for ``WRITE``
   * - ``cmd_u``, ``cmd_v``
     - in
     - 18, 18
     - ``WARP``: the source point
   * - ``cmd_data``
     - in
     - 128
     - ``WARP``: the cell's features; ``WRITE``: previous state
   * - ``out_valid``
     - out
     - 1
     - one new state cell
   * - ``out_data``
     - out
     - 128
     - the new state of the stripe's next cell
   * - ``overrun``
     - out
     - 1
     - sticky overrun flag of this frame
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse, starts BIST
   * - ``mbist_done``
     - out
     - 1
     - BIST finished, until the next start
   * - ``mbist_fail``
     - out
     - 6
     - one bit for each SRAM, valid with ``mbist_done``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains; outputs are 0 until scan insertion, and after it carry
       the last flop of each chain, which is undefined outside test mode

Partition commands
~~~~~~~~~~~~~~~~~~

One command arrives in a cycle, so a window write never meets a warp read.
The top sends the same ``WARP``, ``ZERO`` and ``SHIFT`` commands to all active
stripes in the same cycle, and at most one command to a stripe every 4
cycles, which covers the longest command.

- ``WARP`` warps cell x = 48p - 1 + ``cmd_col`` of row w = ``cmd_row``. It
  reads line buffer w mod 2 (row w - 2) and line buffer (w - 1) mod 2
  (row w - 1) at column j, writes the warped state and ``cmd_data`` into line
  buffer w mod 2 at column j, and puts the three entries into the operand
  window's next column. For w of 0 or less the line buffer reads are
  skipped and their entries taken as zero, because no cell uses them.
- ``ZERO`` is the same for a cell outside the grid, with a zero entry and no
  window read.
- ``WRITE`` writes ``cmd_data`` into window column ``cmd_col`` of row slot
  ``cmd_row`` mod 16.
- ``SHIFT`` shifts the next column into the operand window. The window also
  shifts by itself after the last word of each cell.

The top issues the ``WARP`` of column j + 3 at least 40 cycles before the last
word of cell j reaches the partition pins. Weight words follow the schedule in
``plan.rst``; the stripe counts words from ``wt_first``. The stripe's
``out_valid`` pulses once a cell, a fixed number of cycles after the cell's
last word, and the top accepts it in every cycle.
