Top layout to GDS
=================

The top ``langur_bev`` went from synthesis to GDS in run bev-route-1
(``make bev-finish``, 7 threads) at commit 50fa971, on the partition's views
from its routed layout before the engineering change (run stripe-route-1).
That change swapped two flops inside the partition and leaves its pins and
views nearly as they were. The final report stopped in the flow's own drop
analysis (``PSM-0069`` on a 24 nm VDD shape at the corner of a stripe
abstract), after it had written ``6_final.odb``, its netlist and its SPEF,
and the GDS was then merged with ``do-gds``. The flow now leaves that analysis
out at the top, since sign-off judges the grid and the drop from the bumps.

Three changes came from the trial runs of the clock tree:

- The tree builder balances the top's registers against the partitions'
  insertion delay from their views (313 to 523 ps at SS), which put the
  top's registers about 1,000 ps behind the clock port and 850 ps behind the
  root gates at the spine centre. The root gates' enable paths then missed
  by 750 ps. Their enable registers are now taken off the tree before it is
  built and hung on the net halfway between gate and feeding registers
  (``flow/common/enable_clocks.tcl``), at 610 to 674 ps.
- The flow's constraints timed ``test_mode`` and ``scan_en`` from the
  balanced tree, which left the root gates' test enables 675 ps and the
  partitions' ``scan_en`` pins 367 ps short. Sign-off holds both by case
  analysis in both modes, so the top's flow constraints now leave them
  untimed, and repair buffers them for slew and load.
- The row buffer's SRAMs sit behind a gated branch too shallow for the 35 ps
  lead. The first fallback hung their clock pins on the gate's own output,
  which slowed that gate by 110 ps; they now join the earliest net that a
  tree buffer drives, and hold repair covers their inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold
     - Other
   * - placement (ideal clocks)
     - -0.65, TNS -1.66
     - not judged
     - 
   * - clock tree and repair
     - repaired in the step
     - 9,498 hold buffers at 40% allowed
     - root gate enables at 610 to 674 ps
   * - global route
     - -199.13, TNS -4,019 (a lockup latch to a partition's ``scan_in``,
       which the flow times with ``scan_en`` free)
     - 1,277 more hold buffers
     - no overflow on M2 to M7
   * - detailed route
     - not reported
     - not reported
     - 0 violations after 30 passes, 54 minutes; the last 50 to 115 sat at
       the west pins, where M4 pins meet the landing pads of the first M5
       strap 0.3 um in
   * - final layout
     - from sign-off (``runs/README.rst``)
     - 10,773 hold buffers, 16.8% of cell area
     - 36,262 standard cells (4,680 um2), 4 partitions and 8 SRAMs

Hold buffers take 16.8% of the top's cell area, twice the 8% target. Most
sit on scan and data paths between the gated branches, whose arrivals
spread by up to 430 ps after the tree. The SRAM clock leads at the top are
between -155 and +16 ps (``make check-sram-clocks``), so none meets the
plan's 25 ps.

Second layout
-------------

Run bev-route-2 built the top again from synthesis to detailed routing
with the flow files of commits cba03b7 to f493bda, which changed while it
ran, on the views of the first rebuilt
partition (stripe-route-2). It carried the changes of the clock trials
(``top_clock_trials.rst``): partition clock offsets, the row buffer's gate
moved earlier, port register balancing, lockup latches at the 79 scan hops
between gated clocks, and one fixed M9 pin for each supply. Its ECO and
final stage then ran again on the views of the final partition
(stripe-route-3) with the ECO of commit 0988072, through ORFS's
``do-finish`` and ``do-gds``. The views changed under it because the
partition was routed twice more while the top was being routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold
     - Other
   * - clock tree and repair
     - repaired in the step
     - 2,768 hold buffers
     - partition clocks given 6, 4, 5 and 3 buffers
   * - global route
     - -28.2, TNS -46.0 (flow)
     - 614 more hold buffers
     - no overflow
   * - detailed route
     - not reported
     - not reported
     - 0 violations after 23 passes
   * - ECO and final report
     - 0.00, TNS 0 (flow)
     - -1.18 ps in the ECO's own extraction
     - 40 cells swapped, among them the clock buffers of 5 late port
       registers and 9 slow clock pins

``make check-targets`` finds 4,393 hold buffers, 7.55% of the top's cell
area, against 16.79% before and the 8% target.

Sign-off read a copy of ``signoff/pending`` from before this layout's
results, so three items that now pass (the supply pins, the scan port
buffers and setup) stood as stale rows, and the run reads FAIL. The misses
that remain are listed in ``signoff/pending``. The largest are the clock
slew at TT (170.9 ps at 76 pins), where the scan hop latches are clocked
from the launching branch but placed at the capturing flop, and port skew
(202 of 465 registers, 85.0 ps at SS). The ``macros`` check also finds the
partition's LEF changed since the top was placed, in its implant
obstructions only, because the last ECO swapped threshold voltages.
