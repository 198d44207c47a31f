Partition rebuild
=================

The partition was built again from the frozen RTL in this round, because
the first layout (stripe-eco-1) missed its port clock skew and left seven
scan ports without a buffer, and its RTL predated the freeze. Synthesis ran
again since the RTL files were newer than its netlist, and it mapped 55,796
cells. The changes that the rebuild carried:

- Each scan port gets a buffer once the chains are stitched
  (``flow/common/scan_port_buffers.tcl``), since the flow buffers its ports
  before the chains exist.
- After the tree, the port registers move to tree nets nearer their mean
  clock arrival, or take delay buffers (``flow/common/port_clocks.tcl``).
  Sign-off holds them within 47.15 ps of that mean, and the first layout had
  110 of 540 outside.
- The SRAM clocks are asked to lead their first input register by 60 ps,
  since the 35 ps leads of the first layout kept only -5 to 34 ps after
  routing.

First rebuild
-------------

Run stripe-route-2 (commit cb0e34d, 8 threads) routed with no violation.
Its port registers came within 13.9 ps of their mean after the tree, by the
flow's estimate:

.. code-block:: none

   Port registers of clk before pass 1: 527, mean 481.4 ps, worst 40.4 ps off, 121 more than 20 ps off
   Port registers of clk after 83 moves and 128 delays: 527, mean 489.8 ps, worst 13.9 ps off, 0 more than 20 ps off
   Buffered 16 scan ports

``signoff --only slack,clocks,electrical`` on that layout, after the first
ECO of six threshold-voltage swaps, gave:

.. list-table::
   :header-rows: 1

   * - Item
     - stripe-eco-1
     - stripe-route-2
   * - Port registers over 47.15 ps at SS
     - 110 of 540, worst 84.3 ps
     - 6 of 539, worst 52.5 ps (``mbist_start_q``)
   * - Scan ports without a buffer
     - 7
     - 0
   * - Setup, SS
     - +13.2 ps
     - -4.9 ps, one interpolator path
   * - Hold, FF
     - +1.5 ps
     - -2.7 ps, 5 endpoints on ``cmd_data[25]``
   * - Data slew
     - 0 pins over
     - 172 pins over, worst 390 ps on a BUFx10 net of 152 loads
   * - Clock slew, TT
     - 54.7 ps
     - 63.1 ps at 11 pins

The flow's estimates had put that net under the 320 ps limit, and the
registers within 14 ps of their mean. The next run therefore repairs with
slew and capacitance margins of 30% and 20%, keeps port registers within
15 ps on nets of 25 um and 16 pins at most, and takes an ECO that also
swaps cells along hold and setup misses. A hold margin of 15 ps was tried
and dropped, because the tree step then inserted 8,264 hold buffers
against 4,918, which would have put the hold-buffer share at its 8% limit.

Second rebuild
--------------

Run stripe-route-3 restarted from the placed database of stripe-route-2,
with the flow files of commit 28aad69 and the ECO of commit 0988072. The
tree step inserted 4,914 hold buffers and left the port registers within
18.4 ps of their mean by the flow's estimate (14 of 527 over 15 ps). Global
route added 802 hold buffers and ended with no setup miss, and detailed
routing with no violation.

The ECO gave SLVT to the leaf buffer of the five slowest clock pins and to
the leaf buffer of ``cmd_data_q[25]``, whose hold path ran through RVT cells
only, and moved nine launching cells to RVT:

.. code-block:: none

   Clock driver for clock pin u_interpolator/odd_top\[28\]$_DFF_P_ at 69.8 ps
   langur_stripe.func.sdc, hold round 1: 1 misses
   Clock driver for the hold miss at cmd_data_q\[25\]$_DFF_P_
   langur_stripe.func.sdc, hold round 2: 0 misses
   Swapped 11 cells

Sign-off then passed every check but ``clocks``, which has two misses
left:

.. code-block:: none

   OPEN  clocks  fail port_skew/func/SS/clk: 0.047999 ns (at most 0.04715), cmd_data_q[11]$_DFF_P_/CLK
                 at 0.4553, mean 0.4073; 4 of 539 port registers over
                 fail slew/func/TT: 67.151 ps (at most 60), u_interpolator/odd_top[28]$_DFF_P_/CLK;
                 5 of 8634 pins over

The four port registers sit 0.8 ps outside the window, although the flow
put every one within 18.4 ps after the tree, so routing moved them by about
30 ps. The five clock pins hang on one leaf net of the tree builder, whose
wire sets the slew, and the SLVT leaf buffer took off only 0.6 ps. Both need
the tree step again, with a wider margin for routing on the port registers
and smaller leaf clusters, and were left for the next run.
