Clock leaves, scan port registers and the partition from synthesis
=================================================================

This round took the partition from synthesis again with the flow as
committed, so that ``make signoff`` rebuilds a partition that signs off, and
worked on the top's clock slew and port skew, the only checks that the top's
run bev-route-5 left open. Every layout here ran at eight threads
(``FLOW_CORES=8``) unless its row says otherwise.

What the clean-checkout partition missed
----------------------------------------

The partition that ``make signoff`` built from synthesis (run
signoff-clean-1, ``clean_signoff.rst``) failed five checks. Read on its
database:

- Data slew, 354.8 ps at SS against 320 on 48 pins: one BUFx10 drove 134
  loads of the line buffer's BIST write data (``u_line0/net3294``). The
  change stage had read 378.1 ps there by its own extraction, and could only
  swap the buffer to SLVT, since it changes no footprint.
- Clock slew, 67.7 ps at TT on ``u_state_window/read_2[2]``: the tree builder
  had hung that register, and one other, on a net that drives nine leaf
  buffers, 61 um from the net's BUFx24. The leaf splitter passes over such
  nets, since their other loads are buffers.
- Hold, -0.009 ps at FF on the input ``cmd_data[17]``, which kept 8 ps at
  global route.
- Routing and drc, one M4 end-of-line spot between ``line0_rdata[93]`` and a
  VDD via pad of the M2-M5 stack, 2.4 um right of the SRAM; the router had
  reported no violation.

Run stripe-route-6
------------------

Flow of commit 3a062d9, from synthesis:

- ``set_max_fanout 40`` in the flow constraints of the partition: global
  placement's repair found 85 fanout violations and split them;
- registers over 35 um from the driver of a net that also drives buffers get
  a BUFx4 beside them (``LANGUR_BRANCH_REGISTER_UM``); on the clean
  checkout's tree that buffers three groups (1, 1 and 9 registers), at 20 um
  it took 38, port registers among them;
- 12 ps of hold margin in the partition's repair, in place of 8.

The change stage then read at most 279.8 ps of data slew at SS, and ended
with setup +18.8 ps and hold +2.4 ps. ``signoff run
signoff/langur_stripe.toml -D variant=s6`` (stopped once its verdicts up to
power were in, to free the machine): routing, electrical, slack (setup
+18.8 ps, hold +2.9 ps at FF), lvs, equiv, coverage, macros and power pass;
clocks fail:

.. code-block:: none

   FAIL  clocks  fail port_skew/func/SS/clk: 0.054552 ns (at most 0.04715),
                 u_mac_array/gen_lane[3].u_lane/operand_activation[6]$_DFF_P_/CLK at 0.411,
                 mean 0.3565; 2 of 539 port registers over
                 fail slew/func/TT: 65.395 ps (at most 60), u_state_window/tap_valid[2]$_DFF_P_/CLK;
                 6 of 8634 pins over

Both were read on the database:

- Sign-off counts 539 port registers; the flow's port balancing and the
  change stage counted 527, because they left out the scan ports.
  ``operand_activation[6]`` of lane 3 is the last register of a scan chain
  and drives ``scan_out[0]``. Timing the flow's list with the paths from
  ``scan_in`` and to ``scan_out`` added gives 539, the same count.
- ``tap_valid[2]`` stood 50 um from the other twelve registers of its leaf,
  whose widest gap left it alone. The splitter keeps two registers a half by
  default, so the leaf was not split.

Run bev-route-6
---------------

The top's trial of the last round (bev-route-6-trial: flow of c0d74aa with
``LANGUR_LEAF_IGNORE_LOADS='clkload*'``, clock tree and global route at four
threads) went on from detailed routing at six threads to GDS, on
stripe-route-5's views. ``signoff run signoff/langur_bev.toml -D variant=r6
--only clocks,slack,electrical``: slack passes (setup 0 ps with a latch
borrowing, hold +2.8 ps), and

- clock slew 84.8 ps at TT on 19 pins: ``u_clock_control/stripe_enable[3]``,
  a root gate's enable register 93 um from the BUFx24 of the delay net it
  hangs on, with two more 37 and 44 um out;
- ``reset_out_n`` 103.9 ps from the clock mean at SS;
- data slew 387.8 ps at SS on 57 pins: a BUFx5 drove 115 loads of the output
  collector's capture enable.

The dummy loads passed over, the leaves of bev-route-5's worst pins were
split; the enable registers are the next case of registers far out on a
branch net, and the BUFx5 the case of the partition's BIST net.

Run stripe-route-7
------------------

Flow of commit b2dd28e, from the clock tree on stripe-route-6's placement
(whose steps up to placement are the same in both commits), in the folder
``s7`` and then ``base``:

- the port register groups of the flow's balancing and of the change stage
  take in the paths from ``scan_in`` and to ``scan_out``, and count 539, as
  sign-off does;
- leaf halves may keep a single register, halves are split again for up to
  four rounds, and leaves holding a dummy load of the tree builder are split
  too: 15 splits among 691 leaf nets, where stripe-route-6 made 2 among 388;
  one branch group buffered.

After the tree the port registers stood at most 30.4 ps from the mean by
the flow's estimate. Global route: setup +0.13 ps, hold +12 ps. The change
stage: setup +28.1 ps, hold +3.4 ps. ``signoff run
signoff/langur_stripe.toml -j 6 --record`` ended ``SIGNOFF FAIL
langur_stripe (not signed off): 26 passed; failed: clocks``, on one item:

.. code-block:: none

   FAIL  clocks  fail slew/func/TT: 60.542 ps (at most 60), u_mac_array/dist_candidates[83]$_DFF_P_/CLK;
                 4 of 8634 pins over

Port skew passed. The four pins hang on one leaf whose BUFx24 stands 25 um
above the centre of its 20 registers. The change stage had read 62.1 ps
there at SS, under its bar of 68 ps for speeding a clock driver.

The change stage, run again with that bar at 60 ps
(``LANGUR_ECO_CLOCK_SLEW_PS``, commit of this record), swapped that leaf's
BUFx24 from LVT to SLVT, one cell more than before (10 swaps). The views it
wrote again are the same as before to the byte (LEF and the three Liberty
corners), so the top, placed on the first views, stands on the final ones.
This change stage is the partition's final layout, run stripe-route-7.

The change stage now also speeds up the driver of a slow clock pin's
driver. Run again on stripe-route-7 (13 swaps), it took those pins to
60.15 ps at TT, still 0.15 ps over; the slew comes from the leaf's 25 um of
wire, which no swap shortens. That last change moved some clock-to-output
arcs of the views by up to 0.85 ps; the LEF stayed the same. ``signoff run
signoff/langur_stripe.toml -j 7 --record`` on this final database: ``SIGNOFF
FAIL langur_stripe (not signed off): 26 passed; failed: clocks``, clock
slew 60.15 ps at TT on 3 pins, now in ``signoff/pending``. Slack (setup
+23.6 ps, hold +3.4 ps), port skew (27.5 ps, 0 of 539 over), data slew
(246.0 ps), static drop (0.430% VDD, 0.457% VSS), drc, lvs, routing, equiv,
rtl, gatesim, coverage, mutants and power (53.69 mW) pass. The next step for
that leaf is to move leaf buffers that stand far from their registers'
centre (``LANGUR_LEAF_PULL_UM``) in the partition's tree step.

Own checks on this partition: SLVT 0.20%, hold buffers 6.33% of cell area,
gated flops 90.19%, utilization 58.07% (``make check-targets``). SRAM clock
leads: 2 of 6, the line buffers 18.5 and 22.2 ps, and state window banks 0
and 1 at -3.8 and +1.9 ps behind ``cmd_data_q[119]``, a port register that
the port balancing now moved to an earlier net.

The top, runs bev-route-7-trial and bev-route-7
-----------------------------------------------

Flow changes at the top, each read from bev-route-6:

- registers far out on a branch net get their own buffer, as in the
  partition: two groups of root gate enable registers, 35 and 42 um out,
  and one command bus register 55 um out;
- ``set_max_fanout 40`` in the top's flow constraints, for the output
  collector's 115-load net;
- port registers that the flow reads more than 80 ps after the clock's mean
  after the tree move to a leaf of their branch that arrives near the mean
  (``flow/langur_bev/late_port_registers.tcl``). On bev-route-7-trial's tree
  it moved the core reset synchronizer's two registers to a leaf 6.2 ps
  before the mean by the flow's estimate (a test on the saved database); at
  50 ps it also took 28 output collector registers, which sign-off had found
  inside the window, so the bar is 80 ps.

Run bev-route-7-trial, on stripe-route-6's views, was stopped in detailed
routing once stripe-route-6 had failed its clock checks. Run bev-route-7,
flow of commit 6016275, went from synthesis to GDS on stripe-route-7's
views at eight threads: 26 leaf splits, three branch groups buffered, setup
met and hold +8.0 ps at global route, and no router violation. On its tree
the late-register move found no leaf of the ungated register clock within
15 ps of the mean (``WARNING: port register
u_clock_control/u_core_reset/reset_out_n 98.2 ps after the mean has no
leaf net near the mean``), so the reset synchronizer stayed where it was.

``signoff run signoff/langur_bev.toml --only
clocks,slack,electrical,macros,levels -j 8`` on it: slack passes (setup 0
with a lockup latch borrowing, hold +2.5 ps), macros pass (the top stands on
the partition's final LEF), and

- port skew: ``reset_out_n`` 99.5 ps after the mean at SS (1 of 465);
- clock slew: 72.1 ps at TT on 16 pins, an MBIST leaf and the weight
  store's copy 3 gates, against 93.4 ps on 52 pins on bev-route-5;
- data slew: 497.1 ps at SS on one scan input pin,
  ``u_command_issue/g_bus[2].data_q[1]/SI``;
- levels: the partition's run says FAIL.

These four went into ``signoff/pending`` before the full run below.

``signoff run signoff/langur_bev.toml -j 10 --record`` then ended
``SIGNOFF OPEN langur_bev (not signed off): 26 passed; open: clocks,
electrical, levels``. Slack (setup 0 ps with a lockup latch borrowing, hold
+2.5 ps), static drop (1.354% VDD, 1.639% VSS against 1.8%), drc, lvs,
routing, macros, equiv, rtl, gatesim, coverage, mutants (86.7% and 75.0%),
power (267.65 mW with the four partitions) and the goals pass.

Own checks on bev-route-7 with stripe-route-7: flat timing passes at both
corners in both modes (``runs/signoff.rst``), SLVT 1.16%, hold buffers
4.47% of cell area, gated flops 91.22%, scan inputs and gatesim pass, the
total drop at 1.25 times full load is 2.230% VDD and 2.619% VSS, and the
weight store's six SRAMs lead their input registers by 34.3 to 91.0 ps at
FF while the row buffer's two trail by 73.6 and 69.2 ps.

What is left, and the next step for each:

- the partition's leaf 25 um from its registers: pull far leaf buffers to
  their registers in the partition's tree step;
- the top's core reset synchronizer: its branch has no leaf near the mean
  within 15 ps, so the move should take the leaf nearest the mean, or the
  two registers should be placed beside the branch;
- the MBIST leaf and the weight store's copy 3 gates at the top (72.1 ps);
- one scan input pin at the top with 497.1 ps of slew, from a chain
  neighbour far away: a repeater on long scan hops, as on the scan inputs.
