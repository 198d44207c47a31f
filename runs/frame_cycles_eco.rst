FRAME_CYCLES change on the released top
=======================================

Release 1.1 adds the register ``FRAME_CYCLES`` to release 1.0's routed top
as a functional change (``mk/eco.mk``, ``eco/``). The start database is the
top's released ``6_final.odb`` of run bev-clean-18, built from commit
a76e8c0, and the partition and its views are release 1.0's. Runs bev-eco-1
to bev-eco-6 were made on that build, at 10 or 12 threads. The machine that
held it was then replaced, and ``make signoff`` rebuilt release 1.0 from a
clean clone of commit 8767dcf (runs stripe-clean-16 and bev-clean-19), on
which bev-eco-7 made the change and was signed off.

Steps
-----

Run bev-eco-7 is ``make eco`` at commit 1fe9371 (the scripts of
8767dcf with routing's starting list of released pins), on the top that
``make signoff`` rebuilt from a clean clone of 8767dcf (runs
stripe-clean-16 and bev-clean-19, below). The times are its own, at 12
threads (``ECO_CORES``).

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - Time
     - Result
   * - Patched synthesis
     - ``make eco-synth``
     - 40 s
     - the top's netlist grows by 456 cells: the frame timer's 433, its 3
       clock gates and 4 synchronizer cells, 15 in the register port and 1
       in an MBIST unit that synthesis maps differently
   * - Insertion
     - ``make eco-insert``
     - 20 s
     - 484 cells: the frame timer's 440 under their synthesis names and
       module instances, 3 input buffers, 3 scan enable buffers, the 32
       read merge and decode cells, 6 lockup latches; 81 scan flops, 54
       stitched into chain 7 and 27 into chain 8
   * - Repair
     - ``make eco-repair``
     - 1 min
     - on new cells and nets only, every old cell and net held: 26 new
       cells resized for slew, 6 buffers on 3 new nets, and paths through
       new cells repaired to a setup margin of 120 ps on placement
       estimates (8 new cells resized, 3 to a larger drive and 5 to a
       faster threshold voltage)
   * - Routing
     - ``make eco-route``
     - 36 min
     - 539 changed nets, 1,928 held nets released around the changed
       nets' cells and the 2 nets of the listed pins, routed in one
       attempt with the other 28,078 nets' wires as initial routing;
       5,637 violations after the first pass, 0 after the fifth
   * - Fix
     - ``make eco-fix``
     - 9 min
     - four rounds of threshold voltage swaps in place, 17, 9, 3 and 3
       cells in ``func`` and none in ``shift``; the worst ``func`` setup
       slack went from -6.12 ps to -2.87, -1.32, -1.19 and 0.00 ps
   * - Finish
     - ``make eco-finish``
     - 3 min
     - final report, netlist, parasitics and GDS
   * - Timing
     - ``make eco-timing``
     - 4 min
     - see below

The fourth round of the fix still found swaps, so the loop ended at its
limit of four rounds (``ECO_FIX_ROUNDS``), not because no path was left
within its 3 ps margin. The limit stays at four, as judged here.

Trials
------

The routing of the changed nets took four trials, each judged by the
router's own count and by sign-off.

- Global routing of the whole layout, then the detailed router: the router
  took up every net again, 9 minutes a pass over the whole die at 10
  threads, with 1,581 violations after its first pass and violations next
  to old clock nets at the die's west edge. It was stopped.
- Every routed net held as special, its wire detached and its shapes as
  obstructions: 25 violations on M2 stayed after 20 passes, and the router
  stopped with a double free after its last pass. Pin access on the held
  layout had stopped with a segmentation fault in
  ``dbITerm::setAccessPoint``, and clearing every pin's stored access
  points removed both.
- The routed nets held as special with their wires copied as special
  wiring: 0 violations after round 1, but the router rewrote the wires of
  every net that it read, and 28,705 held nets came back without wires.
- The held wires detached while the router runs, and copied only near the
  changed nets: 0 violations, every net wired, but sign-off's LVS found 8
  shorts between old nets at the west end, where nets released around new
  cells ran past held wires that had no copy.

The change now copies every held wire, and routes the 534 changed nets with
the 571 held nets whose wires cross a new cell's keep-out.

The same first sign-off of the fourth trial also read 97.3 ps of clock slew
at TT at the new flops behind the synthesized ICGx2 gates (now ICGx4),
1.355 ns of slew at the new flops' scan enables, which all hung on one net
of the register port (now a buffer on the nearest old enable net of each
group), 6 lockup latches under the unit's name that the latch list and the
constraints do not name (now top-level ``scan_lockup_frame_N``), and one
old setup path at -1.76 ps (``u_sequencer/warp_done_row[2]`` to
``u_command_issue/g_bus[3].u_payload_gate/u_icg/ENA``), which the fix step
now meets by threshold voltage swaps. Its filler exception matched nothing,
because the rows are filled again under the same names, and was dropped.

Placement
---------

The frame timer's count and held registers, their gates and the
incrementer sit at x = 296 to 330 um on the spine, beside the ungated
``clk`` leaf ``branch_buffer_23_clk``. The copy, the synchronizer, the
read merges and the copy's gate sit at x = 410 to 435 um, beside the read
data registers and the ``reg_clk`` leaf ``clknet_leaf_7_reg_clk_regs``. The
input buffers of ``core_reset_n`` and ``frame_busy`` stand at their old
drivers, at x = 89 and 143 um. The picture shows the spine from x = 280 to
443 um, with the 490 new cells of run bev-eco-7 in red
(``make eco-image``):

.. image:: frame_cycles_cells.png

.. list-table::
   :header-rows: 1

   * - New cells (bev-eco-5)
     - Count
   * - Frame timer from the patched synthesis
     - 440, of them 81 scan flops, 2 plain synchronizer flops, 3 clock
       gates (ICGx4)
   * - Read merges (``AO21``) and the address decode
     - 32
   * - Buffers of old nets, the unit's inputs and scan enables
     - 6
   * - Lockup latches (``scan_lockup_frame_0`` to ``_5``)
     - 6
   * - Repair buffers
     - 6
   * - All
     - 490, against a stated bound of 545

Sign-off of bev-eco-5
---------------------

``signoff run signoff/langur_bev_eco.toml -D variant=frame_cycles_b``
(the run's flow variant) read the changed top.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (bev-clean-18)
     - Changed top (bev-eco-5)
   * - frozen (pins, pin order, outline, placement)
     - not judged
     - pass, no cell moved or removed
   * - equiv (against the patched synthesis)
     - pass
     - pass
   * - crossings
     - pass
     - pass, with the flag synchronizer and the qualified copy
   * - setup, SS
     - 0 ps (a lockup latch)
     - -7.9 ps at ``u_frame_timer/u_count_gate/u_icg/ENA``, 3 endpoints
   * - hold (the change's own timing, func)
     - +2.5 ps
     - +2.0 ps worst, +16.8 ps on paths through new cells
   * - clocks, electrical
     - pass
     - pass
   * - routing
     - 0 violations
     - 262 rule violations
   * - lvs
     - pass
     - pass
   * - gatesim, bench, coverage, power, ir
     - pass
     - pass
   * - drc
     - pass
     - 213 corner spacing errors on M2 and M3, 4 spacing errors on M4
   * - mutants, rtl
     - pass
     - pass
   * - goals (cells moved, removed, added)
     - not judged
     - pass: 0, 0 and 490, with 2,199 nets rerouted
   * - record
     - pass
     - error: no row in ``runs/signoff.csv`` for the changed top yet

The run ended ``SIGNOFF FAIL langur_bev_eco (not signed off): 27 passed;
failed: routing, drc, slack, record``.

The missed setup path runs from the core reset's synchronizer at the west
end, through the new input buffer, two repeaters and the synthesized
buffers of the reset, to the count gate's enable, about 300 um. The 262
routing violations are corner spacing on M2 and M3 and end-of-line
keep-outs on M2 to M4 between nets that were routed again and held wires,
and drc finds the same places. The detailed router reported none, because
it read the held wires as special wiring and does not check those rules
against it. All four stand in ``signoff/pending``. The held wires as obstructions, which the router does
check, and a threshold voltage fix on the routed layout are the next
trials.

The change's own timing session (``make eco-timing``, one mode a session,
with the sign-off constraints read once after the tree mark) read:

::

    func max: worst slack -7.89 ps, through new cells -7.89 ps, 221 paths through new cells, 1 under 0
    func min: worst slack 2.04 ps, through new cells 16.81 ps, 194 paths through new cells, 0 under 0
    shift max: worst slack 197.54 ps, through new cells 4637.09 ps, 9 paths through new cells, 0 under 0
    shift min: worst slack 2.58 ps, through new cells 21.57 ps, 8 paths through new cells, 0 under 0

Run bev-eco-6: routed nets held as routed wiring
------------------------------------------------

Run bev-eco-6 (the scripts of commit 8767dcf, flow variant
``frame_cycles_d``, on bev-eco-5's insertion) changed two steps:

- Repair: new paths are repaired to a setup margin of 120 ps
  (``LANGUR_ECO_SETUP_REPAIR_MARGIN_PS``). Old paths read up to 56 ps short
  on placement estimates and cannot change, so the margin covers the
  length that routing adds to new ones. At a margin of 60 ps the count
  gate's enable still read +59.9 ps on estimates; at 120 ps it read
  +118 ps, and 8 new cells were resized, 3 to a larger drive and 5 to a
  faster threshold voltage.
- Routing: the held nets stay routed nets, and their wires are the
  detailed router's initial routing. Its first three passes route only the
  nets without wires; its later passes take up any net beside a violation
  and check every rule against every wire. Passes from the 18th take up
  every net of the die again, so routing stops after 16 passes. Two
  attempts stopped in the third pass with DRT-1231, no access point on a
  pin of a held net that the router took up beside a violation
  (``u_command_issue/g_bus[0].data_q[22]$_DFF_P_/SI`` and
  ``u_weight_store/g_copy[2].data_q[175]$_DFF_P_/SE``). The router's source
  shows why: a net with initial routing is set up in each tile that its pin
  reaches into, even when all the pin's access points lie outside that
  tile. ``make eco-route`` now lists such a pin, routes its net again with
  the changed nets and starts over, at most five times. The third attempt
  routed 2,469 nets, the changed nets with 1,928 nets released by the
  keep-outs and the two listed pins' nets, from 5,637 violations after the
  first pass to 0 after the fifth, in 45 minutes at 12 threads. Of the
  30,008 wired nets, 1,937 changed length; of the held ones, about 8.

Its first sign-off, ``signoff run signoff/langur_bev_eco.toml -D
variant=frame_cycles_d``, ended ``SIGNOFF FAIL langur_bev_eco (not signed
off): 27 passed; failed: routing, drc; open: slack, record``. The routing
and drc checks passed; they failed only because their rows in
``signoff/pending`` no longer matched a miss, and the rows were removed.
Setup read -5.897 ps at SS on 6 of 11,746 endpoints (17.24 ps in all) and
hold +0.575 ps. Every other check passed, LVS, frozen, equiv, crossings,
clocks, gatesim, ir and power among them. The change's own timing read:

::

    func max: worst slack -6.12 ps, through new cells 163.06 ps
    func min: worst slack 0.58 ps
    shift max: worst slack 196.72 ps
    shift min: worst slack 3.92 ps

The setup misses are old paths whose neighbours' wires the routing
changed: ``feat_tvalid`` to ``u_feature_input/beats_left[12]`` to
``[14]``, ``u_command_issue/g_bus[3].u_payload_gate/u_icg/ENA``
(-5.90 ps), the row buffer SRAM's ``addr_in[7]`` (-3.37 ps) and
``v_q[9]`` (-0.18 ps). One round of ``make eco-fix`` (17 threshold voltage
swaps, old cells among them, each in its footprint) left -2.87 ps in the
change's own timing, with hold unchanged. The machine that held this build
was replaced before further rounds ran.

Clean rebuild and run bev-eco-7
-------------------------------

``make signoff`` ran in a clean clone of 8767dcf with an empty build
folder, at eight threads, from 00:35 UTC. The partition (stripe-clean-16)
was laid out by 01:53 and signed off by 02:10, ``SIGNOFF PASS
langur_stripe: 29 passed``, with the figures of stripe-clean-15 (wire
length 346,855.09 um, setup +8.5 ps, hold +3.6 ps). Its hand-off views
were written by 02:12 and the top (bev-clean-19) was laid out by 03:46.
The change began at 03:49. Its routing was stopped in its first attempt,
14 minutes in, and started again with the two pins of bev-eco-6 listed
(commit 1fe9371), because those attempts are known to stop; the rest of
``make eco`` (routing, fix, finish, timing) then ran by hand in the same
clone, as did the sign-off below and the own checks. This is therefore a
rehearsal, not the one-command clean run of release 1.1. The same numbers
of nets were released and routed as in bev-eco-6, with the same 5,637
violations after the first pass, so the change reproduced bev-eco-6 up to
its fix.

The change's own timing after the fix:

::

    func max: worst slack 0.00 ps, through new cells 163.05 ps, 221 paths through new cells, 0 under 0
    func min: worst slack 0.58 ps, through new cells 16.75 ps, 194 paths through new cells, 0 under 0
    shift max: worst slack 196.72 ps, through new cells 4639.83 ps, 9 paths through new cells, 0 under 0
    shift min: worst slack 3.92 ps, through new cells 22.43 ps, 8 paths through new cells, 0 under 0

``signoff run signoff/langur_bev_eco.toml --record -j 11`` (05:05 to
05:43) ended ``SIGNOFF PASS langur_bev_eco: 30 passed; not applicable:
antenna, rebuilt, faults, record``, with ``signoff/pending`` empty; the
record check wrote the changed top's first rows in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (bev-clean-18)
     - Changed top (bev-eco-7)
   * - frozen: pins, pin order, outline, placement
     - not judged
     - 0 changes each
   * - goals: cells moved, removed, added
     - not judged
     - 0, 0, 490 (at most 545); 32 resized, 2,587 nets rerouted
   * - Setup (SS, ``func``)
     - 0 ps (a lockup latch)
     - 0 ps (the lockup latch ``scan_lockup0_2``); +14.1 ps at FF
   * - Hold (FF)
     - +2.5 ps
     - +0.6 ps (``u_state_input/out_data[113]`` to
       ``u_command_issue/g_bus[1].data_q[113]``)
   * - Port skew, ``clk``
     - 28.5 ps at SS, 32.3 ps at FF
     - 31.6 ps at SS, 31.4 ps at FF (0 of 465 over)
   * - Clock slew (TT)
     - 44.6 ps
     - 58.4 ps (limit 60) at ``u_frame_timer/count[15]``, a new flop
       behind the count gate
   * - Data slew (SS)
     - 300.9 ps
     - 300.9 ps
   * - Static drop (VDD, VSS)
     - 1.527%, 1.449%
     - 1.527%, 1.449%
   * - Routing, drc, lvs
     - 0 violations, pass, pass
     - 0 violations, pass, pass
   * - Power (sign-off, TT)
     - 269.6 mW
     - 269.64 mW
   * - Mutants (all, control)
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20 (86.7%, 80%), on the patched RTL
   * - Coverage (lines, branches)
     - 100%, 99.39%
     - 100%, 98.80%
   * - Cells
     - 22,938 from synthesis, 4,212.5 um2
     - 23,394 from the patched synthesis, 4,280.0 um2
   * - Wire length
     - not recorded here
     - 521,227 um

The clock slew of 58.4 ps at the new count register is within its limit
but 13.8 ps over release 1.0's worst; it is the ICGx4 count gate's output
net, which drives the 26 count flops.

The own checks ran on bev-eco-7 in the same clone: the five that read the
layout alone (``OWN_CHECKS`` set to them) beside the sign-off, the four
that read its netlist and parasitics once its parasitics were written, and
the drop total after it ended.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Changed top (bev-eco-7)
   * - Targets: SLVT, hold buffers, gated flops (top)
     - 1.37%, 5.93%, 91.22%
     - 1.43%, 5.84%, 91.31% (4,306 of 4,716 flops)
   * - Grid vias (top)
     - 21,363 and 21,199 crossings
     - 21,363 and 21,199 crossings, none without its via stack
   * - SRAM clock leads at FF (row buffer)
     - 35.4 and 38.8 ps
     - 36.6 and 40.1 ps; weight store 68.6 to 110.7 ps
   * - Scan inputs reach only scan multiplexers
     - pass
     - pass, with the top's lockup latches
   * - Scan shift, reset, memory BIST
     - pass, longest chain 4,834 flops
     - pass: 8 partition chains, 9 top chains (chain 7 4,857 flops), 15
       watched signals held, 25 outputs known 84 cycles after reset, BIST
       reporting exactly the faulted bits
   * - Flat timing, ``func``, SS and FF
     - setup 0.0 and +13.7 ps, hold +6.3 and +2.5 ps
     - setup 0.0 and +12.1 ps, hold +8.7 and +0.6 ps
   * - SRAM enables
     - pass
     - pass, workload and parking
   * - Drop total at 1.25 x full load
     - 2.548% VDD, 2.525% VSS
     - 2.548% and 2.525%
   * - Power ratios, static drop
     - 52.15% and 3.01%; 1.937% and 1.922%
     - parking 52.18%, idle 3.02%; 1.937% VDD and 1.922% VSS at full
       load, 1.886% and 1.869% at partial load

Own checks of bev-eco-4
-----------------------

``make -k -j4 own-checks-eco FLOW_CORES=2`` ran on bev-eco-4, whose logic
is that of bev-eco-5 but for the scan enable buffers, the gates' drive and
the lockup latches' names. Eight checks passed. The power ratios could not
run, and the static drop waits for them, because a sign-off run of
bev-eco-5 emptied the sign-off folder that they read. ``make handoff-eco``
stopped for the same reason.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Changed top (bev-eco-4)
   * - Targets: SLVT, hold buffers, gated flops
     - 1.37%, 5.93%, 91.22%
     - 1.35%, 5.84%, 91.31%, with 44 plain synchronizer flops and none
       elsewhere
   * - Grid vias
     - every crossing
     - every crossing
   * - SRAM clock leads at FF (row buffer)
     - 35.4 and 38.8 ps
     - 34.8 and 38.2 ps
   * - Scan inputs reach only scan multiplexers
     - pass, 121 latches
     - pass, 127 latches
   * - Scan shift, top chains 7 and 8
     - 4,803 and 486 flops
     - 4,857 and 513 flops, 15 watched signals held
   * - Four-state reset, memory BIST
     - pass
     - pass, 25 outputs known 84 cycles after reset
   * - Flat timing, func, SS and FF
     - setup 0.0 and +13.7 ps, hold +6.3 and +2.5 ps
     - setup 0.0 and +6.8 ps, hold +10.2 and +2.2 ps
   * - SRAM enables
     - pass
     - not judged: it read a netlist cut short by the same sign-off run
   * - Drop total
     - 2.548% VDD, 2.525% VSS
     - 2.548% and 2.525%, from that layout's sign-off
   * - Power ratios, static drop
     - 52.15% and 3.01%; 1.937% and 1.922%
     - not run

The changed top's abstract, written by the hand-off's own
``write_abstract_lef`` command in a scratch folder, is byte for byte
release 1.0's LEF, which the same command rebuilt exactly from release
1.0's layout: the same 507 pins, and one obstruction over the whole die on
each layer.

All ten own checks passed on bev-eco-7 (``make -k -j2 own-checks-eco
FLOW_CORES=2`` with ``OWN_CHECKS`` set to each group in turn), and ``make
handoff-eco`` ended ``handoff-check: PASS``, with a LEF of 507 pins and
one obstruction over the whole die on each layer.

Not run: the own checks and ``make handoff-eco`` on bev-eco-5, the byte
comparison of bev-eco-7's LEF with release 1.0's, and the clean ``make
signoff`` of release 1.1 with its release sign-offs. At the times above
that run would take about 5.8 hours: 195 minutes for release 1.0's two
levels, about 60 for the change with the starting list of pins, 40 for the
sign-off and about 50 for the own checks.
