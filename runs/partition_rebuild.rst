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

Run stripe-route-3 restarted from the placed database of stripe-route-2
(commit 28aad69).
