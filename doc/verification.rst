Verification plan
=================

Langur-BEV is checked at its top level, beat by beat, against a bit-exact
reference model. The model writes test vectors from the specification, a
self-checking testbench drives them through ``langur_bev`` as the SoC would,
and sign-off runs that testbench on the RTL and on both netlists. A few
scripts of the project cover the targets that sign-off does not measure.
Runs of this plan are recorded in ``runs/``.

Reference model
---------------

The model in ``model/langur_model.py`` is written in Python with NumPy from
the *Langur-BEV design specification* and the *Langur-BEV interface* only. It
computes a frame of any height with any stripe enables: the pose, the
interpolation with its grid and window rules and the overrun flag of each
stripe, the zero padding, both convolutions, the gate functions and the state
update. The convolution sums are computed directly, so the MAC schedule cannot
change a result. Packing the weights into store words for L lanes is a
separate step, which a round trip checks at 22 and 24 lanes.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make model``
     - regenerates the cases in ``tests/cases/`` with ``model/gen_cases.py``,
       at the lane count of ``rtl/langur_config.vh``
   * - ``make model-test``
     - runs the self-test in ``model/test_model.py``

The self-test covers the packing round trip, the gate functions at their
segment boundaries, the bilinear weights, the ``hnew`` order, parking against
full load on the active columns, and the overrun flags of a pose beyond the
limits.

Test vectors
------------

Each case is a folder of ``$readmemh`` files generated with fixed seeds. You
must not edit them. Run ``make model`` again when the lane count or the model
changes, and commit the result. The ``README`` of each case gives its pose,
height, stripe enables, lane count and seed.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames, H
     - What it sets up
   * - ``workload``
     - 1, 4
     - full load, random weights, features and state, small rotation and
       translation
   * - ``parking``
     - 1, 3
     - ``STRIPE_EN`` = 0110
   * - ``park_to_full``
     - 2, 3
     - a parking frame whose ``hnew`` is the ``hprev`` of a full-load frame
   * - ``closed_loop``
     - 2, 3
     - two full-load frames, the first frame's ``hnew`` returned as ``hprev``
   * - ``pose_limit_pos``, ``pose_limit_neg``
     - 1, 9
     - TX = TY = +1791 and -1791, all cells at the pose limit, no overrun
   * - ``pose_beyond_pos``, ``pose_beyond_neg``
     - 1, 9
     - TX = TY = +1920 and -1920, half a row beyond the limit, overrun in
       all four stripes
   * - ``border_t20``
     - 1, 4
     - t = (2, 0) without rotation, border rows and columns
   * - ``border_t0m2``
     - 3, rows 2, 1 and 1 checked
     - t = (0, -2) without rotation, then two rotations that leave a single
       tap of some stripes outside the window
   * - ``stripe3_alone``
     - 1, 10
     - only stripe 3 enabled, so that state writes fall between its warps

A case holds ``setup.hex`` (the register writes before frame 0, weights
included), and for each frame k the files ``frame<k>_regs.hex``,
``frame<k>_feat.hex``, ``frame<k>_hprev.hex``, ``frame<k>_hnew.hex`` and
``frame<k>_status.hex``. ``case.hex`` gives the number of frames and the
height of each.

Testbench
---------

The testbench in ``tb/langur_bev_tb.sv`` follows the specification and uses
nothing of the RTL but its ports. It drives the three streams and the
register port by their protocols, with optional random stalls, checks each
``hnew`` beat and the ``STATUS`` bits against the vectors, and reports its
progress as it runs. A run passes when its last line is ``BENCH PASS``.
A watchdog fails a run that stops making progress. You can run one test with
``make sim TEST=workload``.

Assertions in the RTL are active in all runs. They check that weight delivery
takes five edges from the store address register to the lane operand
registers in each stripe, that the data of an SRAM read is taken in the
next cycle, and that no SRAM is enabled while its logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - What it checks
     - Covers
   * - ``+test=workload``
     - Full load for at least 50,000 cycles of steady processing, with each
       beat checked. Prints ``FIGURE cell_cycles``, ``FIGURE mac_lanes``
       and the bounds of the steady window for the power analysis.
     - R11, S8, full-load activity
   * - ``+test=parking``
     - Stripes 1 and 2 only, zero beats from the stopped stripes.
     - S1, parking activity
   * - ``+test=idle``
     - Register setup, then a long stretch without a frame. Prints the bounds
       of the idle window.
     - idle activity
   * - ``+test=closed_loop``
     - The second frame is fed the ``hnew`` captured from the first.
     - R7
   * - ``+test=park_to_full``
     - A parking frame, then a full-load frame fed its ``hnew``.
     - S1
   * - ``+test=pose``
     - The four pose cases, outputs and ``STATUS.OVERRUN`` of each stripe.
       A parking frame after ``pose_beyond_pos`` checks the flags of stopped
       stripes.
     - R5, S6
   * - ``+test=border``
     - Both border cases against the zero-padded model.
     - R6
   * - ``+test=resets``
     - ``rst_n`` alone, ``reg_rst_n`` alone and both, each at the minimum
       length, from a random state, in mid-frame, while idle, while parked and
       in each cycle of a posted write. An access in the first ``reg_clk``
       cycle after each reset, then a short frame. No handshake completes
       while the logic behind its port is in reset.
     - R1, R2, R4, S3, S5
   * - ``+test=gating``
     - A weight load and a ``START`` while idle, ``hnew_tready`` held low
       across the end of a frame, and input beats offered before a frame and
       across a gate closing.
     - R3, S2
   * - ``+test=regs``
     - ``ID``, reset values, read-back, ``WEIGHT_ADDR`` stepping, unmapped and
       read-only writes, ``PENDING``, a full FIFO behind a running frame, a
       ``START`` during a frame and a BIST run with good models. ``STATUS``
       is polled from a ``START`` to the end of its frame, and ``BUSY`` or
       ``PENDING`` must read 1 throughout.
     - S4 from idle
   * - ``+test=regs +status_order``, the ``STATUS`` order sweep after the
       register checks (``+test=status_order`` runs the sweep alone)
     - One-row frames in a chain, each ended at a chosen ``clk`` edge by
       holding its last ``hnew`` beat. A ``START`` waits behind 34 of them and
       an ``MBIST`` behind 35 more, and a ``START`` waits behind each of
       those BIST runs. Six ``STATUS`` reads around each end are placed
       0.47 ns further on at each step, so that every ``clk`` phase from the
       end to 64 ns after it is read. Each read must show ``PENDING``,
       ``BUSY`` or ``MBIST_BUSY`` at 1, and ``FRAME_CYCLES`` is checked after
       every frame.
     - S4
   * - ``+test=stalls +seed=1``
     - Random back-pressure on all three streams, including stalls in the
       middle of a row.
     - stream protocol
   * - ``+test=mbist +sram_fault=...``
     - A fault placed in every SRAM sets every ``MBIST_FAIL`` bit (mask
       0xFFFF_FFFF), and a wrong bit is named by its SRAM.
       The result is kept after ``reg_rst_n`` alone and cleared by
       ``rst_n`` alone, and a second BIST run with weight writes queued
       behind it sets it again.
     - S7, memory BIST

The SRAM models in ``rtl/models`` take ``+sram_fault=`` with the end of an
instance path. The matching model inverts bit 0 of each word read from
address 5.

Frame cycle count
~~~~~~~~~~~~~~~~~

The testbench measures every frame of every run at the ports. It takes S as
the first ``clk`` edge of the frame at which ``feat_tready`` is 1, and E as
the edge at which the frame's last ``hnew`` beat transfers. It also counts
``reg_clk`` edges from ``clk`` edge E + 2. Each read of ``FRAME_CYCLES`` in
any run is checked against the value that its transfer edge allows. Up to
the fifth edge that is the previous count, at the sixth either count whole,
and from the seventh on E - S + 9, saturated at 0x3FF_FFFF. Either reset sets
the expected value to 0. Where the interface leaves the outcome free, a read
must still be 0 or one of the counts involved, whole. Once a read has shown a
count, no read may return 0 until the next reset. A run fails when a frame
ends and its count is never read back.

The testbench takes ``BUSY`` at 0 as the end of a frame only after a read of
``BUSY`` at 1 with no reset between, because ``STATUS`` reads 0 for a few
cycles after ``reg_rst_n`` while a frame runs. Otherwise it reads the count
seven ``reg_clk`` edges after E + 2.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - E - S + 9 in the first read after ``STATUS.BUSY`` reads 0, following
       a read of 1 with no reset between
     - each frame that a run waits for to its end
   * - The previous count while a frame runs
     - each ``STATUS`` poll during a frame
   * - A read at the fifth, sixth and seventh edge after E + 2
     - the second, fourth and third frames of ``+test=regs``
   * - Reset value, writes of 0 and 0x3FF_FFFF ignored, a BIST run leaves
       the count
     - ``+test=regs``
   * - 0 in the first access after ``rst_n`` alone in mid frame, then an
       exact count for the next frame
     - ``+test=resets``
   * - 0 in the first access after ``reg_rst_n`` alone in mid frame, then the
       frame's full count from its ``START``
     - ``+test=resets``, twice
   * - ``STATUS`` held across ``reg_rst_n`` alone in mid frame reads 0 or the
       state before the reset, and the next access reads that state, with
       ``BUSY`` at 1
     - ``+test=resets``, in the second of those frames
   * - 0 or E - S + 9, whole, in ten reads queued across ``reg_rst_n`` alone,
       from 6 to 42 ``reg_clk`` cycles after it rises, for a frame that ends
       3.7 cycles before the reset falls, 4.3 cycles after it falls, or 3.1
       cycles after it rises. Then an exact count for the next frame
     - ``+test=resets``, three frames
   * - 0x3FF_FFFE for a frame of 2^26 - 2 cycles, 0x3FF_FFFF for one of
       2^26 + 1
     - ``make sim TEST=frame_saturation``, by hand

To place a read at a chosen edge, the testbench holds the frame's last
``hnew`` beat and lets it go just after a ``reg_clk`` edge, so that E + 2
falls before the next one. It then checks that a read met that edge. The
testbench reaches nothing inside the design, so no check of the count is
white-box.

Sign-off
--------

The ``signoff`` command runs the testbench through the checks below, from
``signoff/langur_bev.toml``. CI runs
``signoff run signoff/langur_bev.toml --only lock,design,bench,mutants,coverage``
and the partition's ``coverage`` on each landing. ``make signoff`` runs all
checks at both levels. It builds and signs off the partition, writes the
partition's hand-off views from that sign-off run's extraction, then builds
and signs off the top on those views, and ends with the scripts below.

.. list-table::
   :header-rows: 1

   * - Check
     - What it uses
     - From
   * - ``bench``
     - the runs above on the RTL
     - each landing
   * - ``mutants``
     - the runs, against mutants of the RTL
     - the first landing whose testbench passes
   * - ``coverage``
     - line and branch coverage of all runs, at both levels
     - each landing
   * - ``gatesim``
     - the runs on the synthesized and the final netlist, from random
       starts and from all ones
     - ``make signoff``
   * - ``crossings``
     - the crossing schemes of both clocks and both resets
     - ``make signoff``
   * - ``goals``
     - the ``FIGURE`` lines of ``+test=workload``
     - ``make signoff``
   * - ``power``, ``ir``
     - the activity of ``+test=workload``
     - ``make signoff``

The memory BIST simulation on the final netlists is the ``+test=mbist`` run
of ``gatesim``.

Coverage
~~~~~~~~

The ``coverage`` check of sign-off runs the twelve runs with line and branch
coverage at both levels. At the top level they reach 100% of lines (1,162) and
99.3% of branches (451 of 454). At the partition level, where ``u_stripe0``
is counted, they reach 100% of lines (557) and of branches (181). The
partition's bench is the same testbench around the whole block, so its files
include the weight store's SRAM model.

Three points are excluded in the sign-off configurations, because no input
reaches them. They are the sequencer's default state arm, the lower
saturation of the state update, and the step between rounds of pass A, which
only lane counts of 16 and below use. Three branches stay uncovered. They are
the hold arms of the register file, the BIST result register and the core
register copies, which get a clock edge without their enable only when
``test_mode`` is 1. The testbench runs in the functional mode.

Scripts beyond sign-off
-----------------------

The scripts below measure what sign-off does not. ``make signoff`` runs
each of them after the sign-off runs of both levels, on the final layouts,
or on the RTL where the table says so. The floorplan check runs in CI on the
placed partition instead, and the hand-off checks run in ``make handoff``.
Each make target named here runs one. A figure that misses its target
stands in ``signoff/pending``. Each script fails when it cannot run. The
self-tests below show each one failing on a bad input, kept in
``tests/cases`` or made at run time from a good layout.

.. list-table::
   :header-rows: 1

   * - Self-test
     - Scripts it covers
   * - ``make gatesim-selftest``
     - cell models, chain tracing, scan shift, the watch of reset
       synchronizers and root clock gates, memory BIST and four-state reset
   * - ``make checks-selftest``
     - flat timing, the SRAM enables of a parking run on the netlists, the
       power script's instance names, the sign-off drop total and the scan
       inputs
   * - ``make check-targets-selftest``
     - the design targets, the partition's final utilization and plain
       flops outside the synchronizers
   * - ``make check-sram-clocks-selftest``
     - the SRAM clock lead
   * - ``make check-floorplan-selftest``
     - the floorplan, on bad flow settings and on the old outline
   * - ``make power-selftest``
     - the SRAM enables against the schedule, and the power script's share
       of annotated pins
   * - ``make ir-selftest``
     - the static drop sum of both levels, and a drop session on bump feed
       points without VSS
   * - ``make handoff-check-selftest``
     - every hand-off check

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
     - Target
   * - Scan shift (``make gatesim-scan``)
     - a pattern shifted through each chain of the final netlists in the
       ``shift`` mode, lockup latches included, after both resets with
       ``scan_en`` low; on the top, every reset synchronizer output and
       every root clock gate enable through the whole shift
     - the pattern leaves each chain after as many shifts as it has
       flip-flops, and no watched signal of the top changes once
       ``scan_en`` is high
   * - Four-state reset (``make gatesim-reset``)
     - an Icarus run of the final netlist from unknown state through both
       resets
     - no control output is unknown after reset (``scan_out`` is undefined
       outside test mode and is not checked)
   * - Memory BIST (``make gatesim-mbist``)
     - the BIST through the register port on the netlists, with good SRAM
       models and with a fault in one SRAM of a partition and one of the top
     - ``MBIST_FAIL`` is 0 with good models and has exactly the faulted bit
   * - Flat timing (``make flat-timing``)
     - the top with the partitions' netlists and parasitics, both modes, slow
       and fast corners
     - no negative setup or hold slack
   * - Scan inputs (``make check-scan-inputs``)
     - each ``scan_in`` bit of the partition's final netlist, followed
       through buffers and inverters, and the ``SE`` pin of every scan
       flip-flop it reaches, with the scan multiplexer of the ``SDFH`` cells
       read from Liberty
     - every bit ends only at ``SI`` pins whose ``SE`` is ``scan_en`` through
       an even number of inverters, or tied low; on the top's final netlist
       every lockup latch output (``scan_lockup*``) ends only at such pins
       or at a partition's ``scan_in`` pin, so the functional false path from
       the lockup latches holds
   * - SLVT share (``make check-targets``)
     - instances of the final netlists by threshold voltage
     - at most 25%
   * - Hold-buffer share
     - area of the buffers inserted for hold, after the first clock tree and
       on the final layout
     - under 8% of cell area
   * - Gated flops
     - flip-flops behind a clock gate
     - at least 90%
   * - Plain flops
     - flip-flops of the final netlists that are not scan flip-flops
     - only in the reset and crossing synchronizers (``langur_reset_sync``,
       ``langur_sync_bit``)
   * - Partition utilization
     - cells, taps and SRAMs of the partition's final layout against its
       core
     - within half a point of 56%
   * - Floorplan (``make check-floorplan``, in CI)
     - the placed partition and its flow settings: die area, die and core
       aspect, placed utilization, pin edges and layers, macro places,
       orientations and keep-outs, a tap in every row, routing layers, and
       the scan chains traced from their ports. ``make bev-check-floorplan``
       holds the top's floorplan and its channels the same way.
     - the die inside the band of the level's limits, the partition's die
       and core at 1.5 : 1 and its placed utilization in the band that the
       specification derives in its Floorplan section, channels between the
       top's partitions at most 10 um, and every flop but the synchronizers'
       on a chain
   * - SRAM clock lead (``make check-sram-clocks``)
     - each SRAM's clock arrival against its first input register at FF
     - at least 25 ps ahead
   * - SRAM enables while stopped (``make power-ratios``)
     - the idle and parking runs on the final netlists
     - no SRAM enabled while idle or in a stopped stripe
   * - SRAM enables against the schedule (``make sram-enables``)
     - the workload and parking runs on the RTL, with a counter bound to each
       SRAM model, against the reads and writes that the specification's
       schedule makes for each run's case
     - no SRAM enabled on a cycle without an access
   * - Idle and parking power (``make power-ratios``)
     - standard-cell power on the idle and parking windows against full load
     - at most 15% and 65%
   * - Static drop (``make ir-static``)
     - the project's own analysis in OpenROAD of each level at full and
       partial load on the activity of ``make power-ratios``, with the SRAMs
       at the specification's figures, the top fed from its bumps and each
       partition copy drawing its own power
     - each level within its share of the limits, and both levels added at
       most 3% a rail at 1.25 times the power
   * - Static drop from sign-off (``make drop-total``)
     - the ``ir`` figures of both levels' sign-off runs, added and scaled to
       1.25 times full-load power
     - at most 3% a rail
   * - Hand-off (``make handoff-check``)
     - the hand-off views of both levels, as the *Integration notes* list
       them
     - the abstracts match the layouts, the top holds the partition's layout
       unchanged, the views that the top's flow and sign-off read are the
       partition's hand-off, and the manifest lists every view

The top's scan shift simulation finds the signals it watches in the netlist
by structure, and fails when it finds no reset synchronizer or no root clock
gate. A reset synchronizer output is the ``QN`` pin of the second of two
flip-flops in series behind an input named ``*rst_n``. A root clock gate is an
``ICGx`` cell whose ``ENA`` comes from a flip-flop. Both paths may pass through
buffers and inverters only. A gate is watched at ``ENA`` or ``SE``, the value
its latch takes, because its enable register is on a chain and its ``ENA``
pin follows the shifted data. ``test_mode`` on ``SE`` must hold it open. The
log also counts the ``ENA`` changes, and names each watched signal that
changes with the shift cycle of its first change. A synchronizer flip-flop
made a scan flip-flop with its own ``QN`` on ``SI`` inverts in every shift
cycle and fails this check. The bev-route-7 netlist was built that way. The
flow now keeps every synchronizer flip-flop a plain flop off the chains
(``flow/common/scan_swap.tcl``), and ``make check-targets`` and
``make check-floorplan`` fail on a plain flop anywhere else.

Figures that rest on the typical-only SRAM models are estimates, and the
results will say so.

Known weaknesses
----------------

The ``mbist`` run places the models' read fault in every SRAM
(``+sram_fault=u_ram``) and expects all 32 ``MBIST_FAIL`` bits, so a BIST
engine that never reads its SRAM, or never compares, fails the run. On a
mismatch the run names the SRAM behind each wrong bit. The BIST runs with good
models in ``workload`` and ``regs`` still show that no bit is set without a
fault. This placement catches two survivors of the last mutation run, the
``second_op`` register of a line buffer engine inverted and that of a window
bank engine stuck at 1.

The last mutation runs of both levels left twelve more survivors. They
change nothing at the block's ports in any run, and the testbench must not
look inside the design, so they are left:

- Clock gate enables held open, which are ``frame_want`` stuck at 1 and the
  ``~rst_n`` terms of a MAC lane's operand gate, the interpolator's column
  gate and the line buffer's first hold gate. The lane and interpolator
  stages behind them are read only on their own valid bits, and the command
  bus that the hold registers follow stays unchanged for four cycles after
  each command, so only power changes. The units behind the frame gate stay
  idle while their clock runs, except that a frame starts one cycle sooner
  after a ``START`` that finds the block idle. The interface leaves that
  latency free.
- A lane's operand valid bit stuck at 1, and a lane from 16 up kept busy in
  pass C. Both add products that no result uses, because each segment starts
  its accumulator afresh and the gate unit reads pass C from lanes 0 to 15
  only.
- The clock of one lane's sum gate inverted. The sum register then loads on
  the falling edge, half a cycle early, and the gate unit reads it many cycles
  later. Only the half-cycle path that it makes in timing analysis can show
  it.
- The reset term of a window bank's SRAM enable. The SRAM can then be enabled
  in the first cycle of a reset, but its contents are undefined after
  ``rst_n`` until the next frame loads them again.
- The reset value of the row buffer's ready register. Its first ``prepare``
  pulse masks it in the cycle in which it could be used.
- A window bank engine whose done bit rises early, and the line buffers' done
  bits left out of a partition's BIST done. The four window engines run in
  lockstep and take four times as long as the line buffer engines, so the
  partition's done bit rises in the same cycle.
- Bit 3 of a window bank engine's start address stuck at 1, so that its
  ascending elements skip addresses 0 to 7. Its descending elements still read
  address 5, where the models' only fault sits. Only a fault that the
  ascending elements alone detect would show it, and the models have no such
  fault.

Other weaknesses:

- The RTL assertions are armed once their module's reset has been low, so
  they check nothing before the first reset.
- With ``test_mode`` at 1 and ``scan_en`` at 0 the line buffer's hold
  registers, which have no enable but their clock gate, change every cycle,
  and a frame fails the SRAM wrapper's read check. Function is defined in
  the functional mode only, and the testbench runs there.
- Three branches of the register file, the BIST result register and the
  core register copies are reached only with ``test_mode`` at 1, and stay
  uncovered.
- The top's scan shift simulation runs in Verilator, which has no unknown
  state, so its flip-flops start from random values before both resets.
  Only the partition's runs are four-state. All gate-level runs have zero
  delay, and lockup-latch timing is left to timing analysis, as is the
  change of ``scan_en`` between shift and capture. The ``shift`` mode
  leaves ``scan_en`` free and times it against its port budget on both
  clocks.
- ``make gatesim-mbist`` faults two of the 32 SRAMs, and the ``mbist`` run
  faults all 32. Both use the models' single read fault.
- The power ratios count the activity of a window that an RTL run of the
  same testbench gives, because the activity file cannot be stopped at the
  window's end. The gate-level run stops there, so its own verdict is not
  reached.
- To keep all runs under 40 s, the pose, border, stalls and second frames of
  the two-frame runs stop once the rows that carry their check are done, and
  the later rows are not checked.
- ``stalls`` runs one seed.
- The ``STATUS`` order sweep of ``+test=regs +status_order`` takes about
  60 s of the runs' 150 s, over the 40 s that keep gate-level runs and
  mutants short. It steps its reads by 0.47 ns. The window in which the
  RTL without the FIFO hold read an ``MBIST`` queued behind a frame as
  ended was about 0.7 ns wide, so a much coarser step could miss such a
  window.
- The sweep runs at 943 ps and 4.0 ns only. The other supported clock
  periods rest on the argument in the specification, not on a run.
- The saturation run holds the last ``hnew`` beat of two frames for about
  2^26 cycles each. It takes about 32 minutes, so it is not one of
  sign-off's runs, and sign-off's mutants of the saturation can survive.
- At the sixth edge after E + 2 a read is only checked to be one of the two
  counts, so a mix of them shows only in bits in which they differ. The
  fourth frame of ``+test=regs`` holds its last beat 16,384 cycles longer,
  so that a mix split at any bit from 1 to 15 differs from both counts. Bits
  16 to 25 are 0 in both.
- For a frame that ends within 8 ``reg_clk`` cycles of a ``reg_rst_n``
  pulse, a read is only checked to be 0 or that frame's count, and not for
  the edge at which the count appears. The ``resets`` run ends a frame at
  three points inside that window and none at its limits. The design
  recorded only the frame that ended after the reset rose.
- No run ends a frame within 8 ``reg_clk`` cycles before ``rst_n``, where a
  read is likewise only checked to be 0 or that frame's count.
- No run reaches the case in which the testbench waits for the count
  without a read of ``BUSY`` at 1 since the last reset.
- Frames that a run leaves running at its end are checked only while they
  run. These are the second frames of ``closed_loop``, ``park_to_full`` and
  ``gating``, ``pose_beyond_pos``, ``border_t20`` and the ``stalls`` frame.
- ``make sim`` simulates the clock gate cell with the project's own model in
  ``tb/cells``. Sign-off uses its own model of the kit's cell instead.
- ``make check-scan-inputs`` covers both sides of the top's functional
  false path from its lockup latches: the latches' outputs on the top's
  netlist, and each partition ``scan_in`` pin that they reach on the
  partition's netlist. That each partition's
  ``scan_en`` pin follows the top's ``scan_en`` port without inversion was
  seen once on the top's final netlist (12 to 30 buffers, none inverting),
  and no committed check holds it. The check is structural and counts only
  ``SDFH`` cells as scan flip-flops, so a bit that reaches no ``SI`` pin
  passes with a count of zero.
