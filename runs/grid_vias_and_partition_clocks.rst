Grid vias, the partitions' clock variation and the row buffer's SRAM clocks
===========================================================================

This round took the top's four open items of the eighth round (run
bev-route-14f): its static drop on VSS, the row buffer's SRAM clock lead,
flat timing and the total drop over both levels. Each was read on the
layout first. Layouts ran at seven threads (``FLOW_CORES=7``) beside a
rebuild of the partition at eight.

The VSS drop at the top
-----------------------

Sign-off read 2.054% on VSS against 1.8% at ``delaybuf_88_clk`` (198.77,
217.62) on bev-route-14f. The drop map (``build/signoff/langur_bev/ir``)
showed the whole rail at y = 217.62 um high from x = 150 to 293 um, 14 mV at
its worst, while the rail one row above read 1 mV. That rail is the bottom
rail of the first row above the weight store's six SRAMs. Its via stacks to
the M5 straps were missing over each SRAM's width: 22 of the 10,433
crossings of a VSS rail and an M5 strap had no stack, all on that rail.
The SRAM grid's halo of 2 um ended at 217.616 um, 5 nm inside the rail
(217.611 to 217.629 um), and pdngen drops a via that touches a halo without
a message.

With those 66 vias added to bev-route-14f's database in a scratch session,
sign-off's own VSS session (``ir/VSS.tcl``, pointed at the patched
database) read 13.46 mV (1.923%). The worst point moved to the 8 um channel
between weight store SRAMs 1 and 4 at the spine centre (218.4, 193.9). The
root's clock buffers stand in a column at the channel's west edge, and each
rail in the channel took one via stack a net, at its middle: 6.3 mV at the
stack and 13.4 mV at the buffer 3.5 um along the 18 nm rail, so half the
drop lay in the rail.

Fixes in ``flow/langur_bev/pdn.tcl``:

- the SRAM grid's halo is 1 um; the rows still start 2 um from the SRAMs;
- the top's M5 straps stand at a pitch of 2.7 um, twice the partition's, so
  each channel rail takes three stacks a net.

The new floorplan has 21,363 VDD and 21,199 VSS crossings, every one with
its stack. ``scripts/check_grid_vias.tcl`` (``make check-grid-vias``) now
holds both levels to that: it fails on bev-route-14f (22 VSS stacks
missing) and passes on stripe-route-13 and the new top. Its self-test cuts
two stacks a net on the placed partition. M5 carried 7.53% of its
capacity at global route on run bev-route-15, against 6.34% on
bev-route-14, with no overflow on any layer.

Flat timing
-----------

``make flat-timing FLAT_SOURCE=flow`` on stripe-route-13 and bev-route-14
failed at two points:

- Hold at FF, -14.2 ps, from ``u_pose_generator/g_result[1].v_q[10]`` at
  the top to ``u_stripe1/cmd_v_q[10]``, and 40 more such paths into the
  partitions (total -265.8 ps). The capture clock runs 289 ps inside the
  partition from its clock pin. Flat timing derates that tree late by 5%
  for hold (14.5 ps), while the partition's timing view holds its inputs at
  the nominal tree delay, so the top, which passed these paths at sign-off,
  could not see the miss.
- Setup at SS, -14.8 ps, from the input port ``hnew_tready`` to
  ``u_output_collector/column[1]``. The port budgets count from the mean
  clock arrival of the layout's registers. Flat, that mean takes in the
  partitions' 34,560 registers: 892 ps, against 860 ps over the top's own
  registers, which is the mean sign-off measures at the top over the
  partitions' views. So every input budget reads 32 ps tighter flat.

Fixes:

- The top's func and shift constraints give the partitions' clock pins
  5% of their tree as more uncertainty, while the partitions are read as
  views: 24 ps for hold (8 + 16) and 50 ps for setup (28 + 22). With them,
  a top session on bev-route-14f read the same path 12.7 ps short at FF,
  and 47 paths into the partitions short in all, so sign-off now sees what
  flat timing sees. The flow repairs hold at those pins against 34 ps.
- Flat timing judges the paths between registers (SRAMs and latches among
  them) and reports the port paths, which sign-off's port checks judge. On
  bev-route-14 it reports port setup -14.8 ps and judges setup 0.0 ps and
  hold +13.7 ps at SS. It also lists the worst paths of the whole design.
  (False paths from the ports, and a first path search from the input
  ports, made the session crash once the parasitics were read, so the
  script does neither.)

The row buffer's SRAM clocks
----------------------------

Check-sram-clocks read the row buffer's SRAMs 45.4 and 41.2 ps behind the
feature input's output registers at FF on bev-route-14. Traced at FF with
the flow's extraction, the SRAMs hung on their gate's first net,
``clknet_0_row_buffer_clk``, whose BUFx24 stood 74 and 88 um from their
clock pins: 102 ps of wire to the pins, at 260 ps of slew (late). The
feature input's gate is clocked 65 ps early for its port registers, and its
output registers, which drive the SRAMs' inputs, sit behind the same gate.

Steps, each read on the next tree in the flow's estimate at FF:

.. list-table::
   :header-rows: 1

   * - Tree
     - Change
     - Row buffer SRAM 0
     - SRAM 1
     - First input register
   * - bev-route-14
     - none (direct pins)
     - -37.4 ps
     - -29.3 ps
     - ``u_feature_input/out_valid``
   * - bev-route-15, first tree
     - a repeater halfway on each pin over 40 um
     - -34.5 ps
     - -24.8 ps
     - feature input's output registers
   * - bev-route-16, first tree
     - those registers behind delay cells
     - -34.5 ps
     - -24.8 ps
     - the row buffer's own registers
   * - bev-route-16
     - repeaters at 0.9 of the wire, the row buffer's tree delayed through
       the repeaters, a second pass over the SRAMs
     - +20.0 ps
     - +22.2 ps
     - ``u_sequencer/frame_running``

On bev-route-15's first tree a repeater halfway left 38 ps on the last wire
to the 25 fF clock pin. The top's repeaters now stand at 0.9 of the wire.
The weight store's SRAMs, which stand side by side, also take repeaters
now, at a point 2 um outside the SRAM's edge at its pin when the straight
wire crosses them: on bev-route-16's tree they lead by 44.0 to 90.6 ps.

The same tree showed a fault in the long clock wire repeaters: an L route's
corner beside the driver counted as a free point, so each round moved the
load 1 um nearer. A root gate's enable register ended behind 13 repeaters
in a row and missed setup by 151 ps at global route on bev-route-15. A
repeater now must leave at most three quarters of the wire to the load.

Runs bev-route-15 and bev-route-16
----------------------------------

Run bev-route-15 built the top from synthesis on stripe-route-13's hand-off
views with the new grid, the new constraints and the SRAM repeaters of
commit 6c95b28. Its first clock tree stopped when a weight store SRAM found
no free point for a repeater on a straight wire over its neighbours, which
led to the edge point above. Its second reached global route with no
overflow (M5 at 7.53% of its capacity) but with setup -150.7 ps, at the
root gate enable behind 13 repeaters, so it was stopped in detailed routing
once bev-route-16 had its tree.

Run bev-route-16 took bev-route-15's placement and built the tree with the
changes of commit 5d3bd6d. Global route: setup -19.7 ps and TNS -20.6 ps
(bev-route-14: -55.2 and -2,062), 251 hold buffers, no overflow. Detailed
routing ended with 0 violations. Sign-off (``signoff run
signoff/langur_bev.toml --record -j 9``, stopped after 19 checks to free
the machine) read:

- static drop 1.53% on VDD and 1.45% on VSS against 1.8%, worst at the
  partitions' centres (``u_stripe2`` and ``u_stripe1``, the partitions'
  own current through the top's grid), where bev-route-14f read 1.55% and
  2.054%;
- setup -0.69 ps at SS on three input port paths (``feat_tdata[12]`` to
  ``u_feature_input/port_data[12]``, 1.3 ps in all), which the change
  stage's own extraction had met.

The change stage now counts a setup path under 2 ps as a miss at the top
(``LANGUR_ECO_SETUP_TARGET_PS``), except at a lockup latch, whose borrowed
time reads exactly 0 ps and which a first try at this target swapped 48
scan repeaters for without effect. Run bev-route-16f is bev-route-16's
routed database with that change stage (commit 4cbe179): 14 setup paths
under 2 ps in its first round and none in its fourth, by threshold-voltage
swaps only.

The clean rebuild of the partition
----------------------------------

Run stripe-clean-13 built the partition in a clean clone of commit 891d1a6
with an empty ``build/``, by ``make layout-stripe FLOW_CORES=8`` and
``signoff run signoff/langur_stripe.toml -j 7``, beside two top runs: 87
minutes from synthesis to GDS, then 26 minutes of sign-off, ``SIGNOFF PASS
langur_stripe: 28 passed``. Every database from the floorplan to
``6_final.odb`` matched stripe-route-13's byte for byte, so the partition's
flow repeats exactly at eight threads. The clock tree stage run again on
stripe-route-13's placement with the shared scripts of commit 5d3bd6d gave
the same ``4_cts.odb`` byte for byte: this round's changes to the shared
SRAM clock scripts leave the partition as it was.

The same clone then ran the rest of ``make signoff``'s steps on commit
4cbe179 (run bev-clean-16): ``make handoff-stripe`` (2 minutes; the Liberty
and LEF views equal those that bev-route-16 was built on), ``make
layout-bev`` (103 minutes at eight threads on a machine shared with other
runs) and ``make signoff-bev`` (40 minutes). Its ``6_final.odb`` equals
bev-route-16f's byte for byte, although bev-route-16 had built its tree at
four threads and routed at seven. Sign-off passed 28 checks and failed
``record``: excepted endpoints 14,918 against the 14,917 recorded from
bev-route-14f, since commit 4cbe179 still held that record. Commit 921f740
holds bev-route-16f's record. The clone's own checks were started and then
stopped to free the machine, since its databases equal bev-route-16f's,
whose own checks are in ``signoff.rst``. ``make signoff`` as one command was
not run.

Hand-off views
--------------

``make handoff`` on stripe-route-13 and bev-route-16f (8 minutes) wrote
both levels' views and ended with ``handoff-check: FAIL``. Six of its
eight checks passed: each LEF against its GDS, the partition inside the
top's GDS, the partition's parasitics from its sign-off run, the manifest
and the top reading the partition's hand-off views. Two failed:

- The top's three view sessions read no parasitics for 23 objects, the pins
  and nets of two clock gates that placement's repair cloned
  (``clone_1_u_clock_control/g_root[1].u_root_gate/u_icg`` and
  ``clone_1_u_weight_store/g_copy[1].u_data_gate/u_icg``). Their flat names
  hold a '/', which the session's SPEF reader takes for hierarchy. The
  flow stops gate cloning in timing repair after the tree, but not in
  placement. Not fixed in this round.
- The top's sign-off run was made with ``-D variant=s16f``, so it read
  ``.../s16f/6_final.gds`` and ``.odb`` by those names, while the hand-off
  takes the layout by the name ``base``, which links to s16f. A sign-off run
  of variant ``base``, as ``make signoff`` makes, reads the names that the
  check expects. Not rerun in this round.
