Clock repeater chains and the top's hold buffers
================================================

Run bev-clean-21 (``port_gates.rst``) missed setup and hold at
``hnew_tready``, and its hold buffers took 11.52% of the top's cell area
against a target under 8%. This record finds the cause in the flow's clock
repeaters, and follows the corrected flow to a signed-off top.

Where the hold buffers stood
----------------------------

A scratch count over bev-clean-21's final database (not committed) traced
each hold buffer back to its launching unit and forward to its capturing
one. Of 5,200 hold buffers (525 um2), 3,103 (271 um2) stood between the
four partitions' outputs and the output collector's capture registers.

A scratch timing session on its tree (``4_cts.odb``, FF, the flow's wire
estimate) showed the clock path of an output collector register with 12
``BUFx12f`` repeaters in a row between the leaf buffer
``clkbuf_leaf_1_clk`` and the frame gate, about 10 ps each. Their
locations in the database put all 12 within 5 um of each other beside the
frame gate, 80 um from the leaf buffer. The tree's log showed the same
chains on three other nets: 12 repeaters on the trunk from the ``clk``
port, 12 on ``clknet_3_5_0_mbist_clk`` and 13 on ``delaynet_79_clk``.

``flow/common/clock_repeaters.tcl`` repeats a clock wire longer than 50 um
with a repeater near its middle, and repeats the pass on the new nets. Its
point search bounded only the load's side of the wire: where the middle
lay inside a macro, it took the corner of the L-shaped route beside the
load. The new repeater then stood next to the load, the driver's wire
stayed as long as before, and the next pass added another. The chains were
added after the tree builder had balanced the tree, so the frame gate's
branch, which clocks most of the top's registers and the output collector,
came about 110 ps late at FF against the partitions' clock pins. The
partitions' clock offsets (``flow/langur_bev/partition_clocks.tcl``)
started from -210 ps of hold on stripe 0's outputs and stopped at eight
buffers with -99.6 ps left, and hold repair filled the rest.

The flow change
---------------

Commit d5e3624 takes the repeater's point on the straight line or on either
L-shaped route at a fraction of the wire, or just outside a macro that
holds such a point, and accepts it only if it leaves at most four fifths of
the wire on either side. Of those points it takes the one nearest the
middle. The same commit lets the top's change stage keep 10 ps of setup at
a cell that it slows for hold and 5 ps of hold at a cell that it speeds for
setup, the margins of trial bev-eco2-1.

Run bev-clean-23
----------------

bev-clean-23 ran the changed flow from the clock tree on, at eight threads,
on bev-clean-21's placement (flow variant ``rep``, its results then moved
to ``base``), on stripe-clean-18's hand-off views. Its synthesis and
placement are those that ``make layout-bev`` made from an empty build
folder at 782ccfe; no file that they read has changed since.

.. list-table::
   :header-rows: 1

   * - Step
     - bev-clean-21
     - bev-clean-23
   * - clock repeaters (both passes)
     - 142
     - 88
   * - partition clock offsets, hold on stripe 0's outputs before buffers
     - -210.4 ps
     - -145.8 ps
   * - partition clock buffers (stripes 0 to 3)
     - 8, 4, 7, 8
     - 8, 4, 4, 6
   * - hold buffer share after the tree (scratch count)
     - 7.83%
     - 5.23%
   * - clock tree step
     - 10 min
     - 7 min
   * - global route (flow)
     - setup -13.51 ps, 27 min
     - setup -2.74 ps at one clock gate enable, 382 hold buffers, 0
       overflow, 8 min
   * - global route read as sign-off does (scratch sessions, one corner
       each)
     - setup -13.5 ps at SS, hold -30.7 ps at FF
     - setup -2.9 ps at SS (one clock gate enable; the rest are lockup
       latches at 0), hold +8.0 ps at FF in ``func`` and +9.6 ps in
       ``shift``
   * - detailed routing
     - 0 violations after 20 passes, 61 min, 515,102 um
     - 0 violations after 20 passes, 63 min, 502,026 um
   * - change stage
     - 365 swaps; hold -14.62 ps, setup -26.08 ps
     - 195 swaps; hold 8 misses to 0, setup 16 misses to 0; worst hold
       +2.46 ps
   * - hold buffer share (``make check-targets``)
     - 11.52%
     - 6.06%

``signoff run signoff/langur_bev.toml --record -j 8`` on bev-clean-23 took
79 minutes (beside the own checks and the trial below) and ended ``SIGNOFF
FAIL langur_bev (not signed off): 28 passed; failed: clocks``; the record
check was not applicable, since ``--record`` wrote the run's 21 figures to
``runs/signoff.csv``. Slack passed, 36 of 36 items:

.. code-block:: none

   pass setup/func/SS: 0 ns, u_stripe1/scan_out[0] to scan_lockup0_2/D (a lockup latch's borrowed time)
   pass hold/func/FF: 0.002458 ns, u_core_registers/frame_rows[0] to u_sequencer/frame_rows[0]
   pass hold/shift/FF: 0.002458 ns, the same path
   pass output_setup/func/SS: 0.13381 ns; output_hold/func/FF: 0.042802 ns
   pass port_skew/func/SS/clk: 0.02543 ns (at most 0.04715), 0 of 465 port registers over
   pass port_skew/func/FF/clk: 0.027889 ns, 0 of 465 over
   pass drop/VDD: 1.5264 % (at most 1.8); drop/VSS: 1.4491 %
   pass electrical slew/func/SS: worst 0.3037 ns (at most 0.32)
   pass mutants: 26 of 30 caught, control 16 of 20; coverage: lines 100 %, branches 98.824 %

Clocks failed on clock slew at TT, in both modes:

.. code-block:: none

   fail slew/func/TT: 65.679 ps (at most 60), u_register_fifo/storage[3][34]$_DFFE_PP_/CLK; 15 of 4852 pins over

The 15 pins hang on one reg_clk leaf, ``clknet_leaf_5_reg_clk_regs``: a
``BUFx24`` and 41 clock pins within 20 um, whose routed wire came to about
3.7 kohm in the sign-off extraction.

A routed split of that leaf was tried on bev-clean-23's database (run
bev-leaf-1, ``flow/common/leaf_split.tcl`` as it stood then, by hand,
outside the build): a second ``BUFx24`` on the same upstream net for the western 20 of
its 40 register clock pins, only the new buffer legalized, the three
changed nets' wires removed, and the rest kept as routed wiring for the
detailed router, as in ``eco/frame_cycles_route.tcl``. The router's first
pass took 17 minutes and left 492 violations, its second 14 minutes and
468, and the run was stopped there: at that rate its 16 passes would not
have ended within the session. The leaf was split again, to the end of
the routing, later (``clock_leaf_split.rst``).

The project's own checks on bev-clean-23 (run as ``make -k -j3`` of the
checks that do not read the sign-off, then flat timing and the drop total
once it had ended) all pass: the target check (top hold-buffer share
6.06%, SLVT 1.71%, gated flops 91.13%; partition as before), grid vias,
SRAM clock leads (6 of 6 and 8 of 8), scan inputs, gate-level scan, reset
and BIST, power ratios (idle 3.44%, parking 52.18% of full load), SRAM
enables, static drop, the drop total (2.548% on VDD and 2.525% on VSS at
1.25 times full load) and flat timing (setup 0.0 ps at SS, a lockup latch,
and +29.7 ps at FF; hold +5.2 ps at SS and +2.5 ps at FF between
registers). ``make handoff`` ended ``handoff-check: PASS``.
