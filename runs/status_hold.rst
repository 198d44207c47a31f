STATUS order and release 1.1's top
==================================

A driver that queues its next ``START`` during a frame and polls ``STATUS``
by the one-read rule could take the queued frame as finished before it
started. Release 1.1 therefore holds the FIFO's read pointer, as
``reg_clk`` sees it, after each ``START`` or ``MBIST`` until ``STATUS`` can
show the run, and its top is laid out again from the RTL.

Cause
-----

The core popped a ``COMMAND`` entry in the cycle after the running frame
ended, and set ``start_pending`` at the same edge. ``status`` took the new
pending bit one edge later. For one ``clk`` cycle the FIFO read pointer had
moved while ``status`` still showed no run, so a ``reg_clk`` edge in that
cycle carried both through their synchronizers and a read showed
``PENDING``, ``BUSY`` and ``MBIST_BUSY`` all 0. ``BUSY`` and the pointer
cross through separate two-flop synchronizers, and each crossing path may
take up to one core period, so the two can also resolve one ``reg_clk``
cycle apart in silicon, from idle as well. The interface already promised a
hold of 12 ``clk`` cycles, which the RTL did not have.

Fix
---

The first fix (commit 6317d48, laid out as bev-clean-20) took a ``START``
or ``MBIST`` at the FIFO head into its pending flag without popping it, and
popped it 12 cycles after ``status`` showed the run. That made the pop
depend on the FIFO head's data, so the read multiplexer of the eight
entries, the code decode and the pop lay in front of the enables of every
register copy. The flow's change stage found 40 setup misses in ``func``
and made most of its threshold voltage swaps in ``u_core_registers``:

.. code-block:: none

   langur_bev.func.sdc, setup round 1: 40 misses
     u_core_registers/_1252_: OA211x2_ASAP7_75t_L to OA211x2_ASAP7_75t_SL
   langur_bev.func.sdc, setup round 3: 15 misses
   worst slack min -38.40
   worst slack max -41.09

The present fix leaves the pop as it was, with no dependence on the data.
The FIFO keeps a local read pointer for its own empty flag and exports a
registered copy to the ``reg_clk`` side. ``bev_core_registers`` holds that
copy (``rd_hold``) from the pop of a ``START`` or ``MBIST`` until 12 cycles
after ``status`` shows the run, and no other entry is popped meanwhile. The
pending flags rise in the same cycle as before, so the frame start,
``FRAME_CYCLES`` (E - S + 9) and the input ``tready`` are unchanged.
``PENDING`` falls one ``clk`` cycle later after any other write. The hold
covers the skew between the two synchronizers while two ``reg_clk``
periods and one ``clk`` period fit in 12 ``clk`` periods, which holds at
every supported clock period. All 12 bench runs pass on it, the sweep
included, but it has not been laid out yet.

The FRAME_CYCLES change, made before as an ECO on release 1.0's routed top
(``frame_cycles_eco.rst``), is now part of the RTL, since the top is laid
out anew. Its patch, scripts, make rules (``eco/frame_cycles.mk``) and
sign-off configuration stay in the tree and run at commit dfff8a8.

The test
--------

``+test=regs +status_order`` (the sweep alone is ``+test=status_order``)
chains one-row frames and ends each at a chosen ``clk`` edge E by holding
its last ``hnew`` beat. A ``START`` waits behind 34 frames and an ``MBIST``
behind 35 more, and a ``START`` waits behind each of those BIST runs. Six
``STATUS`` reads around each end step by 0.47 ns, so that every ``clk``
phase up to 64 ns after the end is read, and each read must show
``PENDING``, ``BUSY`` or ``MBIST_BUSY`` at 1.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=regs +status_order``
     - Failing reads
   * - before the hold (commit dfff8a8 with the FRAME_CYCLES patch)
     - ``BENCH FAIL: 6 errors``
     - ``START`` steps 30 and 31 read 0x004 at 14.2 and 14.6 ns after E;
       ``MBIST`` steps 21 and 22 read 0x004 at about 10.2 and 10.7 ns after
       E; ``START`` behind BIST steps 33 and 34 read 0x004 just before the
       queued frame's first ``feat_tready`` edge
   * - with the first hold (commit e74d6e3)
     - ``BENCH PASS``, 63 s of CPU time
     - none
   * - with the present hold (commit 9539de0)
     - ``BENCH PASS``, and the other 11 runs pass
     - none

The sweep alone (``+test=status_order``) also failed on the old RTL, with
reads of 0x000 where no BIST had run before.

The interface's new bounds on the input ``tready`` after ``START`` were
measured on a scratch copy of the bench with a ``reg_clk`` period plusarg,
which is not committed. From the transfer of a ``START`` written to an idle
block, ``feat_tready`` was first 1 at 3.7 to 4.5 ``clk`` periods at 943 ps
and 4.0 ns, 8.5 at 2.0 ns and 4.0 ns, and 11.0 at 4.0 ns and 4.0 ns and at
10 ns and 10 ns. Behind a frame, the queued frame's ``feat_tready`` was first
1 exactly 16 edges after E in the 34 steps of the sweep. The bounds after
an idle ``START`` (the 12th edge, the 6th at the nominal periods) add one
cycle for a synchronizer that resolves late. The sweep queues four pose
writes ahead of each ``START``, so its 16 edges are the interface's
(12 + k)th edge with k = 4.

What ran
--------

``make signoff`` ran from a clean clone of commit 6317d48 with an empty
build folder, at eight threads, beside the specification folder, so the
lock check compared the locked limits. The clone was moved forward to
commit e74d6e3 while the partition was in detailed routing. The commits
between change only the bench, its run list, the crossing reason and
documents, none of which the layout of either level reads. The partition
(stripe-clean-17) is byte for byte release 1.0's partition by its figures,
with the wire length of stripe-clean-15, 346,855.09 um.

The times below are UTC on 28 December, at eight threads, with CI dry runs,
bench builds and the partition's release sign-off running beside them.

.. list-table::
   :header-rows: 1

   * - Step
     - From, to
     - Result
   * - ``make layout-stripe`` (stripe-clean-17)
     - 17:44 to 19:18
     - the partition of release 1.0, wire length 346,855.09 um; detailed
       routing took 61 minutes beside CI
   * - ``make signoff-stripe``
     - 19:18 to 19:54
     - ``SIGNOFF PASS langur_stripe: 29 passed``, setup +8.5 ps, hold
       +3.6 ps, drop 0.571%
   * - ``make handoff-stripe``
     - 19:54 to 19:57
     - 11 views, one corner a session
   * - ``signoff run signoff/langur_stripe.toml --release -j 4``
     - 19:58 to 21:21
     - ``SIGNOFF PASS langur_stripe: 29 passed``, with the release bars
   * - ``make layout-bev`` (bev-clean-20), to global route
     - 19:57 to 20:32
     - placement setup -8.4 ps; global route setup -87.3 ps at
       ``scan_in[1]`` to a weight store scan flop, hold -33.0 ps at
       ``hnew_tready`` to ``u_output_collector/column[1]``
   * - detailed routing, change stage, GDS
     - 20:32 to 22:00
     - 163 violations after the 5th pass, 105 after the 10th, 46 after the
       13th and 14th, 0 after the 20th; the change stage's port rounds left
       86 port registers over 30 ps late
   * - ``signoff run signoff/langur_bev.toml --record -j 10``
     - 22:00 to 22:12
     - stopped after 15 checks, when the RTL was revised: ``slack`` and
       ``clocks`` failed, the other 13 passed (below)

Sign-off of bev-clean-20
------------------------

The top's sign-off ran 15 checks before it was stopped. Crossings, design,
electrical, grid, placement, structure, sdc, constrained and exceptions
passed. Two failed:

.. code-block:: none

   fail setup/func/SS: -0.04109 ns (at least 0), u_clock_control/u_core_reset/
        reset_out_n$_DFF_P_/QN to u_row_buffer/g_sram[1].u_sram/u_ram/ce_in;
        15 of 11755 endpoints miss
   fail hold/func/FF: -0.0384 ns (at least 0), hnew_tready to
        u_output_collector/column[1]$_SDFFE_PP0P_/D; 203 of 11750 endpoints miss
   fail port_skew/func/SS/clk: 0.086866 ns (at most 0.04715),
        u_state_input/beats_left[2]$_SDFFE_PN0P_/CLK at 1.125, mean 1.212;
        174 of 465 port registers over

The hold misses are at input ports and the port skew is 86.9 ps against
release 1.0's 32.3 ps. The flow's port rounds, which balance the port
registers against the clock's mean, ended with all of them within 30 ps on
release 1.0 but here began with 162 registers late and 302 early:

.. code-block:: none

   Port round 0: 162 registers over 30 ps late, 302 early, worst -125.3 ps
   Port round 5: 86 registers over 30 ps late, 299 early, worst -86.9 ps

Already at the clock tree, the flow's balancing warned for 161 port
registers of ``u_output_collector`` (``hnew_tdata`` and its neighbours)
that stood 56 to 65 ps after the clock's mean and had no other leaf net to
move to:

.. code-block:: none

   WARNING: port register u_output_collector/hnew_tdata\[119\]$_SDFFCE_PN0P_
            64.6 ps after the mean has no other leaf net

Why the port registers' clocks spread so much more than in release 1.0 was
not found. The worst setup path runs from the core reset into a row buffer
SRAM's enable, not through the FIFO, so the revised RTL alone is not
expected to close the top.

Global route
------------

Release 1.0's top read -3.2 ps of setup and -4.2 ps of hold at global
route. The new setup miss is a scan input that reaches a weight store scan
flop. The flow times it at the functional period, sign-off only in the
shift mode at 10 ns, so it is no sign-off path. The hold miss at
``hnew_tready`` stayed after repair, and the flow's report shows the
capturing flop's clock behind the frame gate's delay buffers, 890 ps from
the root at the fast corner. The change stage after routing repairs hold in
each sign-off mode, but it was not reached.

Detailed routing
----------------

The router's report after its 10th pass lists 105 markers: 45 shorts, 21
metal spacing, 21 end-of-line keep-outs, 17 cut spacing and one cut short.
They lie at x = 0.25 to 0.35 um on the west edge, between stream port pins
(``feat_tdata``, ``hprev_tdata``, ``hnew_tdata``) and ``VSS``:

.. code-block:: none

   srcs: net:VSS net:feat_tdata[45]
   bbox = (0.2480, 164.6880) - (0.3520, 164.7120) on Layer M4

The pin of ``feat_tdata[45]`` lies on M4 from x = 0 to 0.192 um at
y = 164.688 to 164.712 um, and the VSS rail of that row runs at y = 164.691
to 164.709 um. Its via stack to the M5 strap at x = 0.24 to 0.36 um has an
M4 landing right beside the pin, so the pin can be left only upward or in
the few tracks that the landing leaves. The pins stand at a fixed pitch of
0.192 um (``flow/langur_bev/pins.tcl``), so some fall on rail heights, as
in release 1.0, whose router cleared them. Hold buffers placed beside the
west pins for the ``hnew_tready`` miss (``hold10505`` at x = 0.81 um, next
to that pin) are the likely difference, but this was not shown.

The router cleared these by its 20th pass, so the pins need no change for
routing alone. The next run of the top is from the revised RTL. It should
be judged at the clock tree and global route for the port registers'
clock spread and the input hold misses before detailed routing starts.

A first look at the revised RTL (run bev-hold-1, commit 4fd398e, flow
variant ``hold2`` at four threads, to the clock tree while this record was
written) placed with setup 0 ps and hold -19.3 ps, and at the clock tree
the balancing warned for 6 port registers, 92 to 114 ps late, in
``u_command_issue`` and ``u_output_collector``, instead of 161. Its global
route had not ended when the run was stopped.
