Top grid, clock leaves and partition views
==========================================

This round rebuilt the top from synthesis on the views of the partition's
signed-off run, stripe-route-5, twice: run bev-route-4 (flow of commit
baa2639) with the fixes below, each of which answers a miss that the
sign-off of run bev-route-3 or flat timing on that run had shown, and run
bev-route-5 with what bev-route-4's own sign-off showed (last section).

Static drop from the bumps
--------------------------

On bev-route-3 the drop was 2.485% on VDD and 3.195% on VSS against 1.8%. A
map of sign-off's voltages (``ir/VSS.voltage.csv``, 20 um bins) showed about
5 mV along the whole spine and a peak of 22.4 mV at (221, 187) um, between
the weight store's SRAMs at the die centre, which draw 4.8 mW each in the
analysis. The peak lies midway between the VSS M8 straps at y = 167 and
217 um, which were single 1.6 um straps, as were the M9 straps under the
bumps.

To find where the drop lay, sign-off's own drop script was run again on that
layout with one layer group's resistance scaled at a time (VSS):

.. list-table::
   :header-rows: 1

   * - Change
     - VSS drop
   * - none (sign-off's figure)
     - 3.19%
   * - M8 and M9 at 0.2 times
     - 2.68%
   * - M7 at 0.5 times
     - 2.67%
   * - M5 and M6 at 0.5 times
     - 2.69%
   * - vias V2 to V8 at 0.5 times
     - 2.97%
   * - M1, M2 and V1 at 0.5 times
     - 2.92%
   * - M8 and M9 at 0.2, M7 at 0.5
     - 2.20%
   * - M5 to M9 as both rows above
     - 1.92%

The drop lies in every layer, so no single strap fixes it. The grid was then
rebuilt on the same routed database (``pdngen -ripup``, the new grid,
``pdngen``) and the drop script run again:

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS
     - VDD
   * - as built (check: equals sign-off)
     - 3.19%
     - 2.49%
   * - three 2 um M8 and M9 straps a rail, 6 um apart, M7 as built
     - 2.19%
     - 1.42%
   * - the same with M7 straps at 5.4 um
     - 1.80%
     - 1.22%
   * - the same, fed on all three M9 straps under each pad
     - 1.65%
     - 1.12%

M8 and M9 take no wire wider than 2 um, and pdngen kept only every second
strap of five placed 3.2, 3.6 or 4.0 um apart, so each rail has three 2 um
straps 6 um apart under each 16 um pad. The last row is the grid of
``flow/langur_bev/pdn.tcl`` now, with the feed points that
``flow/langur_bev/power_sources.tcl`` writes on every strap under a pad.
M7 was 0.12% used at global route on bev-route-3, so its denser straps cost
no routing.

Clock leaves of the ungated register clock
------------------------------------------

The 47 clock pins over 60 ps at TT on bev-route-3 were all on four leaves of
the ungated register clock (``clknet_2_*__leaf_clk_regs``) and on two leaves
of the register port's clock, at 67 to 239 ps. The tree builder had given
the ungated clock, which has few registers spread over the spine, four
leaves: one drove the root gates' enable registers, status registers and two
hop latches from 133 to 265 um in x, through a repair buffer. The leaf
splitter now runs round after round at the top (``LANGUR_LEAF_SPLIT_ROUNDS``,
leaves over 40 um, down to single registers), before the tree's arrivals are
read and again after the enable registers join the tree. The port register
``u_clock_control/u_core_reset/reset_out_n``, 50.9 ps from the clock's mean
on bev-route-3, hung on one of those leaves.

Scan input repeaters
--------------------

The top's scan inputs all stand at the east edge and its chains run in
columns from the west, so ``scan_in[1]``'s port buffer drove its first flop
350 um away: 484 ps of slew at SS against 320. Long scan input nets now get a
BUFx4 every 80 um along the line from the pin (24 repeaters on bev-route-4).
Marked dont_touch, they stopped hold repair after the tree (RSZ-3009, no
buffer could be put after the port buffer), so they are left free.

Early arcs of the partition views
---------------------------------

Flat timing on bev-route-3 missed hold by 13.7 ps (SS) and 7.1 ps (FF), all
from a partition's ``out_data`` register into the output collector, where
the top's sign-off on the views passed. The partition's Liberty from
``write_timing_model`` has one arc a pin, and it is the nominal late delay:
for ``out_data[8]`` at SS 544.5 ps at 1.44 fF, the same with or without the
constraints' derates, against 551.7 ps late and 517.6 ps early without derates
when timed on the partition alone, and 464.6 ps flat with the top (0.853 of
the view). At FF ``out_data[118]`` read 315.8 ps in the view and 278.5 ps
flat (0.882). The top's constraints now derate the partition's cell arcs
early to 0.85, and the top's hold repair works against that.

Flat timing also timed the paths from the hand-over lockup latches into the
partitions' first scan flops, which the ``func`` false path named only at
the partitions' ``scan_in`` pins (a module pin once the netlist is flat):
-136.3 ps. One false path now starts at every lockup latch, hand-over and hop
alike, and ``make check-scan-inputs`` proves on the top's netlist that each
latch output reaches only scan-enabled SI pins or a partition's ``scan_in``
pin, which the partition's own check proves.

Run bev-route-4
---------------

Sign-off of slack, clocks, electrical, drop, macros, levels and the
constraints on bev-route-4 (``signoff run ... --only``, not a whole run):

- macros, levels and electrical pass: the top stands on the views it was
  built on, and ``scan_in[1]``'s slew is gone.
- slack: setup met at every corner; hold -6.4 ps at FF on 3 of 11,616
  endpoints, from ``u_command_issue/g_bus[1].data_q`` into ``u_stripe1``'s
  ``cmd_data`` pins, where the flow's repair had left 8 ps.
- clocks: 26 pins over 60 ps at TT (worst 126.0 ps, the hand-over latch
  ``scan_lockup5_0``, which stands at ``u_stripe0``'s pin 140 um from its
  leaf buffer; 19 pins at 73 to 75 ps on an MBIST leaf whose buffer stands
  40 um from its registers; a clock gate at 77 ps on a net that also drives
  two SRAM clock pins 31 and 75 um away). ``reset_out_n`` 58.2 ps from the
  mean at SS, on a leaf whose buffer stands 88 um away. The two first leaves
  hold a dummy load of the tree builder (``clkload*``), which kept the
  splitter off them.
- drop 1.93% on VDD and 1.85% on VSS, worst now inside the partitions; see
  the grid section above for the M7 pitch that followed.

Hold buffers took 8.79% of the top's cell area (``make check-targets``:
3,753 cells, 274 um2), against under 8%. Flat timing on this layout
(``make flat-timing`` on these netlists and sign-off's extraction) passed at
SS in both modes (setup +2.7 ps, hold +4.1 ps) and missed hold at FF by
7.9 ps, into the partitions.

A trial of the next run, with the dummy loads passed over
(``LANGUR_LEAF_IGNORE_LOADS``) and leaf buffers over 20 um from their
registers pulled to them (``LANGUR_LEAF_PULL_UM``), split 30 leaves and moved
37 buffers. A root gate's enable register (``stripe_enable[3]``) then hung on
a net 702 ps after its gate, setup repair after the tree ended at
-61.7 ps, and hold repair, which keeps setup, inserted 8 buffers and left
-108.3 ps. The trial was stopped at the clock tree (run bev-route-5-trial).
Enable registers now keep to nets at most 600 ps after their gate
(``LANGUR_ENABLE_LATEST_PS``).

Run bev-route-5
---------------

Run bev-route-5 (flow of commit c0d74aa) took bev-route-4's findings in:

- M7 straps at 2.7 um (the grid section above);
- the HB delay cells for hold repair after the tree
  (``LANGUR_HOLD_DELAY_CELLS``): 1,342 hold cells of 137 um2 after the tree,
  where bev-route-4 had 3,753 cells of 274 um2 at the end;
- 10 ps more hold uncertainty at the partitions' clock pins in the flow
  constraints, for the paths into the partitions;
- SRAM clock pins within 40 um of their net's buffer
  (``LANGUR_SRAM_CLOCK_REACH_UM``);
- enable registers on nets at most 600 ps after their gate
  (``LANGUR_ENABLE_LATEST_PS``).

It routed with no router violation in 23 passes of the detailed router,
against bev-route-4's 22, with 33 M4 shorts left for several passes. ``signoff run
signoff/langur_bev.toml --record`` ends ``SIGNOFF OPEN`` with 28 checks
passed and only clocks open: setup +1.7 ps and hold +3.1 ps at three corners
in both modes, drop 1.355% on VDD and 1.640% on VSS, drc, lvs, routing,
electrical, macros and levels among the passes. Clock slew is 93.4 ps at
TT on 52 pins (two MBIST leaves with their buffer up to 40 um away, and
leaves of the ungated register clocks that hold a dummy load of the tree
builder, which the splitter passes over), and ``reset_out_n`` stands
72.8 ps from the clock's mean at SS on such a leaf. The own checks: hold
buffers 4.49% of cell area, flat timing passes at both corners in both modes
(hold +4.1 ps at SS, +2.3 ps at FF), total drop 2.392% and 2.703% at 1.25
times full load, and the weight store's six SRAMs now lead their input
registers by 36.4 to 79.3 ps at FF (the row buffer's two still trail by
71.3 and 66.9 ps).

A trial beside it, run bev-route-6-trial, built the same top with the dummy
loads passed over (``LANGUR_LEAF_IGNORE_LOADS='clkload*'``, leaf buffers not
pulled): 30 leaves split, every enable register within its bound, setup
-27.3 ps and hold +0.5 ps after repair at the tree. It was stopped in
detailed routing, with three flows on the machine, to let bev-route-5 and
its sign-off finish. It is the next step for the top's clock slew and port
register.
