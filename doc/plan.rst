Langur-BEV design specification
===============================

Langur-BEV is the recurrent bird's-eye-view feature aligner of the vision SoC.
Each frame it warps the previous hidden-state grid by the ego pose with a
bilinear gather, and fuses the result with the current BEV features in a
convolutional gated recurrent cell. The grid is 192 x 192 cells of 16 INT8
channels, so one cell is one 128-bit stream beat. The block is one top level,
``langur_bev``, and four copies of one hardened partition, ``langur_stripe``.
Partition ``u_stripe<p>`` computes the 48-column stripe of columns 48p to
48p + 47. The block is built in ASAP7 and closes at 943 ps at the slow corner
(SS, 0.63 V, 100 C).

What is seen at the ports and registers is specified in ``interface.rst``.
This page gives the computation, its number formats, the schedule, the
floorplan and the clocking.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``langur_bev``
     - about 14,000 instances of its own, 8 SRAMs
   * - Partition
     - ``langur_stripe``
     - four instances ``u_stripe0`` to ``u_stripe3``, 6 SRAMs each
   * - Core clock
     - ``clk``
     - 943 ps, datapath, SRAMs and partitions
   * - Register port clock
     - ``reg_clk``
     - 4.0 ns, asynchronous to ``clk``
   * - Modes
     - ``func``, ``shift``
     - shift runs both clocks at 10 ns with ``test_mode`` = 1 and ``scan_en`` timed from its port
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - active low, synchronized in both edges in each receiving domain
   * - Corners
     - SS, TT, FF
     - one extraction rule deck at every corner

The supported clock periods are ``clk`` from 943 ps to 4.0 ns with
``reg_clk`` at 4.0 ns, and both clocks at 10 ns. The crossing arguments and
the reset minimum below hold over these periods. Timing is signed off at the
nominal periods.

Clock uncertainty is 28 ps for setup and 8 ps for hold in both modes. Timing
uses 5% OCV derates on cells and nets, and 10% on the SRAMs, which have a
typical view only. The partition has ``clk`` only.

Function
--------

Each output cell (x, y) is computed in five steps.

1. The pose generator maps the cell to a source point (u, v).
2. The interpolator reads the four neighbours of (u, v) from the state window
   in one read of its four banks, and blends them for all 16 channels. The
   result is the warped state of the cell.
3. The warped state and the features of the cell are written as one 256-bit
   line buffer entry.
4. The MAC array computes the update gate z and the reset gate r by 3 x 3
   convolution over 32 input channels, then the candidate n by 1 x 1
   convolution over the features and r times the warped state.
5. The gate unit applies piecewise-linear sigmoid and tanh functions and forms
   the new state h = (1 - z) h_warped + z n, saturated to INT8.

The frame height H is programmable (``CONTROL.FRAME_ROWS``, 192 after reset),
so that you can shorten a frame in bring-up and simulation. Rows H and above
are outside the grid. The hardware is the same at every height.

Number formats
~~~~~~~~~~~~~~

Every value is an integer. ``>>>`` is an arithmetic shift right, which rounds
toward minus infinity.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rule
   * - Features, state
     - INT8, 16 channels a cell
     - channel c is bits 8c + 7 to 8c of the beat
   * - Pose rotation C, S
     - signed 16 bit, 14 fraction bits
     - C = round(16384 cos theta), S = round(16384 sin theta)
   * - Pose offset TX, TY
     - signed 16 bit, 8 fraction bits
     - in cells
   * - Source point u, v
     - signed 18 bit, 8 fraction bits
     - clamped to -131072 to 131071
   * - Bilinear weights
     - unsigned 17 bit
     - four weights sum to 65536
   * - Accumulators
     - signed 24 bit
     - no overflow is possible (at most 288 x 128 x 128)
   * - Gate outputs z, r
     - unsigned, 0 to 256
     - 256 stands for 1.0
   * - Candidate n
     - signed, -256 to 256
     - 256 stands for 1.0
   * - New state
     - INT8
     - saturated to -128 to 127

Pose
~~~~

The rotation pivot is cell (96, 96). For a cell (x, y):

.. code-block:: none

   u = clamp18(((C * (x - 96) - S * (y - 96) + 32) >>> 6) + 24576 + TX)
   v = clamp18(((S * (x - 96) + C * (y - 96) + 32) >>> 6) + 24576 + TY)

Interpolation
~~~~~~~~~~~~~

With u0 = u >>> 8, fu = u & 255, v0 = v >>> 8 and fv = v & 255, the four taps
are T00 = h(u0, v0), T10 = h(u0 + 1, v0), T01 = h(u0, v0 + 1) and
T11 = h(u0 + 1, v0 + 1), where h(col, row) is the previous state of that cell.
For each channel:

.. code-block:: none

   w00 = (256 - fu) * (256 - fv)      w10 = fu * (256 - fv)
   w01 = (256 - fu) * fv              w11 = fu * fv
   h_warped = (w00*T00 + w10*T10 + w01*T01 + w11*T11 + 32768) >>> 16

A tap outside the grid (column outside 0 to 191, or row outside 0 to H - 1)
reads zero. A tap inside the grid but outside the stripe's window also reads
zero, and sets the stripe's sticky overrun flag. When row w is warped, the
window holds rows w - 7 to w + 7 complete and columns 48p - 8 to 48p + 55.
All four taps are checked, whatever their weights.

Pose limits follow from the window (u and v in 1/256 of a cell). Every source point must lie less than 7
rows and less than 7 columns from its own cell, that is both u - 256x and
v - 256y lie strictly between -1792 and 1792 for every cell, including the
halo columns x = 48p - 1 and x = 48p + 48 that lie inside the grid. Each tap
beyond the window reads zero and sets ``STATUS.OVERRUN`` of its stripe.

Zero padding
~~~~~~~~~~~~

The convolution pads the grid with zeros. Cells of column -1 or 192, and of
row -1 or H, are written to the line buffer as zero in both halves, and their
row buffer read is skipped.

Convolution
~~~~~~~~~~~

The 288 gate inputs of a cell are indexed i = 32k + c. The neighbour
k = 3 (dy + 1) + (dx + 1) is cell (x + dx, y + dy). Channel c of 0 to 15 is
feature c of that cell, and c of 16 to 31 is its warped state channel c - 16.
Gate outputs g of 0 to 15 are r channels 0 to 15, and g of 16 to 31 are z
channels 0 to 15.

.. code-block:: none

   r_pre[o] = sum over i of W[o][i] * a[i]
   z_pre[o] = sum over i of W[16 + o][i] * a[i]
   rh[o]    = (sigma(r_pre[o]) * h_warped_centre[o] + 128) >>> 8
   n_pre[o] = sum over t < 16 of Wc[o][t] * x_centre[t]
            + sum over t < 16 of Wc[o][16 + t] * rh[t]

There are no bias terms.

Gate functions
~~~~~~~~~~~~~~

The sigmoid is the usual four-segment piecewise-linear curve of shifts and
adds. For a 24-bit pre-activation a, the input scale is 4096 per unit:

.. code-block:: none

   m     = |a| >> 4
   y(m)  = 256              if m >= 1280
         = (m >> 5) + 216   if m >= 608
         = (m >> 3) + 160   if m >= 256
         = (m >> 2) + 128   otherwise
   sigma(a) = a < 0 ? 256 - y(m) : y(m)
   tanh(a)  = t = 2 * y(|a| >> 3) - 256,  a < 0 ? -t : t

The state update for channel o, with z = sigma(z_pre[o]), n = tanh(n_pre[o])
and hw = h_warped_centre[o]:

.. code-block:: none

   h_new = sat8(((256 - z) * hw * 2 + z * n + 256) >>> 9)

MAC schedule
------------

The gates need 9,216 products and the candidate 512, 9,728 in all. The MAC
array has ``MAC_LANES`` = L lanes, and one weight word of the store holds one
INT8 weight for each lane (lane l in bits 8l + 7 to 8l). The schedule has
three passes:

.. code-block:: none

   A = floor(32 / L)        rounds of pass A, 288 words each
   R = 32 - A * L           gate outputs left for pass B
   G = floor(L / R)         lane groups of pass B (R > 0)
   B = ceil(288 / G)        words of pass B
   W = 288 * A + B + 32     words per cell

- Pass A, round a, word t: lane l computes gate g = aL + l on input i = t.
  Every lane takes the same activation byte.
- Pass B, word t: lane l < GR belongs to group q = floor(l / R) and computes
  gate g = AL + (l mod R) on input i = qB + t. An input index of 288 or more,
  and every lane from GR up, takes weight 0 whatever the store holds.
- Pass C, word t: lane l < 16 computes n_pre[l], on x_centre[t] for t < 16 and
  on rh[t - 16] for t >= 16. Lanes from 16 up take weight 0 whatever the
  store holds.

Store word 288 a + t holds word t of pass A round a, word 288 A + t word t
of pass B, and word 288 A + B + t word t of pass C.

Pass B partial sums are added in the gate unit. With L = 24 the passes take
288, 96 and 32 cycles, so W = 416. The weight store holds 512 words of 192
bits, so L is at most 24 and W at most 512. The throughput goal counts the
measured cycles a cell times L, at most 10,240. A row costs 48 W cycles plus
its three leading warps (181 cycles), so a cell costs W + 3.77 cycles before
the start of the frame is counted. Only L = 24 meets the goal, at 419.77
cycles a cell or 10,075 lane-cycles from the rows alone. L = 22 (W = 464)
fits the store but takes 467.77 cycles a cell, 10,291 lane-cycles, over the
goal. The other lane counts from 16 to 23 break the store size or the goal.

Every weight is used once per cell, so the weight stream restarts at each
cell, and all four partitions take the same word in the same cycle. Cells
stream back to back: the first word of a cell follows the last word of the
previous one.

Row schedule
~~~~~~~~~~~~

The warp runs one row ahead of the convolution. Before output row 0, rows -1
and 0 are warped into the two line buffers. While output row y is computed,
the warped state and features of row y + 1 are produced column by column and
written into the line buffer that holds row y - 1, just after the operand
window has read that entry. Each stripe computes its 48 cells and warps 50
columns, 48p - 1 to 48p + 48.

For each output row the sequencer first warps columns 0, 1 and 2 of the
stripe's 50 (local index j = x - 48p + 1), shifting each into the operand
window. It then runs the 48 cells. During cell c it warps column j = c + 3,
and the operand window shifts that column in after the cell's last word. So
a row costs 48 W cycles plus the three leading warps.

The window advances one row as each warped row finishes. Row w may be warped
once hprev rows up to min(w + 7, H - 1) and feature row w have arrived. The
state loader may write hprev row r once the warp of row r - 9 has finished,
because the slot it needs holds row r - 16 until then.

Output order
~~~~~~~~~~~~

A row leaves as 192 beats in the order in which the four stripes finish it,
cells (48p + c, y) for p = 0 to 3 at each c. Beat i of a row is column
48 (i mod 4) + floor(i / 4). The SoC stores the stream and returns it
unchanged as the next frame's ``hprev``, so the state loader takes beat i of
an ``hprev`` row as the same column.

Workloads
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Workload
     - ``CONTROL.STRIPE_EN``
     - What runs
   * - Full load
     - ``1111``
     - all four stripes, 50,000 cycles of steady processing
   * - Parking
     - ``0110``
     - stripes 1 and 2; stripes 0 and 3 stopped at their root gates
   * - Idle
     - any
     - no frame; leakage, the register port and the clock root

A stopped stripe gets no commands, its SRAMs stay disabled, and its output
beats leave as zero state, so every frame sends 192 beats a row in the fixed
order. The window of an active stripe still takes its halo columns from the
``hprev`` beats of a stopped neighbour, so the outputs of active stripes are
the same as at full load.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Contents
   * - Top
     - Register port
     - register file and status on ``reg_clk``, every write posted through an
       asynchronous FIFO
   * - Top
     - Frame timer
     - the ``clk`` count of the running frame, the held count of the last
       one, and its ``reg_clk`` copy for ``FRAME_CYCLES`` (release 1.1)
   * - Top
     - Sequencer
     - frame, row and cell counters, stripe enables, root gate enables, the
       weight address and its control bits
   * - Top
     - Pose generator
     - the source point of each stripe's next cell
   * - Top
     - Weight store
     - six ``fakeram_256x64`` in two banks of three; even words in bank A,
       odd words in bank B
   * - Top
     - Feature row buffer
     - two ``fakeram_256x128``, one row each
   * - Top
     - State loader
     - routes each ``hprev`` beat to the one or two windows that hold its
       column
   * - Top
     - Output collector
     - gathers the four stripes' cells onto ``hnew``
   * - Top
     - MBIST
     - March C- on the eight top SRAMs
   * - Partition
     - State window
     - four ``fakeram_256x128``, bank = (row parity, column parity), 16 row
       slots by 64 columns
   * - Partition
     - Interpolator
     - bank outputs registered beside each bank, then the blend
   * - Partition
     - Line buffers
     - two ``fakeram7_64x256``, one row of 50 cells each
   * - Partition
     - Operand window
     - the 3 x 3 x 32 activations of the current cell, and the next column
   * - Partition
     - MAC array
     - L lanes, each an INT8 multiplier, a product register and a 24-bit
       accumulator
   * - Partition
     - Gate unit
     - pass B partial sums, PWL functions, rh, state update
   * - Partition
     - MBIST
     - March C- on the six partition SRAMs

Window addressing
~~~~~~~~~~~~~~~~~

Window column k = col - (48p - 8) runs from 0 to 63 and row slot s = row mod
16. The cell lies in bank (s mod 2, k mod 2) at address 32 floor(s / 2) +
floor(k / 2). The four taps of a source point always fall in four different
banks, so one read of the four banks returns them.

Weight delivery
---------------

Weight delivery is exactly five cycles from the store address register to
every MAC operand register, and equal in all partitions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - weight address and control bits
     - spine centre
   * - 1
     - SRAM read
     - weight store
   * - 2
     - broadcast register, one copy a stripe
     - beside the SRAMs
   * - 3
     - stripe input register
     - at the partition pins
   * - 4
     - distribution register
     - MAC band
   * - 5
     - lane operand register, weight and activation
     - each lane

The control bits (word valid, pass, first and last word) travel with the data
through the same stages. A stopped stripe's broadcast register is clock-gated,
so its wires do not toggle. An assertion in the RTL checks the five edges.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Use
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 6
     - weight store
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2 + 16
     - feature row buffer, state windows
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 8
     - line buffers

Each SRAM sits behind a wrapper with its MBIST multiplexer. An SRAM is
enabled only on a cycle with a write, or with a read whose data is used, and
read data is taken only in the cycle after the read. An assertion in each
wrapper checks the first rule against a used-data flag that the owner gives.
The kit's models of these macros are incomplete (``fakeram7_64x256`` has
none, and the others OR a write into the old word), so the project's own
models in ``rtl/models`` stand in for them in simulation. Their read data is
unknown in every cycle but the one after a read.

Floorplan
---------

The partition's outline is derived from its final layout. Run stripe-route-7
finished with 17,504 um2 of cells, taps and SRAMs: 8,657 um2 of standard
cells, 117 um2 of taps and 8,730 um2 of SRAMs (four 16.72 x 84.0 and two
33.25 x 46.8). At the specification's 56% that needs a core of 31,257 um2,
which at 1.5 : 1 is about 216.5 x 144.4 um. On the placement grid (0.054 um
sites, 0.27 um rows) the core is 4,010 sites by 535 rows, 216.54 x 144.45 um
(31,279 um2, 1.499 : 1), where the same layout stands at 55.96%. With a 1.08
um margin the die is 218.70 x 146.61 um (32,064 um2), inside the
specification's limit of 31,700 to 32,400 um2. Every pin is on the north
edge.

Placement is held to its own prediction, because the clock tree, timing
repair and hold buffers are added after it. In stripe-route-7, global
placement (``3_3_place_gp``, the database that CI checks) held 16,493 um2
and detailed placement 16,499 um2, and the steps after it added 1,011 um2 up
to the final 17,504 um2. In the new core the placed partition is therefore
predicted at 16,493 / 31,279 = 52.7%. Half a point of the core is 156 um2,
and that band carries back unchanged as long as the added area stays the
same. ``make check-floorplan`` holds the placed partition to 52.2 to 53.2%,
the die to 1.5 : 1 and to the limit above, and ``make check-targets`` holds
the final layout to 55.5 to 56.5%. If placement lands outside its band, you
can expect the final layout to miss 56% by about as much.

- The four window banks stand along the south edge in the west half, as two
  back-to-back pairs that share a pin channel, with the interpolator between
  the pairs.
- The two line buffers stand along the south edge in the east half, pins
  facing the operand window.
- The MAC array fills a band under the north edge, centred on the weight pins,
  which sit at the middle of the edge beside the ``clk`` pin.

The top places ``u_stripe0`` and ``u_stripe1`` below the spine at R0, and
``u_stripe2`` and ``u_stripe3`` above it mirrored (MX), so every partition
faces the spine with its pins. The east pair starts at x = 224.208 um (519
steps of 0.432 um), the first multiple of both the M5 track pitch and the
site width that lies at least 5.5 um past the west pair. The two partitions
of a row are then 5.51 um apart, inside the specification's 10 um channel,
and their pins stay on the top's tracks. The spine is 96.12 um (356 rows)
high and holds, from west to east, the stream registers, the row buffer, the
state loader and output collector, the weight store, sequencer, pose
generator and root clock gates at the die centre, and the register port at
the east end. Streams enter at the west end of the spine with ``clk``, and
the register port at the east end with ``reg_clk``. The die is 224.208 +
218.70 = 442.908 um wide and 2 x 146.61 + 96.12 = 389.34 um high, so 172,442
um2 against the specification's limit of 174,500 um2. Paths from the west
end to the east partitions (about 350 um) have a register stage in the
spine.

Partitions route on M1 to M6 and the top on M1 to M7. The partition grid
uses M1 rails, M2 followpins, M5 straps over the rows and SRAMs, and M6
straps that are its supply pins. The top's own rows take M5 straps at twice
the partition's density (a pair every 2.7 um), because its root clock
buffers stand in the 8 um channels between the weight store's SRAMs, and
its SRAM grid's halo stops 1 um from the SRAMs so that the first row above
them keeps its vias. The top adds M7 straps over the whole die,
which join the partitions' M6, and wide M8 and M9 straps. ``make
check-grid-vias`` holds every rail and strap crossing of both levels to a
full via stack. The supply comes
from bumps over the whole die, each rail on its own 50 um grid, with VSS
offset from VDD by 25 um in both directions. Drop analysis feeds the M9
straps under each bump's pad (about 16 um square) and nowhere else.

Clocking and power management
-----------------------------

``clk`` runs from the west end to the spine centre, where one clock gate for
each partition drives that partition's ``clk`` pin and the top's own tree
branches off. Each root gate's enable comes from a register beside the gate,
clocked from the ungated root. The sequencer decides each enable one cycle
ahead, so the enable path is one short wire with nearly a full cycle. Local
gates behind wrappers cover every register bank with an enable. At least 90%
of the flops are behind a gate.

A small island on the ungated root stays clocked at all times. It holds the
reset synchronizers, the crossing synchronizers, the FIFO's read side, the
core copies of the registers and the gate enable logic. The weight store's
gate opens whenever the FIFO holds an entry, and a frame's gates close only
after its last ``hnew`` beat has been accepted.

An input stream's port register and skid buffer sit behind a unit gate. Its
``tready`` is driven low one cycle before that gate closes, and a beat taken
in that cycle is kept. It rises again only in the cycle after the gate has
reopened. So a closed gate never leaves ``tready`` frozen high.

The frame timer's count and held value sit behind two gates of their own on
the ungated root. The count's gate opens while the sequencer's busy flag or
its one-cycle delayed copy is 1, and the held value's gate only in the cycle
after the frame ends, together with a toggle flag. The flag reaches
``reg_clk`` through a two-flop synchronizer, and the copy's gate opens in the
cycle after the synchronized flag changes. The held value is then stable for
the rest of the frame that follows, which is at least 200 ``clk`` cycles,
against the 21 at most that the copy needs, so the 26 bits cross as held
data qualified by the flag. Both registers also have a functional enable
with the gate's condition, because test mode opens every gate. The
synchronizer and the flag's edge register have no reset, so that a released
``reg_clk`` reset never reads as a frame end.

The SRAM clock pins are taken off the register tree and driven at least 25 ps
ahead of the registers that drive their inputs at the fast corner, because
every fakeram input needs 50 ps of hold. The read side has over 500 ps of
slack to give.

The registers on port paths must stay within 5% of the period (47 ps) of
their mean clock arrival at every corner, so after the tree is built they
are moved onto tree nets near that mean or given delay buffers. At the top,
each partition's clock pin takes delay buffers until the fast-corner hold
slack of its outputs equals that of its inputs, because the top's tree
speeds up less from SS to FF than the partitions' own. The change stage on
the routed layout reads each port register's clock as sign-off reads it and
gives the clock buffer of any register more than 30 ps from the mean a
faster or slower threshold voltage.

No clock wire at the top runs more than 50 um from its driver to a load
other than an SRAM, a partition's delay buffer or the tree builder's dummy
loads: a longer one gets a repeater halfway. The spine's tree spans 440 um,
and unrepeated wires of 90 to 130 um between its levels gave clock slew,
port skew and a drop hot spot at the buffer that drove them.

The router gives a clock net that drives register clock pins only the
signal layers, so a leaf can end up as a long chain on M2 and M3. After the
change stage, each leaf with a register clock pin over 60 ps of slew at SS
in the routed extraction is split in two on the routed top, a copy of its
buffer on the same upstream net driving the western half of its registers,
and only the changed nets are routed again (``make bev-leaf``).

Resets
------

Both resets are active low and asynchronous to every clock at the pins. Each
receiving domain synchronizes both edges through two flip-flops on its
ungated root clock. Every control register other than those synchronizers
uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Datapath registers whose contents a valid or a sequencer state qualifies,
such as the MAC lane operands, products and sums, have no reset. The
stream ``tready`` and ``tvalid`` outputs and ``reg_ack`` are ANDed after their
port registers with the synchronized reset of the logic behind them, so no
port completes a transfer while that logic is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves running
   * - ``rst_n`` alone
     - every ``clk`` register, the frame in progress, the stream ports, the
       partitions, both halves of the weight FIFO, the core copies of the
       registers and every ``reg_clk`` register
     - nothing; weight store and window contents are kept but undefined for
       the next frame until reloaded
   * - ``reg_rst_n`` alone
     - every ``reg_clk`` register, both halves of the weight FIFO and the
       core copies of the registers
     - a frame in progress, which keeps the pose and settings it latched at
       its start; the weight store contents
   * - both
     - all of the above
     -

The frame timer's count and held value are ``clk`` registers and follow
``rst_n`` only, so a frame that runs through ``reg_rst_n`` alone is counted
from its start, and their gates open for ``rst_n`` only. The ``reg_clk`` copy
of ``FRAME_CYCLES`` follows either reset. The flag's synchronizer and edge
register have no reset, and are known three ``reg_clk`` cycles after
``rst_n`` is asserted, because ``rst_n`` clears the flag.

Either reset opens every clock gate, so that every register sees the reset
edges, and holds every SRAM disabled. Writes still in the FIFO when a reset
arrives are lost. A FIFO read and a crossing event are blocked in the cycle
in which either half of the crossing sees its reset, so no half clears while
the other moves.

Each reset must be held low with both clocks running for at least twice its
longest chain. The longest chain into ``reg_clk`` is ``rst_n``: three
``reg_clk`` edges through the synchronizer, then one edge to clear the
registers. In the ``clk`` domain, ``rst_n`` takes three edges through its
synchronizer, one for the root gate enables, one for the gate latches and two
more for the partitions' reset register and local gates. The minimum is
therefore 8 ``reg_clk`` cycles and 14 ``clk`` cycles, whichever is longer:
32 ns at the nominal clocks, 56 ns with ``clk`` at 4.0 ns, and 140 ns with
both clocks at 10 ns. A request held across the release of either reset
transfers at the sixth rising ``reg_clk`` edge after the reset pin rises, and
the input streams raise ``tready`` only when a frame starts.

Test
----

Each partition has eight scan chains on ``clk``. The top stitches top chain k
through its own ``clk`` segment and then through chain k of each partition in
turn, with a lockup latch at every hop between clock branches. Chain 8 holds
the ``reg_clk`` registers. Clock gates pass the clock when ``test_mode`` is 1.
The scan ports stand in the RTL, with outputs tied low until insertion. MBIST
runs at speed in the functional mode and reports pass or fail for each SRAM
through the register port.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Register to register
     - 943 - 28 = 915 ps, with 5% OCV
   * - MAC lane
     - multiply in one cycle, 24-bit add and select in the next
   * - Bank read to interpolator
     - one register stage at each bank
   * - Input ports
     - 943 - 380 - 28 = 535 ps to the first register
   * - Output ports
     - 943 - 425 - 28 = 490 ps from the last register
   * - Static drop at 1.0 x full load
     - top 1.8%, partition 0.6%, so 3.0% at 1.25 x when scaled
   * - SLVT
     - at most 25% of instances
   * - Hold buffers
     - under 8% of cell area
   * - Idle, parking
     - 15% and 65% of full-load standard-cell power
   * - Throughput
     - measured cycles a cell times L at most 10,240; frame at most 5.6 ms

RTL freeze
----------

The RTL is frozen at commit f86f910, whose last two changes armed the RTL
assertions after a reset and added no logic. A later RTL change
needs a reason from a report, a review finding or a failing test, and is
recorded in ``runs/``.

The outline joined the specification's limits at RTL freeze, as a goal on
the die area of each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Die area (um2)
     - Specification's limit (um2)
     - Sized from
   * - ``langur_stripe``
     - 218.70 x 146.61
     - 32,064
     - 31,700 to 32,400
     - 17,504 um2 of cells, taps and SRAMs at 56% (stripe-route-7)
   * - ``langur_bev``
     - 442.908 x 389.34
     - 172,442
     - at most 174,500
     - four partitions, 5.51 um channels and a 96.12 um spine

Release 1.1
-----------

Release 1.1 adds ``FRAME_CYCLES`` and the hold of a ``START`` or ``MBIST``
at the FIFO head. Its top is laid out from the RTL by the same flow as release
1.0's, on the same partition.
