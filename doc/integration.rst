Integration notes
=================

``langur_bev`` is a hard block that warps the previous hidden-state grid of the
BEV network by the ego pose and fuses it with the current features. It takes
the features and the previous state on two AXI4-Stream inputs, returns the new
state on a third, and is programmed through a 32-bit request and acknowledge
register port. At full load a frame of 192 rows takes about 3.6 ms at 943 ps,
and the specification's limit is 5.6 ms, so the block idles with its clocks
gated for most of the 33 ms frame time.

The port list, the register map and the stream formats are in the
*Langur-BEV interface*. These notes cover what you need to connect and drive
the block in the SoC.

Ports and budgets
-----------------

Every port is registered at the block edge. The budgets below are the part of
the cycle that the block leaves to the SoC outside its pins. The block is
timed with a BUFx4 driver and a 4 fF load at each port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Die edge
     - Budget outside the block
   * - Feature stream
     - ``feat_*``
     - ``clk``
     - west end of the spine
     - 380 ps on inputs, 425 ps on outputs
   * - Previous state
     - ``hprev_*``
     - ``clk``
     - west end of the spine
     - 380 ps on inputs, 425 ps on outputs
   * - New state
     - ``hnew_*``
     - ``clk``
     - west end of the spine
     - 380 ps on inputs, 425 ps on outputs
   * - Register port
     - ``reg_*``
     - ``reg_clk``
     - east end of the spine
     - 2.0 ns each way
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``, chain 8 on ``reg_clk``
     -
     - 4.0 ns each way in the ``shift`` mode

Clocks and resets
-----------------

``clk`` is the core clock at 943 ps and enters at the west end with the
streams. ``reg_clk`` is the register port clock at 4.0 ns and enters at the
east end. The two clocks are asynchronous to each other. You can run ``clk``
at any period from 943 ps to 4.0 ns while ``reg_clk`` runs at 4.0 ns, or
both clocks at 10 ns. Other periods are not supported. In the ``shift``
mode both run at 10 ns with ``test_mode`` at 1. ``scan_en`` is left free
there and timed from its port against the 4.0 ns budget on both clocks, so
the change from shift to capture is timed as well.

Both resets, ``rst_n`` and ``reg_rst_n``, are active low and can be asserted
and released at any time and in any order. Hold each one low with both
clocks running for at least 8 ``reg_clk`` cycles and 14 ``clk`` cycles,
whichever is longer: 32 ns at the nominal clocks. The block synchronizes
both edges in each clock domain, and the ports are masked once the reset has
passed the synchronizer of their clock, within three of its edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the whole block, both clock domains included. The weight store
       keeps its contents, but you must load the weights again before the
       next frame.
   * - ``reg_rst_n``
     - Clears the register port, the write FIFO and the core copies of the
       registers. A running frame finishes with the settings that it took at
       its start, and the weights stay valid.

Writes still in the FIFO when either reset arrives are lost. A request held
across the release of either reset transfers at the sixth rising ``reg_clk``
edge after the reset pin rises, and the input streams raise ``tready`` only
when a frame starts.

Supplies
--------

The block is fed from bumps on its M9 straps. The VDD bumps lie on a 50 um
grid centred on the die and the VSS bumps 25 um from them in both directions,
each over three 2 um straps of its own net, 6 um apart, on M8 and on M9.
The static drop budget assumes a
16 um pad at every bump of both grids, so you must connect all of them.

The specification gives each rail 0.6% of static drop inside a partition
and 1.8% at the top, from the bumps to the partitions' supply points, at
full load. Scaled to 1.25 times full load, the two add up to the limit of
3% a rail. In release 1.0 the project's own
analysis (``make ir-static``, with each SRAM at its specified power) reads
1.937% on VDD and 1.922% on VSS at full load and 1.886% and 1.869% at
partial load, against this bump pattern. Sign-off's analyses, added, read
2.548% and 2.525% at 1.25 times full load. These rest on the SRAMs'
specified power, so they are estimates. VDD
and VSS each have one pin in the abstract, on M9 under the bump nearest the
die centre, and the block has no supply pins at its edges.

Streams
-------

The three streams move one cell of 16 INT8 channels per 128-bit beat. The
frame height H comes from ``CONTROL.FRAME_ROWS``. It is 192 in normal use, and
you can lower it for bring-up. Each input takes 192 H beats a frame and
``hnew`` sends 192 H beats, parking frames included.

Features arrive in raster order. ``hnew`` leaves in the order in which the
four stripes finish a row, so beat i of a row is column
48 (i mod 4) + floor(i / 4), and ``hnew_tuser`` carries the column. Store the
``hnew`` stream as it leaves and return it unchanged as the next frame's
``hprev``. Do not reorder it to raster, because the block takes ``hprev``
beats by position.

The three streams must flow independently of each other. You must be able to
send ``feat`` and ``hprev`` while ``hnew`` waits, and to take ``hnew`` while
the inputs wait. Note that the block runs ``hprev`` well ahead of ``feat``. At
the start of a frame it takes ``hprev`` rows 0 to 7 (1,536 beats) before it
takes in feature row 2, so a source that interleaves the two inputs row by row
will deadlock.

A ``tuser`` or ``tlast`` bit in the wrong place sets the stream's
``STATUS.FRAMING`` bit, and the beat is still used by its position.
Back-pressure on ``hnew`` stalls the block, and a frame ends only after its
last ``hnew`` beat has transferred.

Programming a frame
-------------------

Every write is posted into an 8-entry FIFO and applied in the ``clk`` domain in
order. Writes made while a frame runs are applied after it ends, so you can
queue the next frame's pose and ``START`` during the current frame.

.. list-table::
   :header-rows: 1

   * - Step
     - Register
     - Write
   * - 1
     - ``WEIGHT_ADDR``
     - 0, once after reset or BIST
   * - 2
     - ``WEIGHT_DATA``
     - six writes a weight word, even part first, for all words
   * - 3
     - ``POSE_COS``, ``POSE_SIN``, ``POSE_TX``, ``POSE_TY``
     - the pose of this frame
   * - 4
     - ``CONTROL``
     - ``STRIPE_EN`` and ``FRAME_ROWS``
   * - 5
     - ``COMMAND``
     - ``START`` (bit 0)
   * - 6
     - ``STATUS``
     - read until ``BUSY`` and ``PENDING`` are 0, then read ``OVERRUN`` and
       ``FRAMING``

``WEIGHT_ADDR`` steps by itself after each ``WEIGHT_DATA`` write. At 24 lanes
a cell uses 416 words, so a full load is 2,496 data writes, about 40 us at
four ``reg_clk`` cycles an access. The weights stay loaded from frame to
frame, so steps 3 to 6 are enough for each later frame.

A frame or BIST run has ended when one ``STATUS`` read shows ``PENDING``,
``BUSY`` and ``MBIST_BUSY`` all 0, also when the next ``START`` waits in the
FIFO. The one exception is the first access after ``reg_rst_n`` releases,
which reads ``STATUS`` as 0 even while a frame runs (see the *Langur-BEV
interface*, section Registers), so do not apply the rule to that read.

A ninth write into a full FIFO waits with ``reg_ack`` low until an entry
drains, which behind a running frame means until the frame ends. Reads do not
wait.

From release 1.1, ``FRAME_CYCLES`` gives the ``clk`` cycles of the last
frame that ended, so that the frame scheduler can see a frame grow long
before it overruns the 33 ms frame time, without polling ``STATUS`` for the
end. Read it after the ``STATUS`` read that shows the end of the frame. At
943 ps a full-load frame reads about 3.9 million cycles, and the register
saturates at 2^26 - 1 (63.3 ms). A memory BIST run leaves it unchanged, and
either reset clears it to 0. Release 1.0 reads 0 at this address.

Memory BIST
-----------

Write ``COMMAND.MBIST`` (bit 1) while no frame runs. The March C- test covers
all 32 SRAMs and takes about 2,600 ``clk`` cycles. When ``STATUS.MBIST_DONE``
is 1, ``MBIST_FAIL`` has one bit for each SRAM, with the map given in the
*Langur-BEV interface*, section Registers. BIST overwrites every SRAM, so you
must load the weights again before the next frame. Read ``MBIST_FAIL``
before you assert ``reg_rst_n``, because the specification does not yet say
that the result survives a reset of the register port alone.

Power management
----------------

The block manages its own clocks. After the last ``hnew`` beat of a frame
the root gates and the unit gates of the top close, and idle power is
leakage, the register port and the clock root. The weight store's gate opens
whenever the FIFO holds a write, so you need not wake the block before you
program it. Keep ``clk`` running in idle, because posted writes drain and the
status bits update on ``clk``.

For the parking workload, set ``CONTROL.STRIPE_EN`` to 0110. Stripes 0 and 3
then stay behind their closed root gates with their SRAMs disabled, and their
``hnew`` beats are zero. The outputs of stripes 1 and 2 are the same as at
full load. The targets are 15% of full-load standard-cell power in idle and
65% in parking.

Pose limits
-----------

The pose rotates about cell (96, 96). ``POSE_COS`` and ``POSE_SIN`` hold
round(16384 cos theta) and round(16384 sin theta), and ``POSE_TX`` and
``POSE_TY`` hold the translation in cells with 8 fraction bits. Every source
point must lie less than 7 rows and 7 columns from its own cell, as the
*Langur-BEV design specification*, section Interpolation, states. With no
translation that allows a rotation of up to 4.0 degrees a frame, and each cell
of translation takes about 0.6 degrees off it. Each tap beyond the window
reads zero and sets ``STATUS.OVERRUN`` of its stripe.

Hand-off views
--------------

``make handoff`` builds the hand-off of both levels from the finished
layouts in the build's ``base`` folders and their sign-off runs. Each level
gets a folder of its own under ``build/handoff``, where ``<level>`` below is
``langur_stripe`` or ``langur_bev``, and ``build/handoff/manifest.tsv``
lists every file with its size in bytes, its SHA-256 digest and the file
that it was made from.

The partition comes first, because the top is built, signed off and
modelled on the partition's hand-off. ``make signoff`` writes the
partition's views (``make handoff-stripe``) after the partition's sign-off
run and before the top's layout. The top's flow settings (``STRIPE_VIEWS``)
and its sign-off configuration (``stripe_views``) read them from
``build/handoff/langur_stripe``. If you set ``HANDOFF_DIR`` to write the
hand-off elsewhere, point both at the new folder too.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made from
   * - ``<level>.gds``
     - the layout, in the top's case with the partition's layout in each of
       its four instances
     - ``6_final.gds`` of the level
   * - ``<level>.lef``
     - the abstract, with the pins and an obstruction over each routing
       layer that the level uses
     - ``write_abstract_lef`` on the finished layout
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - timing models at SS, TT and FF
     - ``write_timing_model``, one session a corner
   * - ``<level>.v``
     - the netlist
     - ``6_final.v`` of the level
   * - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
     - parasitics
     - the level's sign-off extraction at SS, TT and FF
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of each mode
     - ``constraints/``

The constraints take their port budgets from the sign-off tool's
``at_mean_arrival``, which you must provide where you read them.

``make handoff`` writes the hand-off from the layouts that ``make
signoff`` builds.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own corner. The session
loads that corner's Liberty only, with the finished layout, the sign-off
extraction of the corner and the layout's constraints, and the top's
sessions read the partition's hand-off model of the same corner. The session
drops every ``set_driving_cell`` of the constraints, since
``write_timing_model`` counts a port's driving cell into each arc and the
top drives the ports itself. Note that ``set_drive 0`` does not remove a
driving cell.

Each output arc of a timing model is one nominal late delay through the
level's clock tree, register and output buffer, with no early value. On run
bev-route-3 the partition's arcs timed flat with the top were 0.853 (SS)
and 0.882 (FF) of its views, and flat timing missed hold by up to 13.7 ps on
paths that the top's sign-off on the views had passed
(``runs/top_grid_and_views.rst``). The top's constraints therefore derate
the partition's cell arcs early to 0.85 (``set_timing_derate -early 0.85
-cell_delay`` on the ``langur_stripe`` cell). Do the same with
``langur_bev``'s views, or time the block flat.

Limits of the views
~~~~~~~~~~~~~~~~~~~

Keep these limits in mind when you use the views:

- The SRAMs have a typical timing view only, which the models of every
  corner use. Arcs that pass through an SRAM are estimates.
- The top's timing models rest on the partition's timing models, so they
  are estimates too. For the SoC's sign-off, time the block flat from the
  netlists and parasitics of both levels.
- Each input constraint is one value, and each output arc a table over the
  load alone, so neither follows the slew at the block's pins.
- The three parasitics files of a level are one extraction with the kit's
  only rule deck, so they do not differ between corners.
- The kit has no SRAM layout, so both GDS files hold each SRAM as an empty
  cell named after its macro.
- The abstracts obstruct the implant layers too, and the kit's layer map
  gives those no GDS layer, so the check below does not compare them.

Power figures
~~~~~~~~~~~~~

The block's full-load figure is 91.43 mW of standard cells at the typical
corner, and the SRAMs' Liberty adds 95.49 mW, an estimate (``make
power-ratios`` in release 1.0, on the layouts of runs stripe-route-13 and
bev-route-17e with their sign-off extraction). In parking the standard
cells draw 47.68 mW (52.15%) and in idle 3.01% of the full-load figure. This is the full-load power that the
idle and parking ratios take: the standard-cell power that ``make
power-ratios`` measures on the final netlists of both levels, with each of
the four partition copies on its own activity. The ``power`` check of sign-off reads the same window but gives
another figure. It counts the partition copy that the partition's bench
names (``u_stripe0``) four times, and it adds the limits' SRAM power
(``power.macro_mw``) on top of the power that each SRAM's Liberty gives.
Every SRAM figure in either is an estimate, since the SRAM models are
abstract and typical only. ``runs/workload_power.rst`` compares the two by
level and group.

Checks of the hand-off
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` ends with ``make handoff-check``, which fails on any item
below. ``make handoff-check-selftest`` runs each check on a bad input from
``tests/cases`` and fails unless every check fails on each planted fault.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - Abstract against layout
     - every pin shape of the LEF lies on the GDS pin layer of its metal,
       with a label of its name, every GDS pin shape and label belongs to a
       LEF pin, the LEF outline equals the GDS cell's bounding box, and on
       each routing layer the obstructions and pins cover every shape of the
       whole GDS hierarchy
   * - Partition in the top
     - the partition's cell in the top's GDS has the same cells, instances
       and shapes as the partition's own GDS
   * - View sessions
     - each session read the Liberty of its corner alone, placed every
       object of the parasitics and logged no error
   * - Sign-off runs
     - each level's last sign-off run read the handed-off GDS and the
       database that the parasitics come from
   * - Manifest
     - every file is listed with its size and digest, and every kind of
       view is there
   * - Views that the top reads
     - the partition's LEF, GDS and Liberty that the top's sign-off
       configuration names, that its last sign-off run read, and that its
       flow settings name are the bytes of the partition's hand-off

``make handoff-images`` draws both levels from their final DEF files. The
top's picture, ``langur_bev.png`` in the hand-off folder, shows each
partition with its own routed layout in place of its abstract.

The sizes and times in these notes come from the specification and the
runs in ``runs/``. Items that are still open stand in ``signoff/pending``.
Status: see the README.
