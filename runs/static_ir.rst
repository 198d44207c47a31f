Static drop of both levels
==========================

The partition's run stripe-route-7 and the top's run bev-route-7 meet the
static drop target at full and at partial load. Their drops added come to
2.095% on VDD and 2.388% on VSS at 1.25 times full-load power, against 3%.
The figures come from ``make ir-static`` (``mk/ir.mk``), the project's own
analysis in OpenROAD, which this record describes beside the sign-off
figures of the same layouts.

How the limit is shared
-----------------------

The target is 3% of VDD on each rail at 1.25 times full-load power, which
is 2.4% at the full-load power itself. The drops of the two levels add, so
2.4% is split between them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at full load
     - At 1.25 times
     - Fed at
   * - ``langur_bev``
     - 1.8%
     - 2.25%
     - the bumps, through M9, M8 and M7 to its own cells and to each
       partition's M6 supply pins
   * - ``langur_stripe``
     - 0.6%
     - 0.75%
     - its 27 M6 pin straps a rail, taken as ideal sources

The specification sets the split in its Budgets section, and the same
figures are the ``ir_drop_pct`` limits of ``signoff/langur_bev.limits.toml``
and ``signoff/langur_stripe.limits.toml``, which the sign-off ``ir`` check
applies to each level. The design review (R8) lets the split move between
the levels as long as the sum stays at 2.4%. Adding each level's worst
point to the other's gives an upper bound, since the two worst points need
not lie at one place.

Bump pattern
------------

Each rail has its own 50 um bump grid centred on the die, and the VSS grid
is offset from the VDD grid by 25 um in both directions. The first VDD bump
is at (17.566, 41.970) um. 63 VDD and 64 VSS bumps lie wholly on the die.
Each 16 um pad covers three 2 um M9 straps of its rail, 6 um apart, and
feeds each strap at five points 3.5 um apart. ``make bev-power-sources``
(``flow/langur_bev/power_sources.tcl``) writes these 945 VDD and 960 VSS
feed points to ``signoff/langur_bev.sources.toml``, which both sign-off and
this analysis read. Here each point becomes a 3.5 um square source on M9,
so the strap nodes under the whole pad are held at the supply.

Method
------

``scripts/ir_static.tcl`` runs one OpenROAD session a level and a load, and
``scripts/ir_total.py`` adds the levels and judges them.

.. list-table::
   :header-rows: 1

   * - Input
     - Setting
   * - Layouts
     - ``6_final.odb`` of stripe-route-7 and bev-route-7
   * - Parasitics
     - the sign-off runs' typical extraction (``parasitics/TT.spef``)
   * - Corner
     - typical Liberty, 0.7 V, ``func`` constraints with propagated clocks
   * - Activity
     - ``make power-ratios``: the testbench on both final netlists, the
       workload window (80,002 cycles) for full load and the parking window
       (59,853 cycles, stripes 1 and 2 running) for partial load; 99.60% of a
       partition's pins and 97.55% of the top's are annotated
   * - Cell power
     - OpenSTA, each instance on the window's activity
   * - SRAM power
     - 3.0 mW for ``fakeram_256x128`` and ``fakeram7_64x256``, 1.8 mW for
       ``fakeram_256x64`` while enabled, 0.05 mW while disabled
   * - Layer resistance
     - the platform's ``setRC.tcl``, and 8.4e-3 and 8.9e-3 for M8 and M9,
       the flow's own values (0.336 and 0.356 ohm a square at their 40 nm
       width)

At full load every SRAM is enabled. At partial load the six SRAMs of each
stopped copy (``u_stripe0``, ``u_stripe3``) are disabled and all others are
enabled. The analysis adds an instance's set power to the power that the
timer gives it, so each SRAM is set to its figure less the timer's. The
partition session analyses the partition once for each running copy, on
that copy's activity, and the worst copy counts. It also writes each copy's
power, and the top session draws that power at each copy. A drop at 1.25
times the power is 1.25 times the drop, since the grid is linear.

Results
-------

Drop in per cent of VDD, at the load's power and at 1.25 times it:

.. list-table::
   :header-rows: 1

   * - Load, level
     - Power
     - VDD
     - VSS
     - VDD, 1.25 x
     - VSS, 1.25 x
     - Limit (1.0 x)
   * - Full, ``langur_stripe``
     - 35.80 to 38.44 mW a copy
     - 0.430%
     - 0.457%
     - 0.538%
     - 0.571%
     - 0.6%
   * - Full, ``langur_bev``
     - 178.17 mW
     - 1.246%
     - 1.454%
     - 1.557%
     - 1.817%
     - 1.8%
   * - Full, both levels
     -
     - 1.676%
     - 1.911%
     - 2.095%
     - 2.388%
     - 3% at 1.25 x
   * - Partial, ``langur_stripe``
     - 35.59 and 36.91 mW (stopped copies 4.43 and 4.45 mW)
     - 0.430%
     - 0.457%
     - 0.538%
     - 0.571%
     - 0.6%
   * - Partial, ``langur_bev``
     - 107.76 mW
     - 1.246%
     - 1.455%
     - 1.558%
     - 1.818%
     - 1.8%
   * - Partial, both levels
     -
     - 1.676%
     - 1.911%
     - 2.096%
     - 2.389%
     - 3% at 1.25 x

The top's power includes the four copies; its own cells and SRAMs draw
28.73 mW at full load and 26.37 mW at partial load. Partial load is judged
against the same limits as full load.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Worst instance
     - Place (um)
     - Drop, full and partial
   * - ``langur_stripe``, VDD
     - ``clkbuf_leaf_27_clk``
     - (108.27, 47.25)
     - 3.013 mV, 3.013 mV
   * - ``langur_stripe``, VSS
     - ``clkbuf_leaf_27_clk``
     - (108.27, 47.52)
     - 3.197 mV, 3.197 mV
   * - ``langur_bev``, VDD
     - ``delaybuf_47_clk``
     - (214.49, 191.43)
     - 8.720 mV, 8.722 mV
   * - ``langur_bev``, VSS
     - ``delaybuf_74_clk``
     - (214.49, 191.70)
     - 10.178 mV, 10.182 mV

From ``make ir-static``, full load:

.. code-block:: none

   PASS: langur_stripe VSS drops 0.457%, limit 0.6%
   PASS: langur_bev VSS drops 1.454% from the bumps, limit 1.8%
   PASS: VSS drops 1.911% over both levels, 2.388% at 1.25 times the power, limit 3.0%
   VSS: a partition's cells see at most 1.562% (1.952% at 1.25 times), 1.105% from the bumps to u_stripe2's supply point and 0.457% inside it

Every worst instance is a clock buffer. The partition's is a leaf buffer of
its clock, and the top's are delay buffers of the clock root at the die
centre. The clock runs alike at both loads, so each level's
drop stays within 0.01 mV from full to partial load, although the top's
power falls by 40%. The load shows at the partitions: the top's drop where
a copy draws its current is up to 1.105% (VSS, ``u_stripe2``) at full
load, and 0.13% for a stopped copy at partial load.

Drop maps
---------

Each session draws a map of each rail beside its log in ``IR_DIR``
(``build/ir`` by default), from OpenROAD's IR drop heat map with its scale
in mV:

.. list-table::
   :header-rows: 1

   * - Level
     - Maps
   * - ``langur_stripe``
     - ``langur_stripe.LOAD.COPY.RAIL.M1.png``, M1 in 5 um bins, one for
       each running copy
   * - ``langur_bev``
     - ``langur_bev.LOAD.RAIL.M1.png`` (the spine's cells) and
       ``langur_bev.LOAD.RAIL.M7.png`` (the whole die), 10 um bins

The partition's maps show the drop across the logic rows above the SRAMs.
The top's M1 maps peak between the weight
store's SRAMs at the die centre. Its M7 maps show a band down the middle of
each partition, because the analysis ties a copy's pin straps together at
their centres and draws its whole current there. The top's drop over a
partition is therefore an upper bound.

Against sign-off
----------------

``make drop-total`` adds the sign-off runs' own ``ir`` figures of the same
databases (``signoff run ... --record`` on stripe-route-7 and bev-route-7):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - ``make ir-static``
   * - ``langur_stripe`` VDD, VSS
     - 0.430%, 0.457% at 53.69 mW
     - 0.430%, 0.457% at 35.80 to 38.44 mW
   * - ``langur_bev`` VDD, VSS
     - 1.354%, 1.639% at 267.65 mW, worst at ``u_stripe1`` and
       ``u_stripe2``
     - 1.246%, 1.454% at 178.17 mW, worst at the clock root
   * - Both levels at 1.25 x, VDD, VSS
     - 2.230%, 2.619%
     - 2.095%, 2.388%

The partition's figure is the same in both, since its clock leaf buffer's
own current sets it. The top's differs by its power. Sign-off's
``power.macro_mw`` is added to the power that an SRAM's Liberty gives
(about 2.98 mW for each enabled 256x128 or 64x256 and 3.02 mW for each
256x64), so each SRAM counts at about 6.0 or 4.8 mW there, and every partition copy
counts with the 53.69 mW of the bench's copy. Here each SRAM counts at its
specified figure and each copy at its own power.

Not run
-------

- ``signoff run --only ir`` was not run again. Its figures above are from
  the recorded runs, whose input hashes match the base databases.
- Only the typical corner was analysed.
- There is no flat analysis of the top with the partitions' own grids.
  The levels are added, worst point to worst point.
- The SRAM figures are the specification's, and the fakeram models are
  typical only, so every figure here is an estimate.
- The activity comes from a zero-delay simulation, so glitch power is left
  out.
- Current density is not judged.

``make ir-selftest`` shows each check failing on its bad input in
``tests/cases``: a top drop over its share (``ir_total/langur_bev_over.log``),
a top session without its VSS figures (``ir_total/langur_bev_missing.log``)
and bump feed points without VSS (``ir_sources_no_vss.toml``). Run
``make ir-static`` without ``-j``, since each session uses two threads. It
takes about 15 minutes and needs the activity that ``make power-ratios``
writes.

Layouts of the eighth round
---------------------------

``make ir-static FLAT_SOURCE=flow`` on stripe-route-13 and bev-route-14,
with the activity of ``make power-ratios FLAT_SOURCE=flow`` on the same
netlists (the routed extraction, which equals sign-off's):

.. list-table::
   :header-rows: 1

   * - Load
     - Partition VDD / VSS
     - Top from the bumps VDD / VSS
     - Added, at 1.25 times the power
     - Limit
   * - full
     - 0.512% / 0.571%
     - 1.547% / 1.986%
     - 2.573% / 3.196%
     - 3% a rail
   * - partial
     - 0.512% / 0.571%
     - 1.547% / 1.983%
     - 2.574% / 3.193%
     - 3% a rail

The check fails on VSS. The top's own VSS drop is the one that sign-off
reads at 2.054% on bev-route-14f (``clock_wires_and_port_rounds.rst``), at
a rail where two of the root's delay-chain buffers and two repair buffers
stand together between VSS bumps. The drop maps were not committed in this
round.

Layouts of the ninth round
--------------------------

``make ir-static FLAT_SOURCE=flow`` on stripe-route-13 and bev-route-16f,
with the activity of ``make power-ratios FLAT_SOURCE=flow`` on the same
netlists. The top's grid now has every rail via in place and M5 straps at
2.7 um (``grid_vias_and_partition_clocks.rst``):

.. list-table::
   :header-rows: 1

   * - Load
     - Partition VDD / VSS
     - Top from the bumps VDD / VSS
     - Added, at 1.25 times the power
     - Limit
   * - full
     - 0.512% / 0.571%
     - 1.038% / 0.966%
     - 1.937% / 1.922%
     - 3% a rail
   * - partial
     - 0.512% / 0.571%
     - 0.997% / 0.924%
     - 1.886% / 1.869%
     - 3% a rail

The check passes on both rails. Sign-off's own analysis of bev-route-16f
reads more at the top (1.527% on VDD and 1.449% on VSS, worst at the
partitions' centres), since it counts each partition with its own run's
53.95 mW and adds the limits' SRAM power; ``make drop-total`` adds the two
levels' sign-off drops: 2.548% on VDD and 2.525% on VSS at 1.25 times full
load. The drop maps were not committed in this round.

Release 1.0
-----------

``make ir-static`` in the release's ``make signoff`` (runs stripe-clean-15
and bev-clean-18, the layouts of stripe-route-13 and bev-route-17e), on
the sign-off netlists and extraction with the activity of ``make
power-ratios`` on the same netlists (``release_1_0.rst``):

.. list-table::
   :header-rows: 1

   * - Load
     - Partition VDD / VSS
     - Top from the bumps VDD / VSS
     - Added, at 1.25 times the power
     - Limit
   * - full
     - 0.512% / 0.571%
     - 1.038% / 0.966%
     - 1.937% / 1.922%
     - 3% a rail
   * - partial
     - 0.512% / 0.571%
     - 0.997% / 0.924%
     - 1.886% / 1.869%
     - 3% a rail

The worst partition cells are ``clkbuf_leaf_48_clk_regs`` on VDD (3.58 mV,
on u_stripe2's activity) and ``clkbuf_leaf_42_clk_regs`` on VSS (4.00 mV).
At the top the worst points at full load are u_stripe2's VDD supply point
(7.26 mV) and u_stripe3's VSS supply point (6.76 mV), and the worst of the
top's own cells ``delaybuf_53_clk`` (4.40 mV on VDD) and
``clkbuf_1_1_0_frame_clk_regs`` (5.04 mV on VSS), by the root gates at the
spine's centre. The figures equal those of stripe-route-13 with
bev-route-16f above, as the two tops share their grid, partitions and
activity.

The drop maps at full load, as ``make ir-static`` writes them to
``build/ir``, are committed beside this record: the partition's M1 rails
on u_stripe2's activity (``ir_langur_stripe_full_vdd.png``,
``ir_langur_stripe_full_vss.png``) and the top's M7 straps
(``ir_langur_bev_full_vdd.png``, ``ir_langur_bev_full_vss.png``). Each
map's scale runs from 0 to its worst drop in mV. On the top's maps the
drop peaks along one column of M7 straps inside each partition's
outline.

.. image:: ir_langur_stripe_full_vdd.png
   :width: 480

.. image:: ir_langur_bev_full_vdd.png
   :width: 480
