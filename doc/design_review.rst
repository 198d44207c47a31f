Design review
=============

The findings below came from reading the plan against the requirements and
working concrete cases through it. S1 to S3 came from a second reading of
the plan. The fixes of R1 to R9, R11 and S1 to S3 are in the specification,
and R10 needed no change. S4 to S8 show cases that the specification leaves
undecided or gets wrong. Their fixes are now in the specification too, S4's
also in the RTL, and S8 needs no change at 24 lanes. F1 to F3 came from reading the constraints,
the flow and the checks at closure, and their fixes are in those files.

E1 to E4 came from a review of the release 1.1 change, ``FRAME_CYCLES``,
against the requirements and the plan, by a reader who had no part in it.
Their fixes are in the RTL and the specification.

Bench runs are named by their plusargs. Records of the layout and synthesis
runs are kept under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A reset arrives while the block idles or a stripe is parked. The root
       gates are closed, so registers with a synchronous reset see no edge and
       keep stale counters, valid bits and SRAM enables.
     - high
     - Either reset opens every clock gate and holds every SRAM disabled. The
       root gate enable registers reset to open.
     - ``+test=resets`` (``rst_n`` at its minimum length while idle and while
       parked, then a frame checked), gate-level runs from random starts
   * - R2
     - ``reg_rst_n`` alone with the weight FIFO at write = read = 5. The write
       pointer returns to 0, so the core side sees 11 phantom entries and
       replays old writes into the weight store. A toggle crossing can also
       see a false edge and start a frame.
     - high
     - A reset of either domain clears both halves of every crossing between
       the domains.
     - ``+test=resets`` (each reset alone in mid-frame and in each cycle of a
       posted weight write, then a frame checked against the model)
   * - R3
     - In idle with every top gate closed, posted weight writes fill the FIFO
       and ``reg_req`` is not acknowledged again. A ``START`` cannot wake the
       sequencer, and a gate that closes under ``hnew`` back-pressure repeats
       the last beat.
     - medium
     - An island on the ungated root holds the synchronizers, the FIFO read
       side, the core register copies and the gate enables. The weight store
       gate opens while the FIFO holds a write, and a frame's gates close after
       its last ``hnew`` beat has transferred.
     - ``+test=gating`` (weight load and ``START`` while idle,
       ``hnew_tready`` low across the end of a frame)
   * - R4
     - ``rst_n`` falls while ``feat_tready`` is 1. The source counts a beat at
       the next edge that the clearing skid buffer drops, and ``reg_ack`` can
       complete a write at the edge at which the register file resets.
     - medium
     - ``tready``, ``tvalid`` and ``reg_ack`` are ANDed after their port
       registers with the reset of the logic behind them.
     - ``+test=resets`` (handshake checks with resets in mid-transfer)
   * - R5
     - A source point 7.5 rows from its cell taps the window slot that is still
       being loaded. The result then depends on stream timing, and the overrun
       flag stays clear.
     - low
     - Only the 15 complete rows of the window count as inside it.
     - ``+test=pose`` (poses at the limit and half a row beyond it, both
       directions)
   * - R6
     - Cell (0, y) with t = (2, 0). Halo column -1 is warped from inside the
       grid and its features come from an unwritten row buffer address, so z
       and r are wrong on 764 border cells a frame. Rows -1 and 192 read a
       stale line buffer.
     - medium
     - Cells outside the grid are written to the line buffer as zero in both
       halves, and their row buffer read is skipped.
     - ``+test=border`` (t = (2, 0) and t = (0, -2))
   * - R7
     - ``hnew`` leaves stripe-interleaved but ``hprev`` was taken as raster,
       so a stored and returned state puts 190 of 192 cells a row in the wrong
       column.
     - medium
     - ``hprev`` arrives in the order in which ``hnew`` leaves.
     - ``+test=closed_loop``
   * - R8
     - VDD and VSS bumps in a checkerboard on one 50 um grid give each rail one
       bump per 5,000 um2. An estimate puts the drop from the SRAMs alone at
       about 2.3%, against the 1.8% budget of the top.
     - high
     - Each rail has its own 50 um grid, with VSS offset by 25 um. The drop
       analysis feeds the supply only under each bump's pad.
     - Drop run of the top grid at floorplan with the SRAM powers (record in
       ``runs/``), then the ``ir`` check at both levels. The split of 1.8% and
       0.6% may move between the levels, but not above 2.4% in total.
   * - R9
     - Each fakeram input needs 50 ps of hold at all corners. At two
       buffers for each of 5,040 inputs, hold buffers take about 4.7% of cell
       area, and scan-shift hold brings the total to the 8% cap.
     - medium
     - SRAM clock pins are driven at least 25 ps ahead of their input
       registers at the fast corner.
     - Hold-buffer share measured at each level after the first clock tree and
       on the final layout
   * - R10
     - The partition ``cells`` limit of 54,000 is twice the 27,000 estimate,
       so the size check would pass a partition three times the estimate.
     - medium
     - None. The limit is a ceiling, because synthesis settings alone move the
       count by half. The trial synthesis count, the lane count chosen to come
       nearest 27,000 instances and an outline derived from the measured area
       hold the size.
     - Trial synthesis instance count of each level with the lane count
       chosen (record in ``runs/``)
   * - R11
     - A frame-time goal of 4 ms fails lane counts of 19 to 22, which the
       requirements accept after trial synthesis.
     - low
     - The goals bind lane-cycles per cell (at most 10,240) and the frame time
       (at most 5.6 ms), which hold at each lane count the specification
       allows.
     - ``+test=workload`` (``FIGURE cell_cycles`` and ``FIGURE mac_lanes``
       for the ``goals`` check)
   * - S1
     - A parking frame's output cannot be returned as the next frame's
       ``hprev``. With stripes 1 and 2 running, a stream of 96 beats a row is
       read by the loader's fixed order as columns 0, 48, 96 and 144, and the
       loader waits for 192 beats and hangs.
     - high
     - Every frame sends 192 ``hnew`` beats a row in the fixed order, with
       zero for stopped stripes. Active stripes still take their halo columns
       from the ``hprev`` beats of stopped neighbours.
     - ``+test=park_to_full``, ``+test=parking``
   * - S2
     - An input beat is accepted and lost while the stream registers are
       clock-gated, because an empty skid buffer's ``tready`` = 1 is frozen by
       the closed gate.
     - high
     - ``tready`` is driven low one cycle before the gate closes, a beat taken
       in that cycle is kept, and ``tready`` rises only after the gate has
       reopened.
     - ``+test=gating``
   * - S3
     - An asynchronous reset assertion reaches synchronous resets and port
       masks in a running domain. Pointers clear over two edges and the FIFO
       shows phantom entries, and the mask edge reaches the NoC untimed.
     - high
     - Both edges of each reset are synchronized by two flip-flops in each
       receiving domain before synchronous resets and port masks use it. FIFO
       reads and crossing events are blocked while either half sees reset.
     - ``+test=resets``, ``crossings`` check of sign-off
   * - S4
     - After a ``START`` write, the FIFO read pointer and ``STATUS.BUSY``
       reach ``reg_clk`` through separate synchronizers. If the pointer
       resolves one ``reg_clk`` cycle ahead of ``BUSY``, a ``STATUS`` read
       returns ``PENDING`` = 0 and ``BUSY`` = 0 before the frame has started,
       and a driver that polls for both at 0 takes the frame as finished. The
       same holds for ``COMMAND.MBIST`` and a stale ``MBIST_DONE``.
     - medium
     - The core takes a ``START`` or ``MBIST`` from the FIFO as before, but
       the FIFO's read pointer that crosses to ``reg_clk`` shows the removal
       only 12 ``clk`` cycles (about 2.8 ``reg_clk`` cycles) after status
       shows ``BUSY`` or ``MBIST_BUSY``. The two synchronizers can differ by up to two
       ``reg_clk`` cycles and one ``clk`` cycle, less than the hold at the
       supported clock periods, so ``PENDING`` cannot fall before the status
       bit is visible.
     - ``+test=regs +status_order``, the ``STATUS`` order sweep (a
       ``STATUS`` read in every ``clk`` phase,
       0.47 ns apart, around the end of a frame behind which a ``START``
       waits, of a frame behind which an ``MBIST`` waits, and of a BIST run
       behind which a ``START`` waits, each read with ``PENDING``, ``BUSY``
       or ``MBIST_BUSY`` at 1)
   * - S5
     - ``rst_n`` falls just after a ``clk`` edge while ``feat_tvalid`` and
       ``feat_tready`` are 1. The mask acts only once the synchronizer output
       falls, so two or three more beats transfer while the pin is low. The
       interface states that no beat transfers while ``rst_n`` is asserted.
     - low
     - The interface states that the masks follow the synchronized
       reset, within three edges of the receiving clock, and that beats taken
       in that time are discarded with the frame.
     - ``+test=resets`` (handshake checks timed from the synchronized reset)
   * - S6
     - A full-load frame overruns in stripe 0, and a parking frame with a valid
       pose follows. Stripe 0 stays behind its closed root gate, so
       ``frame_start`` does not clear its sticky flag, and ``STATUS.OVERRUN``
       still reads 0001 after the parking frame.
     - low
     - ``STATUS.OVERRUN`` bit p is masked with bit p of the frame's
       ``STRIPE_EN``, so a stopped stripe reads 0.
     - ``+test=pose`` (a parking frame after ``pose_beyond_pos``)
   * - S7
     - BIST finds a fault in window bank 0 of stripe 2 (``MBIST_FAIL`` bit
       20), then ``reg_rst_n`` is pulsed alone. ``MBIST_DONE`` returns from
       the core through its synchronizer, but a ``reg_clk`` copy of
       ``MBIST_FAIL`` that loads only when ``MBIST_DONE`` rises reads 0, and
       the faulty SRAM passes.
     - low
     - ``STATUS`` and ``MBIST_FAIL`` live in the ``clk`` domain, and their
       ``reg_clk`` copy is reloaded in every cycle in which the synchronized
       ``MBIST_DONE`` is 1, so ``reg_rst_n`` alone does not lose them.
     - ``+test=mbist`` (``reg_rst_n`` after ``MBIST_DONE``, result read again)
   * - S8
     - At 22 lanes (W = 464) the goal of 10,240 lane-cycles a cell leaves
       1.45 cycles a cell, or 69 cycles a row for the three leading warps.
       Three warps of 20 cycles, each followed by its ``SHIFT`` 4 cycles
       later, take 72 cycles, and the figure becomes
       22 x (464 + 72 / 48) = 10,241.
     - low
     - None at 24 lanes, which leave 512 cycles a row. If trial synthesis
       calls for 22 lanes, the row overhead is measured before the lane count
       is fixed.
     - ``+test=workload`` (``FIGURE cell_cycles``, ``goals`` check)
   * - F1
     - ``scan_en`` goes from 1 to 0 at the end of a shift, and its tree to
       about 8,600 SE pins a partition settles only after the next capture
       edge. The func mode held ``scan_en`` at 0, the shift mode at 1 and the
       flow cut its paths, so sign-off timed none of them.
     - medium
     - The shift mode leaves ``scan_en`` free, with its port budget against
       ``clk`` and against ``reg_clk`` (chain 8), so the tree must settle
       within the 10 ns cycle. Freed on run bev-route-7, it missed setup by
       5.16 ns into ``reg_clk`` registers, timed against ``clk``'s budget
       through the crossing bound, and hold by 7.6 ps at FF at the
       ``reg_clk`` chain's SE pins, which the flow had cut. The top's flow now
       repairs its hold.
     - ``signoff`` slack in the shift mode; ``make flat-timing`` (``FIGURE
       scan_enable_delay_ps`` and ``scan_enable_slew_ps``)
   * - F2
     - The scan swap tied SI of every flop left off a chain to its own QN.
       An SDFH loads SI while SE is high, so the top's 42 synchronizer flops,
       the four reset synchronizers among them, inverted on every shift
       cycle.
     - high
     - Synchronizer flops stay plain flops, off the chains, and
       ``make check-targets`` counts them apart from the scan flops. On run
       bev-route-7's netlist the four reset synchronizer outputs changed
       19,417 times during shift.
     - ``make gatesim-scan-top`` (reset synchronizer outputs and root gate
       enables watched); ``tests/cases/gatesim_toggling_reset.v``
   * - F3
     - ``check-targets`` and the CI floorplan check accepted utilization from
       50 to 62%, so a partition at 58.07% (run stripe-route-7) passed
       against the specification's 56%.
     - medium
     - The final layout is held to 56% within half a point and the placed
       partition to the plan's prediction, 52.7% within half a point, with
       the die at 1.5 : 1 inside the limits' band.
     - ``make check-targets``, ``make check-floorplan`` and their self-tests
   * - E1
     - The flag's synchronizer was a new module, ``langur_sync_flag``. The
       scripts that keep synchronizer flops plain and off the chains know
       synchronizers by the module names ``langur_sync_bit`` and
       ``langur_reset_sync`` only, so ``make check-targets`` would count its
       two plain flops outside a synchronizer, and a rebuild would stitch
       them into chain 8.
     - medium
     - The synchronizer is a ``langur_sync_bit`` with a new parameter,
       ``HAS_RESET`` = 0, whose module name every script already knows.
     - ``make own-checks`` (``check-targets``: plain flops only in
       synchronizers), ``crossings`` in ``signoff run
       signoff/langur_bev.toml``
   * - E2
     - With ``test_mode`` at 1 every gate passes every edge, and the held
       count reloaded the running count at every ``clk`` edge. At five
       ``reg_clk`` edges in a row ``FRAME_CYCLES`` read 101, 106, 110, 114
       and 118 with no frame end, so the 26 bits crossed while they
       changed. In the shift mode nothing qualified the crossing.
     - medium
     - The held count loads only at a frame end and the copy only at a
       synchronized flag edge, by enables beside the gates.
     - ``crossings`` in both modes of ``signoff run
       signoff/langur_bev.toml``
   * - E3
     - A frame ends 2 to 5 ns before ``reg_rst_n`` rises, with a read held
       across the release. The first access returned the frame's count,
       where the specification said that such a frame is not recorded and
       that the first access after a reset reads 0.
     - low
     - The specification leaves the outcome free in the window around
       ``reg_rst_n``, and says so in both places.
     - ``+test=resets`` (frames that end 3.7 cycles before the fall, 4.3
       after it and 3.1 after the rise, ten reads across the release, each 0
       or the frame's whole count, and an exact count of the frame after)
   * - E4
     - A frame runs and ``reg_rst_n`` is pulsed with a ``STATUS`` read held
       across the release. ``STATUS`` reads 0 because its synchronizers are
       cleared, and a following ``FRAME_CYCLES`` read returns 0 while the
       frame still runs, against the rule that a read after ``BUSY`` at 0
       returns the new count.
     - low
     - The rule holds for ``BUSY`` at 0 after ``BUSY`` at 1 with no reset
       between, and the specification says that ``STATUS`` reads 0 in an
       access whose data is taken at or before the fourth rising ``reg_clk``
       edge after the register port's reset releases.
     - ``+test=resets`` (a second ``reg_rst_n`` pulse in mid-frame with two
       ``STATUS`` reads across the release, the first 0 or the state before,
       the second that state), and the bench takes ``BUSY`` at 0 as a frame's
       end only after a read of 1 with no reset between
