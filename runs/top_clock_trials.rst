Top clock tree trials
=====================

The finished top of run bev-route-1 had 10,773 hold buffers, 16.79% of its
cell area against a target of under 8%. Most of them stood on three kinds of
path, counted on its final netlist by the first cell that each hold buffer
leads to:

.. list-table::
   :header-rows: 1

   * - Paths
     - Hold buffers
     - Cause
   * - partition outputs (``stripe_out_data``) into the output collector
     - 3,078
     - the collector's registers clocked about 67 ps after the partition
       registers that feed them, at FF
   * - feature input registers into the row buffer's SRAMs
     - 2,059
     - the row buffer's gated branch too late for any SRAM clock lead
   * - input ports into the feature and state input registers
     - 909
     - port registers up to 123 ps after the ports' mean clock arrival

The tree builder balances the top's registers against the partitions'
insertion delay from their views at the slow corner. The top's trunk of
delay buffers and gates speeds up less from SS to FF than the partitions'
own trees, so at FF the top's registers come late. In one hold path of
bev-route-1 the partition's clock pin arrived at 235.8 ps and its output at
535.5 ps, while the collector register that captures it was clocked at
536.7 ps.

Changes
-------

- ``flow/langur_bev/partition_clocks.tcl`` gives each partition's clock pin
  clock buffers, one at a time, until the fast-corner hold slacks of its
  functional outputs and of its inputs meet, as long as its output setup at
  SS loses at most 80 ps.
- ``flow/common/sram_clocks.tcl`` moves an SRAM's clock gate to an earlier
  tree net when no net behind the gate gives the lead, once, and moves it
  back when the lead gains less than a third of the shift.
- ``flow/common/port_clocks.tcl`` moves the port registers of each clock to
  tree nets within 20 ps of their mean arrival, or gives them delay buffers.
- The top's scan chains pass a lockup latch at each hop between gated
  clocks, 80 in all, since such hops missed hold by 25 ps at sign-off.

Results
-------

Each trial ran the top's tree step (``do-4_1_cts``, 4 to 6 threads) on the
placed top of run bev-exp-1, which was built from commit cb0e34d with the
partition views of stripe-eco-1. The hold buffers are those that the
step's repair inserted; the share is the hold buffers' part of the cell
area, from the flow's placement estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition clock buffers
     - Row buffer gate
     - Hold buffers inserted
     - Hold share
   * - bev-route-1 (before)
     - none
     - not moved
     - 9,498
     - 16.79% finished
   * - bev-exp-1
     - none
     - not moved
     - 9,721
     - not measured
   * - bev-exp2-1
     - stripe 3 only (5)
     - moved twice, 130 ps earlier
     - 6,871
     - not measured
   * - bev-exp2-2
     - stripe 3 only (5)
     - moved once, 83 ps earlier
     - 7,771
     - not measured
   * - bev-exp2-3
     - 6, 4, 7 and 5
     - moved once, 83 ps earlier
     - 5,253
     - 8.96% estimated

In bev-exp2-1 and bev-exp2-2 the allowance was a floor on the setup read
before repair, which only stripe 3 cleared. In bev-exp2-1 each of the two
SRAMs behind the row buffer's gate moved the gate, and the rule of one move
came after it. In bev-exp2-3 stripe 1 stopped at four buffers on its setup allowance
(-321 ps before repair, which a later trial showed buffered to +104 ps),
and the others where their two hold slacks met:

.. code-block:: none

   Partition u_stripe0 with 6 clock buffers: fast hold -7.4 ps out, 3.5 ps in; slow setup 13.7 ps out
   Partition u_stripe2 with 7 clock buffers: fast hold -26.0 ps out, -0.6 ps in; slow setup -66.2 ps out
   Port registers of clk after 88 moves and 222 delays: 459, mean 985.8 ps, worst 21.9 ps off, 2 more than 20 ps off
   [INFO RSZ-0032] Inserted 5253 hold buffers.

The row buffer's SRAMs still lead their earliest input registers by only
19.0 and 17.4 ps, against 60 asked and 25 required, because the row
buffer's own registers stand behind the same gate and move with it. The
step left setup misses before routing, worst -184 ps on the root gates'
enable registers, -43 ps in the output collector's control registers and
-24 ps on two BIST result crossings; bev-route-1 had -199 ps at the same
stage, and sign-off found none of them on its finished layout.

The trials ran on the old partition views, so their figures are not those
of the final top. They were not routed.
