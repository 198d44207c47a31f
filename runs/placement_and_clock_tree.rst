Partition clock tree and top placement
======================================

The partition went through the clock tree at commit 4b667c9 (``make
stripe-cts``, 8 cores). Timing repair runs in ``flow/common/post_cts.tcl``
after the constraints are read again, so that the port budgets count from the
tree's mean arrival. The repair found one setup endpoint and 5,125 hold
endpoints, and inserted 10,518 hold buffers:

.. code-block:: none

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0046] Found 5125 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10518 hold buffers.

That is far above the hold-buffer target (under 8% of cell area). The
likely causes are the SRAM inputs, which need 50 ps of hold at every corner
and are clocked on the same tree as their registers, and the skew between
gated and free branches. The clock tree plan (SRAM clock pins 25 ps early,
the partition's own trunk) has not been applied yet, so this figure is the
starting point for that work, not a result.

Of the 9,360 hold buffers that ended on a cell input, 2,609 fed a scan
input (SI) and 741 an inverter of the chain's inversion, so most of the
repair served scan hops between clock branches. The chains had been
ordered by place alone, so each chain crossed between gated clocks at
thousands of hops. ``flow/common/scan_stitch.tcl`` now keeps the flops of one
gated clock together within each chain's column. The rerun (stripe-cts-2)
found 3,054 hold endpoints in place of 5,125:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold endpoints
     - Hold buffers inserted
     - Buffers ending on SI
     - Hold-buffer share of cell area
   * - stripe-cts-1
     - 5,125
     - 10,518
     - 2,609
     - not measured
   * - stripe-cts-2
     - 3,054
     - 3,692
     - 634
     - 5.6% (480.5 of 8,610.9 um2)

The share comes from ``make check-targets`` (``scripts/check_targets.tcl``)
on ``4_cts.odb``, taps and fill left out. It counts 6,256 hold buffers,
including those that placement and the clock tree step named inside the
modules. A first query by hand had matched top-level names only and read
3.5%. The same run gives 0.34% SLVT instances, 90.19% of the flops behind the
partition's own clock gates (100% with the top's root gate), and 57.9%
utilization. The SRAM clock pins are not yet clocked early.

The partition's timing views were written from the stripe-cts-1 database, one corner a
session (``make stripe-views STRIPE_VIEW_SOURCE=4_cts``). The slow view gives
627 ps from ``clk`` to ``out_data`` with the insertion delay included.

The top (``make bev-place``) synthesized to 23,003 cells including the four
partitions and eight SRAMs. On those views it placed with a worst slack of
+44.3 ps at the slow corner, and no failing endpoint:

.. code-block:: none

   detailed place report_wns
   wns max 0.00
   detailed place report_worst_slack
   worst slack max 44.32

The worst path runs from the sequencer's row register to the enable of a
command bus clock gate (``u_command_issue``), whose enable comes from logic
rather than from a register. It is the first candidate for a register if the
tree eats the margin. Paths through the
partitions are timed by their views, with the top's clocks still ideal.
Not judged at this stage: hold, the fast corner, the ``shift`` mode, routing,
and flat timing across the levels.
