Top scan chains through the partitions
======================================

``flow/langur_bev/scan_stitch.tcl`` stitches the top after global placement.
Chain k (0 to 7) runs from ``scan_in[k]`` through the top's own ``clk``
segment, a lockup latch, chain k of ``u_stripe0``, and on through a latch
into each partition in turn, to ``scan_out[k]``. Chain 8 holds the
``reg_clk`` flops. The 42 flops of the synchronizers stay off the chains.

The top placed with it (bev-place-2, ``make bev-place FLOW_CORES=3``, on the
partition views of stripe-cts-1, with the scan script of f4f0ea0 but still the
``func`` constraints in the flow):

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Partition flops
     - Latches
   * - 0 to 6
     - 514 each
     - 4 x 1,080
     - 4 each
   * - 7
     - 507
     - 4 x 1,074
     - 4
   * - 8 (``reg_clk``)
     - 486
     - none
     - 0

The floorplan check traces all nine chains to their ports. The flow's report
gives a worst slack of 0.00 ps, which is lockup latch ``scan_lockup0_2``
borrowing 45.75 ps on the 470 um hop from ``u_stripe1`` to ``u_stripe2``.
The partition views time their scan pins against ``clk`` in the functional
mode too. The worst path that is not a latch has +6.1 ps, on the command bus
clock gate enable that was the worst path before (+44.3 ps in bev-place-1).
The cause of the lost margin was not isolated. Not run: the ``shift`` mode,
the clock tree, hold, and a scan shift simulation.
