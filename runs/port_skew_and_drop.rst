Port skew, clock buffers and the fourth build
=============================================

This round rebuilt the partition from its clock tree (run stripe-route-4)
and the top from synthesis on the new partition views (run bev-route-3),
after three findings on the layouts of stripe-route-3 and bev-route-2.

The mean that sign-off judges port registers against
------------------------------------------------------

Sign-off holds every register on a port path to within 47.15 ps (5% of the
period) of the mean clock arrival. That mean is over all the clock's
registers, not over the port registers: on stripe-route-3 the reported mean
at SS, 0.4073 ns, is the mean of all 8,634 register clock pins in its
``timing/func/SS/sta.tsv``, and on bev-route-2 the reported 0.850 ns is the
mean of all 4,225 ``clk`` registers, while the 465 port registers averaged
0.893 ns. ``flow/common/port_clocks.tcl`` and the ECO had balanced the port
registers around their own mean. Both now call ``langur_clock_sink_mean``
(``flow/common/tree_nets.tcl``), which takes the same 8,634 registers on
the partition.

Partition: run stripe-route-4
-----------------------------

Commit 311d362 (8 threads), from stripe-route-3's placement.
Changes against stripe-route-3:

- Port registers judged against the clock's mean, as above.
- The tree builder's latency buffers (``delaybuf_*``, 40 of them) are kept
  5.4 um apart, one strap pitch, outside the SRAM halos
  (``flow/common/spread_clock_buffers.tcl``): 24 moved. On stripe-route-3
  five of them stood in adjacent rows at the end of a short row beside an
  SRAM, where the drop peaked at 1.44%.
- Leaf clusters held to 30 um across and 20 sinks (``CTS_CLUSTER_DIAMETER``,
  ``CTS_CLUSTER_SIZE``), for the clock slew of stripe-route-3.
- The ECO speeds up the clock driver of a port register 30 ps after the mean
  (36 before).

After the tree the flow read the port registers in two groups: about 120
within 15 ps of the mean, and 399 on the ungated register leaves 15 to 35 ps
after it. No tree net within 25 um (or 40 um, tried on the same database)
was nearer the mean for the late ones, so only 15 moved:

.. code-block:: none

   Port registers of clk before pass 1: 527, mean 470.4 ps, worst 32.8 ps off, 406 more than 15 ps off
   Port registers of clk after 15 moves and 5 delays: 527, mean 470.4 ps, worst 32.8 ps off, 399 more than 15 ps off
   Spread clock buffers: 40 matched, 24 moved at least 5.4 um apart, 0 left with no free point

Global routing had no overflow and ended at +8.0 ps with 1,174 hold buffers
added. Detailed routing ended with no violation, and the ECO swapped 15
cells, 11 of them clock drivers of port registers 31 to 40 ps late by its
extraction. Utilization is 57.9%.

``signoff run signoff/langur_stripe.toml`` at commit fbaea20 (pending file
without the partition's rows): ``SIGNOFF FAIL``, 26 passed, clocks and
electrical failed.

.. list-table::
   :header-rows: 1

   * - Item
     - stripe-route-3
     - stripe-route-4
   * - Setup, SS
     - +9.6 ps
     - +9.8 ps
   * - Hold, SS / FF
     - +0.1 ps
     - +0.8 / +0.9 ps
   * - Port skew, SS
     - 48.0 ps, 4 of 539 over
     - 33.3 ps, none over
   * - Static drop, VDD / VSS (limit 0.6%)
     - 1.44% / 1.37%
     - 0.559% / 0.537%, at ``clkbuf_0_clk_regs`` and a leaf buffer
   * - Clock slew, TT (limit 60 ps)
     - 67.2 ps, 5 pins
     - 68.7 ps, 16 pins
   * - Data slew (limit 320 ps)
     - met
     - 320.8 ps at FF on 5 pins of one line buffer net (316.0 ps at SS)
   * - Power, TT, workload
     - 53.95 mW
     - 53.70 mW
   * - Mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The slow clock pins sit on one leaf of the operand window's clock,
``clknet_leaf_15_u_operand_window/window_clk``: its BUFx24 (already SLVT)
stood at (108.6, 55.8) um, left of window bank 3 (x 111.2 to 128.0 um),
and all its 20 registers right of it, at x 130.3 to 137.4 um, so that the
wire crossed the SRAM. The tree had put the buffer over the SRAM and
legalization had moved it to the near side. The data slew miss is a BUFx10
on 134 loads of the line buffer, which the flow's estimate had kept under
its repair margin.

Partition: run stripe-route-5
-----------------------------

Commit 656c537's flow (6 threads, variant ``r5`` until it replaced
stripe-route-4 as ``base``), from the same placement, with two more changes:

- After the tree, ``flow/common/split_leaves.tcl`` moves each leaf buffer
  that stands across a macro from its registers to their centre, and splits
  each leaf whose registers straddle a macro or span more than 30 um, with a
  copy of the buffer on the same input net. On this tree it split 8 of 380
  leaves and moved 5 buffers, among them the one above (24.5 um).
- The ECO gives a faster threshold voltage to the driver of any data net
  whose loads see more than 250 ps at SS by its extraction (3 drivers here),
  and counts hold paths under 2 ps as misses.

Global routing had no overflow, ending at +0.3 ps with 763 hold buffers
added; detailed routing ended clean, and the ECO swapped 23 cells.

``signoff run signoff/langur_stripe.toml --record`` on it (commit 656c537):

.. list-table::
   :header-rows: 1

   * - Item
     - stripe-route-4
     - stripe-route-5
   * - Setup, SS
     - +9.8 ps
     - +2.6 ps
   * - Hold, FF
     - +0.9 ps
     - +2.3 ps
   * - Port skew, SS
     - 33.3 ps
     - 31.3 ps
   * - Static drop, VDD / VSS
     - 0.559% / 0.537%
     - 0.558% / 0.522%
   * - Clock slew, TT
     - 68.7 ps, 16 pins over
     - 57.2 ps, none over
   * - Data slew
     - 320.8 ps at FF, 5 pins over
     - 247.6 ps at SS, none over
   * - Power, TT, workload
     - 53.70 mW
     - 53.74 mW
   * - Cell area, utilization
     - 8,612 um2, 57.9%
     - 8,547 um2, 57.7%

Top: runs bev-exp3-1 to -3 and bev-route-3
------------------------------------------

Three trials on stripe-route-3's views (variant ``exp3``, 6 threads), from
one synthesis and placement with the scan hop latches now placed at the
launching flop, then bev-route-3 from synthesis on stripe-route-4's views
(commit fbaea20, 8 threads). Hold buffers are the resizer's count at the
tree and at global route, and the cells named ``hold*`` in the database
after global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers, tree + global route
     - ``hold*`` cells after global route
   * - bev-route-2
     - (previous layout, stripe-route-2's views)
     - 2,768 + 614
     - 3,622
   * - bev-exp3-1
     - port registers judged against the clock's mean (392 delayed); the
       root, latency and partition delay buffers spread (152 moved)
     - 7,934 + (stopped)
     - not reached
   * - bev-exp3-2
     - the top's port registers left where the tree hangs them; only the
       root's buffers spread (4 matched)
     - 4,117 + 1,391
     - 3,477
   * - bev-exp3-3
     - the feature and state input gates clocked 65 and 35 ps earlier
     - 3,073 + 1,218
     - 2,974
   * - bev-route-3
     - as bev-exp3-3, on stripe-route-4's views
     - 1,858 + 472
     - see below

The input ports took most of these buffers: about seven on each of the 260
feature and state input bits in bev-route-2, where sign-off read those port
registers 32 to 85 ps after the clock's mean. The flow's estimate after the
tree put the same groups early, and it delayed them. On bev-route-2's routed
database, read with the flow's own extraction (``5_4_eco.spef``), the
groups stood where sign-off put them:

.. list-table::
   :header-rows: 1

   * - Port group (registers)
     - Global route estimate, bev-exp3-2
     - Extraction, bev-route-2
     - Sign-off, bev-route-2
   * - Feature input (148)
     - +26 ps
     - +76 ps (max +91)
     - +46 to +85 ps
   * - State input (148)
     - -4 ps
     - +50 ps (max +65)
     - +32 to +60 ps
   * - Output collector (160)
     - +20 ps
     - +20 ps (max +42)
     - -12 to +38 ps

Figures are group means against the mean of all 4,224 or 4,225 ``clk``
registers, at SS. Since no estimate before routing can be trusted with these
long edge branches, ``flow/langur_bev/port_gates.tcl`` shifts the two input
gates by fixed amounts taken from bev-route-2's sign-off, and the top no
longer moves or delays its port registers. The delay chains beside the
input gates step by about 25 ps, so the output collector's 13 ps could not
be taken; its group stays. In bev-exp3-3 the gates moved from 687.4 to
626.0 ps and from 708.2 to 681.9 ps.

bev-route-3 placed its gates as bev-exp3-3 did (from 687.0 to 626.3 ps and
from 707.7 to 681.5 ps) and routed with no violation. Its first ECO read a
setup miss of 38.2 ps from the hop latch ``scan_lockup_hop_31`` into the
early clocked enable register ``u_clock_control/stripe_enable[2]``, and
sign-off (on stripe-route-4's views, pending file of the time) read the same
miss and a hold miss of 0.007 ps. The func constraints now cut the paths
from the hop latches, with ``make check-scan-inputs`` as their proof, and
the ECO's hold target is 2 ps; the second ECO ran on the same routed
database. Changing the flow constraint file dated the top's synthesis, and
``make bev-finish`` began the top again; it was stopped in placement, and
the final stage ran through ORFS's ``do-finish`` and ``do-gds``, which do
not look at older stages. The GDS was merged again after stripe-route-5
replaced stripe-route-4, since the first merge carried stripe-route-4's
cell and failed LVS.

``signoff run signoff/langur_bev.toml --record`` at commit 656c537, with
stripe-route-5's views:

.. list-table::
   :header-rows: 1

   * - Item
     - bev-route-2
     - bev-route-3
   * - Setup, SS / hold, FF
     - +3.0 ps / -1.2 ps
     - met (latch borrowing) / +1.9 ps
   * - Port registers over 47.15 ps at SS
     - 202 of 465, worst 85.0 ps
     - 1 of 465, 50.9 ps (``u_core_reset/reset_out_n``)
   * - Clock slew, TT
     - 170.9 ps, 76 pins
     - 239.3 ps, 47 pins
   * - Data slew
     - 330.5 ps, 2 pins
     - 484 ps, 1 pin (the first flop of scan chain 1)
   * - Static drop, VDD / VSS (limit 1.8%)
     - 3.38% / 3.29%
     - 2.485% / 3.195%
   * - Hold buffers (``make check-targets``)
     - 7.55% of cell area
     - 6.48%

The slowest clock pins are the root gates' enable registers and hop latches
on one clock net that a repair buffer at (167.0, 198.9) um drives to loads
up to 97 um away; the late port register hangs on a level-two tree net whose
driver stands 100 um from it. Neither was worked on in this round.
