Long clock wires, port rounds and SRAM clock repeaters
======================================================

This round read the top's three open classes on run bev-route-10 (port
skew, one clock pin's slew, static drop at the spine centre) and the
partition's one (static drop at a leaf that drove an SRAM clock wire), and
fixed them at their causes. Layouts ran at eight threads
(``FLOW_CORES=8``).

What bev-route-10 showed
------------------------

Each port register's clock was read at SS with sign-off's extraction, as
sign-off reads it (midway between early and late latency, against the mean
over the clock's registers, by the port budgets' own measure in
``/opt/signoff/sdc.tcl``, which the mode's constraints source). The reading
matched sign-off's: mean 862.5 ps, worst 59.4 ps, 118 registers over 47.15
ps (sign-off: 117). By group:

.. list-table::
   :header-rows: 1

   * - Group
     - Port registers
     - Offset from the mean at SS
     - Over 47.15 ps
   * - state input, inputs
     - 147
     - -57.5 to -36.1 ps, mean -47.6
     - 98
   * - output collector, outputs
     - 139
     - -15.7 to +55.3 ps
     - 16, all on one leaf
   * - core reset synchronizer
     - 2
     - +59.4 ps
     - 2
   * - feature input, inputs
     - 147
     - -16.0 to +9.8 ps
     - 0

Tracing the clock paths from those registers back to the port gave the
causes:

- The output collector's late leaf, ``clkbuf_leaf_0_frame_clk_regs``, stood
  96 um from its driver ``clkbuf_1_1_0_frame_clk_regs`` at the spine centre,
  with no repeater: 287 ps of slew at the leaf buffer's input and 96 ps of
  wire delay. The same driver had eight such loads 68 to 98 um away. Its
  net also clocked ``u_command_issue/g_bus[3].valid_q`` directly, the pin
  that read 105.8 ps of clock slew at TT. Sign-off's worst static drop on
  VDD was at this very buffer, (218.4, 191.4).
- The reset synchronizer's leaf, ``leaf_split_25``, stood 127 um from its
  driver, again with no repeater.
- The state input's gate was clocked 35 ps earlier by
  ``LANGUR_PORT_GATE_SHIFTS``, set from the group centres of run
  bev-route-2. On this tree the shift put the whole group early.
- The change stage read port registers by late arrival against its own
  mean, so it saw the output collector 85.7 ps late (sign-off: 52.7) and
  missed every early register.

A scan of every clock net of bev-route-10 found 31 nets with a load over
60 um (Manhattan) from its driver, up to 133 um, at the tree builder's upper
levels, on leaf splits and on branch buffers. The partition
(stripe-route-9) has 15, up to 125 um, and passes its clock checks.

Fixes
-----

- ``flow/common/clock_repeaters.tcl``: each clock net load further than
  ``LANGUR_CLOCK_WIRE_UM`` (50 um at the top) from its driver gets a
  ``BUFx12f`` halfway, shared with the far loads near it, round after round,
  after the first leaf split and again after the late split. SRAMs,
  partitions, the tree builder's dummy loads and the partitions' clock delay
  buffers are left alone. On bev-route-10's tree it placed 60 repeaters; on
  the first trial's tree 95 and then 15.
- The state input's gate is no longer shifted.
- Late port registers move from 50 ps in the flow's estimate (was 80).
- The change stage reads each port register's offset at each loaded corner
  by sign-off's measure, and in up to six rounds swaps the nearest unswapped
  buffer or gate of each outlying register's clock path one threshold
  voltage faster (late) or slower (early), walking through clock gates. On
  bev-route-10's routed database, three rounds took the registers more than
  30 ps early from 149 to 13.
- The row buffer's SRAM branch may take seven delay rounds (was three).
- No gate cloning in the top's timing repair (``SKIP_GATE_CLONING``): see
  bev-route-12 below.
- Partition: an SRAM clock pin further than 40 um from its tree net's
  driver hangs behind a ``BUFx12f`` of its own halfway
  (``LANGUR_SRAM_CLOCK_REPEAT``), and the pick is no longer bounded by the
  reach. The reach bound alone, committed last round and first run in this
  one (a trial from synthesis, stopped after the clock tree), found no net
  early enough within 40 um for three of the six SRAMs; they fell back on
  the earliest net of the root's delay chain and trailed their registers
  by 61.8 and 75.3 ps at their pins, and the port registers' spread grew
  from 33 to 98 ps. With the repeaters, a clock-tree trial on
  stripe-route-9's placement (s13t) gave all six SRAMs 46.0 to 72.2 ps of
  lead at their pins in the flow's estimate, three of them behind
  repeaters.

Trial bev-route-12
------------------

Run bev-route-12 (variant s12, the flow of commit 9aec9b6 with the change
stage of commit 565d58b, on stripe-route-9's hand-off views, so not a level
that can be signed off) took the top from synthesis to GDS with 0 router
violations. ``signoff run signoff/langur_bev.toml -D variant=s12 -D
stripe_views=... --only slack,clocks,electrical,ir -j 6``:

.. list-table::
   :header-rows: 1

   * - Check
     - bev-route-10
     - bev-route-12
     - Limit
   * - Clock slew at TT
     - 105.84 ps (1 pin)
     - 39.35 ps
     - 60 ps
   * - Port skew at SS
     - 59.4 ps, 117 of 465 over
     - 48.8 ps, 1 of 465 over (a weight store register)
     - 47.15 ps
   * - Port skew at TT and FF
     - 61.6 and 67.0 ps, 17 over
     - 37.6 and 32.3 ps
     - 47.15 ps
   * - Static drop
     - 1.971% VDD, 1.987% VSS
     - 1.524% VDD, 1.529% VSS
     - 1.8%
   * - Setup
     - 0 ps
     - -2.3 ps on one endpoint
     - 0
   * - Hold
     - +2.2 ps
     - +2.3 ps
     - 0
   * - Electrical
     - pass
     - pass
     -

The setup miss runs from the core reset synchronizer into the enable of
``clone_1_u_weight_store/g_copy[1].u_data_gate/u_icg``, a copy of a clock
gate that timing repair made after the tree was built. The clones' flat
names hold a '/', so the change stage's session found no parasitics for
their nets in the SPEF (warnings STA-1648 and STA-1650) and saw no miss
there. The top's repair now clones no gates. The weight store register
had taken both buffers below its gate in the change stage's rounds; the
walk stopped at the gate. The walk now passes clock gates: on the same
routed database six rounds took that register from 61.0 to about 32 ps in
the change stage's reading.

The change stage's own session also printed a worst setup slack of
-1666.4 ps in the func mode after its rounds, where sign-off read -2.3 ps.
That figure comes from the session with both corners and the unannotated
clone nets; it was not traced further.

Not run in this round: the remaining sign-off checks on bev-route-12 (it
stands on the previous partition's views), and the project's own checks on
it.

Partition stripe-route-13
-------------------------

Run stripe-route-13 (variant s13, the flow of commit 7914fe2, from
synthesis, with the flow constraints' input hold margin of 20 ps that
stripe-route-9 had not been synthesized with) routed with 0 violations. Its
clock tree put line buffers 0 and 1 and state window bank 0 behind repeaters
of their own, halfway along 54.6 to 84.7 um of wire, and led all six SRAMs
by 44.7 to 80.5 ps at their pins in the flow's estimate. Its change stage
read 26 port registers more than 30 ps late (worst 34.8 ps) and one round
brought the worst to 29.4 ps. ``signoff run`` ends ``SIGNOFF PASS`` with 28
checks (``signoff.rst``). The drop that failed on stripe-route-9 (1.036%)
reads 0.571% against 0.6%, at a leaf buffer of the register tree.

Top bev-route-14
----------------

Run bev-route-14 (variant s14, the flow of commit 7914fe2, from synthesis
on stripe-route-13's hand-off views) placed 87 and then 10 clock
repeaters (longest wire before them 140.5 um), moved the two reset
synchronizers' stages to a leaf 0.7 ps from the mean, and routed with 0
violations. Its change stage took the port registers from 41.7 ps to 28.0
ps off the mean in three rounds. The row buffer's SRAMs stayed short of
their lead: their first input registers are the feature input's output
registers, on the feature gate that ``LANGUR_PORT_GATE_SHIFTS`` clocks 65 ps
early, and the row buffer's branch delays only move the row buffer's own
registers (``make check-sram-clocks``: -45.4 and -41.2 ps at FF).

Sign-off (``signoff run signoff/langur_bev.toml --record -j 8``, stopped
once the run below replaced it) passed placement, size, structure, design,
grid, parasitics, electrical, corners, crossings, bench, clocks, constrained,
exceptions, sdc, coverage, macros, power, routing, lvs, gatesim and equiv,
and failed:

::

    fail hold/func/FF: -0.001831 ns (at least 0), u_feature_input/out_data[91]$_DFF_P_/QN to u_row_buffer/g_sram[0].u_sram/u_ram/wd_in[91]; 2 of 11576 endpoints miss
    fail drop/VSS: 2.0544 % (at most 1.8), 14.4 mV at delaybuf_88_clk (198.774, 217.62)
    fail pending/port_skew/*: nothing fails under the pending row langur_bev:clocks:port_skew/*: remove the row

Port skew and clock slew pass at every corner. The hold paths' data cells
were all RVT already, and the change stage did not look at the SRAMs'
clock pins. VDD drops 1.55%. The VSS hot spot is one rail where two of the
root's delay-chain BUFx24 (``delaybuf_88``, ``delaybuf_144``) and two repair
buffers stand together between VSS bumps; bev-route-12's tree had put its
worst VSS point at 1.529%.

The change stage now speeds a missing path's SRAM clock buffer and then its
gate (commit 03653a0). Run bev-route-14f is bev-route-14's routed database
with that change stage rerun: it swapped ``clkbuf_0_row_buffer_clk`` to SLVT
and the row buffer's gate to LVT, and read hold +2.06 ps.
