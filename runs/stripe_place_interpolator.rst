Partition placement and the interpolator pipeline
=================================================

The first placement of ``langur_stripe`` at 943 ps (slow corner, ``func``,
before timing repair) missed by 258 ps. Every failing endpoint was in the
interpolator's blend:

.. code-block:: none

   wns max -258.43
   tns max -14469.64
   123 violating endpoints, all in u_interpolator:
   bottom_blend[*], top_blend[*], low_part[*], high_part[*] from group[*]
   (about 20 logic levels, 1143 ps of data arrival)

The blend walks the 16 channels in four groups. The group counter selected
four channels of each bank tap in front of an 8-row selected-weight sum, and
the second stage summed 17 rows in one cycle. The fix registers the selected
slice of the taps first, and splits each sum into registered halves (rows 0
to 3 and 4 to 7 of the column blend, four parts of the row blend). The
weights travel down the pipeline with the data. The result stays bit-exact
(200,000 random blends against the formula, and all twelve bench runs), and
the WARP latency grows from 9 to 11 cycles, inside the 40 cycles that the top
allows.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - Placed utilization
     - WNS (ps)
     - TNS (ps)
   * - before
     - 56,254
     - 55.3%
     - -258.4
     - -14,470
   * - after
     - 56,023
     - 55%
     - 0 (worst slack +71.4)
     - 0

Both runs used the same floorplan (core 212.65 x 141.75 um), 8 cores, and
``make stripe-place``. Hold, routing and the fast corner were not judged at
this stage.
