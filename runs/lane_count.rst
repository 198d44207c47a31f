Lane count from the trial synthesis
===================================

The lane count was set once both levels had been synthesized at full size.
The weight store holds 512 words of 192 bits, so a cell's weight stream fits
only at 22 or 24 lanes among the accepted 16 to 28 (``plan.rst``, MAC
schedule). The partition is far above the 27,000-instance estimate at either
count, so 22 lanes would come nearest it. The throughput goal then decides.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Words a cell
     - Partition cells, own ASAP7 map (RVT, SS)
     - ``FIGURE cell_cycles``
     - Lane-cycles a cell (limit 10,240)
   * - 22
     - 464
     - 34,438
     - 466.86
     - 10,271 (misses)
   * - 24
     - 416
     - 35,198
     - 418.86
     - 10,053

Both cycle counts come from the workload run of the testbench at H = 4, with
the vectors regenerated for the lane count. The row overhead of the measured
sequencer (about 181 cycles a row, three leading warps with their shifts)
costs 3.8 cycles a cell, which 22 lanes cannot absorb, because their budget
is 465.45 cycles a cell. The lane count stays at 24.

The flow's own synthesis (hierarchical, LVT, RVT and SLVT, no ABC) gives a
larger count for the same RTL, because it maps adders and multiplexers to
small cells. Its figure is in ``runs/README.rst``.
