Sign-off runs and the project's checks
======================================

Release 1.0
-----------

``make signoff``, ``make handoff`` and ``signoff run --release`` at both
levels ran on one clean clone of commit a76e8c0 (``release_1_0.rst``). The
build rebuilt stripe-route-13 and bev-route-17e byte for byte (runs
stripe-clean-15 and bev-clean-18):

::

    SIGNOFF PASS langur_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS langur_bev: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both lines stand for the runs in ``make signoff`` and for the runs with
the release bars alike. The clone stood beside the specification, so the
lock check passed in each. All ten own checks passed, with the figures of
the tenth round below. ``make ir-static`` ran on bev-route-17e's layout
this time: 1.937% on VDD and 1.922% on VSS at 1.25 times full load
(``static_ir.rst``, with the drop maps).

Layouts of the tenth round
--------------------------

``make signoff`` ran as one command from a clean clone of commit e4858d7
(``sequencer_delays_and_one_command.rst``). It rebuilt stripe-route-13
byte for byte (run stripe-clean-14) and the top as bev-route-16f with seven
clock gate clones renamed (run bev-clean-17), and both signed off:

::

    SIGNOFF PASS langur_stripe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS langur_bev: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its own checks passed except ``make check-sram-clocks``, which read the
row buffer at 18.9 and 22.1 ps as on bev-route-16f. The whole command
took 17,207 s (287 min) and ended ``make signoff: some steps failed``, for
that check alone.

The top's run bev-route-17e (the row buffer's sequencer registers behind
delay cells, sixteen setup rounds in the change stage), built on
stripe-route-13's hand-off views, was signed off with the files of commit
9588928 by ``signoff run signoff/langur_bev.toml -D variant=s18e -j 6``,
in 4,124 s:

::

    PASS  slack        36 of 36 items passed, 93 s
    PASS  clocks       16 of 16 items passed, 558 s
    PASS  lvs          7 of 7 items passed, 808 s
    PASS  ir           2 of 2 items passed, 1329 s
    PASS  mutants      2 of 2 items passed, 3108 s
    PASS  drc          3 of 3 items passed, 4124 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS langur_bev: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup 0 ps at SS and TT (the lockup latch ``scan_lockup0_2``),
hold +2.5 ps at FF (``u_state_input/out_data[113]`` into
``u_command_issue/g_bus[2].data_q[113]``), port skew 28.5 ps at SS and
32.3 ps at FF over 465 registers, clock slew 44.6 ps at TT, data slew
300.9 ps at SS, drop 1.527% on VDD and 1.449% on VSS, 0 router and drc
violations, 4,212.5 um2 of cells, mutants 26 of 30 and 16 of 20.

The project's checks on stripe-route-13 and bev-route-17e:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - ``make check-targets``
     - pass: top SLVT 1.37%, hold buffers 5.93%, gated flops 91.22%; the
       partition as in the ninth round
     - 25%, 8%, 90%
   * - ``make check-grid-vias``
     - pass: the same crossings as in the ninth round, none without its
       stack
     -
   * - ``make check-sram-clocks``
     - pass: partition 6 of 6 (44.7 to 80.5 ps); top 8 of 8 (row buffer
       35.4 and 38.8 ps, after ``u_sequencer/frame_rows[7]``, weight store
       60.8 to 103.0 ps)
     - 25 ps at FF
   * - ``make check-scan-inputs``
     - pass
     -
   * - ``make gatesim`` on the final netlists
     - pass: 8 partition and 9 top chains, 15 watched signals held, reset
       known in 84 cycles, BIST finds exactly the planted faults
     -
   * - ``make flat-timing FLAT_SOURCE=signoff``
     - pass: setup 0.0 ps and hold +6.3 ps at SS, setup +13.7 ps and hold
       +2.5 ps at FF, +11.7 ps across the partitions' pins
     - no negative slack between registers

``make drop-total`` on bev-route-17e's sign-off adds the same 2.038% and
2.020% as on bev-route-16f (2.548% and 2.525% at 1.25 times full load).
The SRAM enable counts run on the RTL and passed in bev-clean-17's own
checks. ``make power-ratios`` on its sign-off netlist and extraction reads
91.43 mW of standard cells at full load (91.42 mW on bev-route-16f),
parking 52.15% and idle 3.01%. The static drop of both levels (``make
ir-static``) was not run on bev-route-17e.

Layouts of the ninth round
--------------------------

The partition stays stripe-route-13 (eighth round, ``SIGNOFF PASS``). Its
rebuild in a clean clone of commit 891d1a6 (run stripe-clean-13, ``make
layout-stripe FLOW_CORES=8`` then ``signoff run signoff/langur_stripe.toml
-j 7``) gave the same databases byte for byte and ended ``SIGNOFF PASS
langur_stripe: 28 passed``.

The top's run bev-route-16f (bev-route-16's routed database with the change
stage of commit 4cbe179, ``grid_vias_and_partition_clocks.rst``), built on
stripe-route-13's hand-off views, was signed off with the files of commit
4cbe179 by ``signoff run signoff/langur_bev.toml -D variant=s16f -j 9
--record``, in 3,407 s, on a machine shared with a second top run:

::

    PASS  slack        36 of 36 items passed, 107 s
    PASS  clocks       16 of 16 items passed, 553 s
    PASS  power        4 of 4 items passed, 858 s
    PASS  ir           2 of 2 items passed, 1122 s
    PASS  mutants      2 of 2 items passed, 2315 s
    PASS  drc          3 of 3 items passed, 3407 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS langur_bev: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup 0 ps at SS and TT (``u_stripe1/scan_out[0]`` into the
lockup latch ``scan_lockup0_2``, which borrows time) and hold +2.2 ps at FF
(``u_feature_input/out_data[47]`` into the row buffer's SRAM 0), port skew
26.9 ps at SS over 465 registers, clock slew 48.1 ps at TT, data slew
306.9 ps at SS, drop 1.527% on VDD at ``u_stripe2`` and 1.449% on VSS at
``u_stripe1``, 0 router and drc violations (351 of 1,755 windows), power
269.6 mW by sign-off's setting, 4,208 um2 of cells. The run bev-route-16
before its change stage was rerun failed setup by 0.69 ps on three input
port paths and was stopped after 19 checks.

The project's checks on stripe-route-13 and bev-route-16f:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - ``make check-targets``
     - pass: partition SLVT 0.22%, hold buffers 7.16%, gated flops 90.19%,
       utilization 56.20%; top SLVT 1.24%, hold buffers 5.80%, gated flops
       91.22%, 42 plain synchronizer flops
     - 25%, 8%, 90%, 56% within half a point
   * - ``make check-grid-vias``
     - pass: every crossing of a rail and an M5 strap has its via stack
       (partition 7,274 and 7,245, top 21,363 and 21,199)
     -
   * - ``make check-sram-clocks``
     - fail: partition 6 of 6 (44.7 to 80.5 ps); top 6 of 8 (weight store
       61.9 to 103.0 ps, row buffer 18.9 and 22.1 ps, after
       ``u_sequencer/warp_row[5]``)
     - 25 ps at FF
   * - ``make check-scan-inputs``
     - pass
     -
   * - ``make gatesim`` on the final netlists
     - pass: scan shift through 8 partition chains (1,074 to 1,080 flops)
       and 9 top chains (486 to 4,834 flops) with 15 synchronizer outputs
       and root gate enables held, reset known in 84 cycles, memory BIST
       finds exactly the planted faults
     -
   * - ``make flat-timing FLAT_SOURCE=flow``
     - pass: setup 0.0 ps (the latch) and hold +9.9 ps at SS, setup +14.2
       ps and hold +2.2 ps at FF, hold across the partitions' pins +12.7 ps
       at FF; port paths reported, setup -7.0 ps at SS from
       ``feat_tdata[104]`` against the flat mean (sign-off reads them at
       the top's mean and passes them); clk at the partitions' registers up
       to 44.2 ps off the top's mean; 0 registers unclocked
     - no negative slack between registers
   * - ``make flat-timing FLAT_SOURCE=signoff``
     - pass: the same figures as from the flow's extraction (setup 0.0 ps
       and hold +9.9 ps at SS, setup +14.2 ps and hold +2.2 ps at FF, hold
       across the partitions' pins +12.7 ps at FF, shift mode setup +191.7
       and +565.4 ps)
     - no negative slack between registers
   * - ``make sram-enables``
     - pass: each of the 32 SRAMs enabled exactly on the accesses that the
       schedule needs, in the workload and parking runs
     -
   * - ``make drop-total``
     - pass: sign-off's drops added, 2.038% on VDD and 2.020% on VSS,
       2.548% and 2.525% at 1.25 times full load
     - 3% a rail
   * - ``make power-ratios FLAT_SOURCE=flow``
     - pass: 91.42 mW of standard cells at full load (SRAMs' Liberty 95.49
       mW), parking 47.67 mW (52.15%), idle 2.76 mW (3.01%), no SRAM
       enabled where the runs forbid it
     - 65% and 15%
   * - ``make ir-static``
     - pass: at full load the partition drops 0.512% (VDD) and 0.571%
       (VSS), the top 1.038% and 0.966% from the bumps, the two added
       1.937% and 1.922% at 1.25 times the power; at partial load 1.886%
       and 1.869%
     - 3% a rail

Layouts of the eighth round
---------------------------

The partition's run stripe-route-13 (variant s13, the flow of commit 7914fe2, from
synthesis) was signed off with the files of commit 99ef8d7 (whose
record it wrote) by ``signoff run
signoff/langur_stripe.toml -j 7 --record`` (results base linked to s13),
in 1,152 s:

::

    PASS  slack        36 of 36 items passed, 139 s
    PASS  clocks       10 of 10 items passed, 483 s
    PASS  ir           2 of 2 items passed, 688 s
    PASS  drc          3 of 3 items passed, 966 s
    PASS  mutants      2 of 2 items passed, 1152 s
    SIGNOFF PASS langur_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +8.5 ps and hold +3.6 ps (worst over three corners and
both modes), port skew 29.4 ps at SS over 540 registers, clock slew 31.5 ps
at TT, static drop 0.512% on VDD and 0.571% on VSS against 0.6% (worst at
the leaf buffers ``clkbuf_leaf_48_clk_regs`` and ``clkbuf_leaf_42_clk_regs``),
power 53.95 mW at TT over the workload window, utilization 56.20%, 0 router
and drc violations, mutants 28 of 30 and 17 of 20. ``make
check-sram-clocks`` on it: 6 of 6 SRAMs lead their first input register
by 44.7 to 80.5 ps at FF. Its hand-off views (``make handoff-stripe``) are
the views the top's run bev-route-14 was built and signed off on.

The top's run bev-route-14f (bev-route-14's routed database with the change
stage of commit 03653a0, ``clock_wires_and_port_rounds.rst``), built on
stripe-route-13's hand-off views, was signed off with the files of commit
03653a0 by ``signoff run signoff/langur_bev.toml -D variant=s14f -j 10
--record``, in 2,509 s:

::

    PASS  slack        36 of 36 items passed, 100 s
    PASS  clocks       16 of 16 items passed, 453 s
    OPEN  ir           1 of 2 items passed, 956 s
            fail drop/VSS: 2.0544 % (at most 1.8), 14.4 mV at delaybuf_88_clk (198.774, 217.62) [open: ...]
    PASS  drc          3 of 3 items passed, 2509 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN langur_bev (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup 0 ps and hold +2.1 ps (at FF, into the row buffer's
SRAM), port skew 28.0 ps at SS over 465 registers, clock slew 44.1 ps at
TT, data slew 294.9 ps at SS, drop 1.55% on VDD and 2.054% on VSS, 0 router
and drc violations (351 of 1,755 windows), power 269.5 mW by sign-off's
setting (``doc/integration.rst``, Power figures). The run bev-route-14
before its change stage was rerun failed hold by 1.8 ps on two SRAM inputs
at FF and was stopped.

The project's checks on stripe-route-13 and bev-route-14 (bev-route-14f
differs by four threshold-voltage swaps, two of them on the row buffer's
clock):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - ``make check-targets``
     - pass: partition SLVT 0.22%, hold buffers 7.16%, gated flops 90.19%,
       utilization 56.20%; top SLVT 1.29%, hold buffers 5.27%, gated flops
       91.22%, 42 plain synchronizer flops
     - 25%, 8%, 90%, 56% within half a point
   * - ``make check-sram-clocks``
     - fail: partition 6 of 6 (44.7 to 80.5 ps); top 6 of 8 (weight store
       33.6 to 86.1 ps, row buffer -45.4 and -41.2 ps)
     - 25 ps at FF
   * - ``make check-scan-inputs``
     - pass
     -
   * - ``make gatesim`` on the final netlists
     - pass: scan shift through 8 partition and 9 top chains with 15
       synchronizer outputs and root gate enables held, reset known in 84
       cycles, memory BIST finds exactly the planted faults
     -
   * - ``make power-ratios FLAT_SOURCE=flow``
     - pass: 91.39 mW of standard cells at full load (SRAMs' Liberty 95.49
       mW), parking 47.62 mW (52.11%), idle 3.01%, no SRAM enabled where
       the runs forbid it
     - 65% and 15%
   * - ``make flat-timing FLAT_SOURCE=flow``
     - fail: slow corner, func mode, setup -14.8 ps on one endpoint inside a
       level (paths across the partitions' pins met), hold +13.7 ps; fast
       corner, func mode, hold -14.2 ps across the partitions' pins; shift
       mode setup +243.8 and +579.1 ps; clk at the partitions' registers up
       to 53.4 ps off the top's mean; 0 registers unclocked. The missing
       paths were not traced in this round.
     - no negative slack
   * - ``make ir-static``
     - fail on VSS: at full load the partition drops 0.512% (VDD) and
       0.571% (VSS), the top 1.547% and 1.986% from the bumps, the two
       added 2.573% and 3.196% at 1.25 times the power; at partial load
       2.574% and 3.193%
     - 3% a rail

The flow's extraction (``FLAT_SOURCE=flow``) is the extraction that the
sign-off runs read: on bev-route-10 it gave every port register's clock
latency to the same 0.1 ps.

Layouts of the seventh round
----------------------------

The partition's run stripe-route-9, the first in the specification's
outline, was signed off with ``signoff run signoff/langur_stripe.toml -D
variant=s9 -j 7 --record``:

::

    FAIL  ir           0 of 2 items passed, 1290 s
            fail drop/VDD: 0.97129 % (at most 0.6), 6.8 mV at clkbuf_leaf_27_clk (108.27, 41.85)
            fail drop/VSS: 1.0363 % (at most 0.6), 7.25 mV at clkbuf_leaf_27_clk (108.27, 42.12)
    SIGNOFF FAIL langur_stripe (not signed off): 27 passed; failed: ir

The top's run bev-route-8 was not signed off: it stands on the old
partition abstract (``outline_and_closure.rst``). Its sign-off was stopped
after lvs and grid had failed on that account.

Layouts of the sixth round
--------------------------

The partition's run stripe-route-7 and the top's run bev-route-7 were built
by the flow of commit 6016275 (``clock_leaves_and_rebuild.rst``) and signed
off with ``signoff run signoff/<level>.toml --record``. The partition ends
``SIGNOFF FAIL`` with 26 checks passed and clocks failed on one item (clock
slew 60.15 ps at TT on 3 pins, listed in ``signoff/pending`` after the run).
The top ends ``SIGNOFF OPEN langur_bev (not signed off): 26 passed; open: clocks,
electrical, levels``, every open item on ``signoff/pending``. The project's checks on these layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - ``make check-targets``
     - partition SLVT 0.20%, hold buffers 6.33%, gated flops 90.19%,
       utilization 58.07%; top SLVT 1.16%, hold buffers 4.47%, gated flops
       91.22%
     - 25%, 8%, 90%, 56%
   * - ``make check-sram-clocks``
     - partition 2 of 6 (line buffers 18.5 and 22.2 ps, state window banks 0
       and 1 at -3.8 and +1.9 ps), top 6 of 8 (weight store +34.3 to
       +91.0 ps, row buffer -73.6 and -69.2 ps)
     - 25 ps at FF
   * - ``make check-scan-inputs``
     - pass
     - every bit
   * - ``make gatesim``
     - scan 8 and 9 chains, reset (25 outputs known in 84 cycles) and
       memory BIST (0, bit 27, bit 7) pass
     - pass
   * - ``make power-ratios``
     - idle 2.77%, parking 51.81% of 89.46 mW of standard cells; no SRAM
       enabled while idle or in a stopped stripe
     - 15% and 65%
   * - ``make flat-timing``
     - pass: setup 0.0 ps (SS func), +269.1 (SS shift), +51.0 (FF func),
       +585.1 (FF shift); hold +26.5 ps (SS func), +9.3 (SS shift), +0.2 ps
       (FF)
     - no negative slack
   * - ``make drop-total``
     - 2.230% VDD, 2.619% VSS at 1.25 times full load
     - 3% a rail

Final layouts of the fifth round
--------------------------------

The top's run bev-route-5 was signed off at commit c0d74aa with ``signoff
run signoff/langur_bev.toml --record``, on the views of the partition's run
stripe-route-5, whose own sign-off (commit 656c537) is below. The top ends
``SIGNOFF OPEN langur_bev (not signed off): 28 passed; open: clocks``, with
the clock slew and port skew items listed in ``signoff/pending``. Figures
are in ``top_grid_and_views.rst``. The project's checks on these layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - ``make check-targets``
     - partition SLVT 0.23%, hold buffers 5.27%, gated flops 90.19%,
       utilization 57.70%; top SLVT 1.20%, hold buffers 4.49%, gated flops
       91.22%
     - 25%, 8%, 90%, 56%
   * - ``make check-sram-clocks``
     - partition 4 of 6 (line buffers -4.8 and -10.4 ps), top 6 of 8 (weight
       store +36.4 to +79.3 ps, row buffer -71.3 and -66.9 ps)
     - 25 ps at FF
   * - ``make check-scan-inputs``
     - pass: 8 partition scan inputs; 9 top scan inputs, 86 hop latches and
       32 hand-over latches reach only SI pins whose SE follows ``scan_en``,
       or a partition's ``scan_in`` pin
     - every bit
   * - ``make gatesim``
     - scan 8 and 9 chains, reset (25 outputs known in 84 cycles) and
       memory BIST (0, bit 27, bit 7) pass
     - pass
   * - ``make power-ratios``
     - idle 2.85%, parking 51.85% of 89.88 mW of standard cells; no SRAM
       enabled while idle or in a stopped stripe
     - 15% and 65%
   * - ``make flat-timing``
     - pass: setup +2.7 ps (SS func), +247.5 (SS shift), +110.4 (FF func),
       +570.1 (FF shift); hold +4.1 ps (SS), +2.3 ps (FF)
     - no negative slack
   * - ``make drop-total``
     - 2.392% VDD, 2.703% VSS at 1.25 times full load
     - 3% a rail
   * - ``make checks-selftest``
     - every check fails on its bad input, the new lockup latch case among
       them
     - fail

Final layouts of the fourth round
---------------------------------

The partition's run stripe-route-5 and the top's run bev-route-3 were signed
off at commit 656c537 with ``signoff run signoff/<level>.toml --record``.
The partition ends ``SIGNOFF PASS`` with 27 checks; the top ends
``SIGNOFF FAIL`` with 24 passed, levels failed, and macros, ir, clocks and
electrical open (listed in ``signoff/pending``). Figures are in
``port_skew_and_drop.rst``. The project's checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - ``make check-targets``
     - partition SLVT 0.23%, hold buffers 5.27%, gated flops 90.19%,
       utilization 57.70%; top SLVT 1.13%, hold buffers 6.48%, gated flops
       91.22%
     - 25%, 8%, 90%, 56%
   * - ``make check-sram-clocks``
     - partition 4 of 6 (line buffers -4.8 and -10.4 ps), top none of 8
       (-70.0 to +17.6 ps)
     - 25 ps at FF
   * - ``make check-scan-inputs``
     - pass: 8 partition scan inputs; 9 top scan inputs and 84 hop latches
       reach only SI pins whose SE follows ``scan_en``
     - every bit
   * - ``make gatesim``
     - scan 8 and 9 chains, reset (25 outputs known in 84 cycles) and
       memory BIST (0, bit 27, bit 7) pass
     - pass
   * - ``make power-ratios FLAT_SOURCE=flow``
     - idle 2.73%, parking 51.73% of 89.59 mW; no SRAM enabled while idle
     - 15% and 65%
   * - ``make flat-timing FLAT_SOURCE=signoff``
     - setup -136.3 ps (SS func), +257.8 (SS shift), +103.5 (FF func),
       +535.0 (FF shift); hold -13.7 ps (SS), -7.1 ps (FF)
     - no negative slack
   * - ``make drop-total``
     - 3.804% VDD, 4.646% VSS at 1.25 times full load
     - 3% a rail

``make drop-total`` now reads an ir check that ended open (a failing item
listed in ``signoff/pending``), and a figure given as a record with its
value; before, it stopped on both.

Rebuilt layouts
---------------

The partition's run stripe-route-3 and the top's run bev-route-2 were signed
off at commit 0988072 with ``signoff run signoff/<level>.toml --record``.

The partition's run ended ``SIGNOFF FAIL langur_stripe (not signed off): 25
passed; failed: ir; open: clocks``. ``slack`` passed at all three corners in
both modes (setup +9.6 ps, hold +0.1 ps), as did ``electrical`` with every
scan port buffered, ``drc``, ``lvs``, ``equiv``, ``rtl``, ``gatesim``,
``coverage``, ``mutants`` (28 of 30, 17 of 20) and ``power`` (53.95 mW).

.. code-block:: none

   FAIL  ir      fail drop/VDD: 1.4351 % (at most 0.6), 10 mV at delaybuf_1_clk (108.27, 41.31)
                 fail drop/VSS: 1.3654 % (at most 0.6), 9.56 mV at delaybuf_1_clk (108.27, 41.58)
   OPEN  clocks  fail port_skew/func/SS/clk: 0.047999 ns (at most 0.04715), cmd_data_q[11]$_DFF_P_/CLK
                 at 0.4553, mean 0.4073; 4 of 539 port registers over
                 fail slew/func/TT: 67.151 ps (at most 60), u_interpolator/odd_top[28]$_DFF_P_/CLK;
                 5 of 8634 pins over

Only 24 of the partition's 147,238 VDD pins drop more than 0.6%, all within
a few microns of the clock delay buffers ``delaybuf_1_clk`` and
``delaybuf_2_clk``. The tree builder put both BUFx24 cells at the end of a
short row beside an SRAM, where the rails are fed only from their far end.

The top's run ended ``SIGNOFF FAIL langur_bev (not signed off): 21 passed;
failed: macros, grid, lvs, slack, electrical; open: ir, clocks, levels``.
It passed ``drc`` (344 of the die's 1,716 windows), ``routing``,
``gatesim`` (24 of 24 runs), ``power`` (53.03 mW, the top alone),
``equiv``, ``rtl``, ``crossings``, ``mutants``, ``coverage`` and the
throughput goals, and setup at +3.0 ps. It read a copy of
``signoff/pending`` that still held rows for the cut-off supply pins, the unbuffered scan ports, the setup misses into
the partitions' scan inputs and the LVS opens. All four now pass, and their
stale rows failed ``grid``, ``electrical``, ``slack`` and ``lvs``. The real
misses of that run are:

.. code-block:: none

   FAIL  electrical  fail slew/func/SS: 2 pins over; worst u_command_issue/_2058_/Y 0.3305 ns (at most 0.32)
   FAIL  slack       fail hold/func/FF: -0.001179 ns (at least 0), u_stripe2/out_data[121] to
                     u_output_collector/g_capture[2].capture_q[121]$_DFF_P_/D; 3 of 11695 endpoints miss
   OPEN  clocks      fail port_skew/func/SS/clk: 0.085022 ns (at most 0.04715), u_feature_input/port_data[59]
                     at 0.935, mean 0.85; 202 of 465 port registers over
                     fail slew/func/TT: 170.88 ps (at most 60), u_core_registers/status[4]$_SDFF_PN0_/CLK;
                     76 of 4744 pins over
   FAIL  macros      fail lef/langur_stripe: 12 differences from the LEF that the layout was made with:
                     the obstructions on LVTN, the obstructions on LVTP, ...

Its drop analysis fed each supply from its single M9 pin (22.3% on VDD),
because the configuration named no bump sources. With the bump feed points
of ``signoff/langur_bev.sources.toml``, ``signoff run --only ir`` at commit
f6a2827 read:

.. code-block:: none

   FAIL  ir  fail drop/VDD: 3.375 % (at most 1.8), 23.6 mV at clkbuf_2_2_0_clk_regs (220.644, 207.63)
             fail drop/VSS: 3.2883 % (at most 1.8), 23 mV at clkload109 (214.029, 186.84)

The project's checks on these layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - ``make check-targets``
     - partition SLVT 0.30%, hold buffers 5.20% (5,783), gated flops 90.19%,
       utilization 57.80%; top SLVT 1.06%, hold buffers 7.55% (4,393), gated
       flops 91.22%
     - 25%, 8%, 90%, 56%
   * - ``make check-sram-clocks``
     - partition 5 of 6 at 25 ps or more (20.9 to 52.1 ps); top 2 of 8 (-52.9
       to +72.7 ps)
     - 25 ps at FF
   * - ``make check-scan-inputs``
     - each of the 8 ``scan_in`` bits reaches one ``SI`` pin, whose ``SE``
       follows ``scan_en`` through 7 or 8 buffers
     - pass
   * - ``make gatesim``
     - 8 partition chains and 9 top chains shift; every control output known
       84 cycles after reset; BIST reports exactly bits 27 and 7 with faults
     - pass

The first layouts' runs follow.

First layouts
-------------

Both levels were first signed off at commit 6377e49 with ``signoff run
signoff/<level>.toml --record`` on their final layouts: the partition's
stripe-eco-1 and the top's bev-route-1. ``runs/signoff.csv`` holds the
figures that ``--record`` wrote. Neither level passes. The partition's misses
are its port clock skew and seven unbuffered scan ports, and the top's are
listed below. Every miss stands in ``signoff/pending`` with its figure.

Partition
~~~~~~~~~

The run ended ``SIGNOFF OPEN langur_stripe (not signed off): 25 passed;
open: clocks, electrical``. It passed, among others, ``slack`` at all three
corners in both modes, ``routing``, ``drc``, ``lvs``, ``ir``, ``power``
(53.9 mW on the workload at TT), ``equiv`` and ``rtl``, ``gatesim`` (24 of
24 runs), ``coverage`` (100% of lines and branches) and ``mutants`` (28 of
30, 17 of 20).

.. code-block:: none

   FAIL  electrical   fail port_buffers: 7 ports meet logic with no buffer or pad between:
                      scan_in[6], scan_out[1], scan_out[2], scan_out[4], scan_out[5] and 2 more
   FAIL  clocks       fail port_skew/func/SS/clk: 0.084255 ns (at most 0.04715),
                      cmd_data_q[25]$_DFF_P_/CLK at 0.4588, mean 0.3746; 110 of 540 port registers over
   PASS  ir           drop/VDD 0.52514 % (at most 0.6), drop/VSS 0.597 % (at most 0.6)
   PASS  slack        setup +13.2 ps, hold +1.5 ps

Top
~~~

The run ended ``SIGNOFF FAIL langur_bev (not signed off): 20 passed;
failed: rtl, lvs; open: equiv, grid, ir, slack, clocks, electrical,
levels``. It passed ``placement``, ``size``, ``structure`` (with the 32
lockup latches allowed), ``crossings``, ``routing``, ``drc`` (344 of the
die's 1,716 windows), ``gatesim`` (24 of 24 runs), ``power`` (53.1 mW on the
workload at TT, the top alone), ``goals`` (lane-cycles and frame time),
``macros``, ``corners``, ``sdc``, ``constrained``, ``exceptions``,
``coverage`` and ``mutants``. ``lvs`` and ``rtl`` failed on items that were
listed in ``signoff/pending`` only after the run began, and ``levels`` is
open because the partition is not signed off.

.. code-block:: none

   OPEN  grid         fail connected/VDD: 1 pins and shapes are cut off:
                      M4 (435.048um, 143.904um) - (435.132um, 143.928um)
   FAIL  lvs          fail opens: 2 of 37514 nets open: VDD (port VDD on M4 at 435.090 143.916 um
                      does not reach _042_/VDD), VSS (...)
   OPEN  slack        fail setup/func/SS: -0.21085 ns, scan_lockup1_2/Q to u_stripe2/scan_in[1];
                      107 of 11653 endpoints miss
                      fail hold/func/FF: -0.02494 ns, u_output_collector/g_capture[3].set_q[93]
                      to u_mbist/g_weight[5].u_march/element[2]/SI; 3 of 11649 endpoints miss
   OPEN  clocks       fail port_skew/func/SS/clk: 0.12292 ns (at most 0.04715); 298 of 465 port registers over
                      fail slew/func/TT: 104.89 ps (at most 60), u_clock_control/stripe_enable[1]/CLK
   OPEN  ir           error drop/VDD: VDD is not in one piece; see the check grid

The two cut-off shapes are VDD and VSS port pins that the top's power grid
leaves on M4 at the corner of stripe 1, 24 nm tall, after
``flow/langur_bev/supply_ports.tcl`` has removed the grid's edge pins. They
cut each supply into two pieces, which fails ``grid`` and ``lvs`` and stops
the drop analysis, so the top's static drop is not measured.

The setup misses in the ``func`` mode run from lockup latches into the
partitions' ``scan_in`` pins. The partition's views carry setup arcs on
``scan_in``, because they are written from the flow's constraints, in which
``scan_en`` is free, so the top's case analysis on ``scan_en`` cannot remove
them. In the ``shift`` mode the same paths pass.

The cut-off shapes turned out to be the supply ports' own pins. With its
edge pins removed, each supply port had no pin left, and the pin placer
then placed it like a signal, on M4 at the die edge (``3_2_place_iop``).
Each supply port now gets one fixed pin on its M9 strap under the bump
nearest the die centre before the pins are placed, and in a trial on the
top's floorplan the pin placer left both where they were.

Partition scan inputs at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ``func`` constraints now cut every path to ``u_stripe*/scan_in``,
and ``make check-scan-inputs`` shows on the partition's netlist that with
``scan_en`` at 0 no ``scan_in`` bit reaches a register or output. The top's
configuration holds the same pins at 0 for ``equiv`` and ``rtl``, in place
of the earlier reading that ``[[inserted]]`` could not name them. Both
checks were run alone on the bev-route-1 layout with that hold, in a copy of
the configuration that named the session-2 partition views, and passed:

.. code-block:: none

   PASS  equiv        6 of 6 items passed, 16 s
           note: compared only with scan_en = 0, test_mode = 0, u_stripe*/scan_in* = 0
   PASS  rtl          6 of 6 items passed, 74 s
           note: compared only with scan_en = 0, test_mode = 0, u_stripe*/scan_in* = 0

The seven pose generator registers that ``rtl`` left undecided before are
decided in that run. The setup misses and the flat-timing figures above
were read before the false path existed.

Project checks
~~~~~~~~~~~~~~

These ran on the final layouts (``6_final``) of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - ``make check-targets``, partition
     - SLVT 0.31%, hold buffers 5.14%, gated flops 90.19%, utilization 57.85%
     - 25%, 8%, 90%, 56%
   * - ``make check-targets``, top
     - SLVT 1.02%, hold buffers 16.79% (miss), gated flops 91.22%
     - 25%, 8%, 90%
   * - ``make check-sram-clocks``
     - partition 1 of 6 SRAMs at 25 ps or more (-5.0 to +33.9 ps), top none
       (-155.2 to +15.5 ps)
     - 25 ps at FF
   * - ``make gatesim`` (scan)
     - partition 8 chains (7 x 1,080 and 1,074 flops), top 9 chains through the
       partitions with 32 lockup latches: all pass
     - every chain
   * - ``make gatesim`` (four-state reset)
     - every control output known within 84 cycles of release
     - no unknown control output
   * - ``make gatesim`` (memory BIST)
     - 0 with good models; exactly bit 27 and bit 7 with faults in stripe 3's
       window bank 1 and the top's row buffer 1
     - exact fault bits
   * - ``make flat-timing FLAT_SOURCE=flow``
     - setup -261.9 ps (SS func), +280.8 (SS shift), +94.5 (FF func), +592.1
       (FF shift); hold -53.2, -42.9, -34.2, -24.9 ps
     - no negative slack
   * - ``make power-ratios FLAT_SOURCE=flow``
     - idle 2.76%, parking 51.88% of the 90.6 mW of standard cells at full load (TT); no SRAM enabled while idle, none of stripes 0 and 3 while parking
     - 15% and 65%
   * - ``make drop-total``
     - not measured, since the top's drop analysis does not run
     - 3% a rail

Flat timing read the flow's single extraction (``6_final.spef``) at both
corners, so its fast-corner figures are pessimistic by the difference
between the corners' wires. Partition clocks sat up to 105.6 ps from the
top's mean arrival at SS.
