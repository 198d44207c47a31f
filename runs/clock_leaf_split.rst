Clock leaf split on the routed top
==================================

Release 1.1's top of run bev-clean-23 failed one sign-off check, clock slew
at TT: 65.679 ps against 60 on 15 register clock pins of the ``reg_clk``
leaf ``clknet_leaf_5_reg_clk_regs`` (``clock_repeater_chains.rst``). This
record traces the cause, adds a scripted change stage for it
(``make bev-leaf``, ``flow/common/leaf_split.tcl``) and records the top
laid out with it (runs bev-leaf-2 and bev-leaf-3) and its sign-off.

Cause
-----

The leaf is a ``BUFx24`` (SLVT) at (338.1, 204.0) um and 40 register clock
pins of the register FIFO's storage and pointer synchronizers, all within
(324.9, 202.1) to (345.5, 205.9) um, and one dummy load of the tree
builder. A timing session at TT on bev-clean-23's sign-off extraction read
14.3 ps at the driver's output, and at its pins a slew that grew along the
wire, not with the distance from the driver: 60.2 ps on a pin 3.3 um from
it, and 65.7 ps on the westernmost pins, 13 um away.

The global router gives the ``-clock`` layer range (M4 to M7 on this
platform) only to clock nets that drive no register clock pin; a leaf net
is routed on the signal layers. In ``route.guide`` this leaf had guides on
M1 to M3 only, and the detailed router wired it as a chain on M2 and M3
(0 um above M3 in ``6_final.def``), about 3.7 kohm in all, that reaches
the western pins through the eastern ones. The other register leaves have
the same layers and about the same resistance (3.4 to 4.3 kohm), but reach
their pins in shorter branches: in the same session no other register
clock pin read over 42.5 ps (``clknet_leaf_8_reg_clk_regs``). The change
stage (``flow/common/eco.tcl``) had already seen this leaf over
``LANGUR_ECO_CLOCK_SLEW_PS`` at SS (66.3 ps in the flow's extraction) and
had given its driver and that driver's driver their fastest threshold
voltage, which was not enough.

The stage
---------

``make bev-leaf`` runs after ``make bev-eco`` on the top, and
``make layout-bev`` now runs it before ``make bev-finish``. In one session
(``flow/common/leaf_split.tcl``) it:

- reads the change stage's extraction (``5_4_eco.spef``) at both flow
  corners with the ``func`` mode's constraints, and takes every register
  clock pin whose slew is over ``LANGUR_ECO_CLOCK_SLEW_PS`` (60 ps) at SS,
  the change stage's own test;
- splits each such leaf net: the driver keeps the eastern half of its
  registers, and a copy of the driver on the same upstream net drives the
  western half from their centre;
- legalizes the new buffers alone, every other cell locked;
- removes the wires of the changed nets and keeps every other net as
  routed wiring for the detailed router, as ``eco/frame_cycles_route.tcl``
  does, with at most ``LANGUR_ECO_ROUTE_PASSES`` (16) passes;
- fills the rows, extracts the wires again (``5_5_leaf_split.spef``),
  writes ``5_5_leaf_split.odb``, and stops with an error if the router left
  a violation or a register clock pin is still over the limit.

The router can stop with DRT-1231 (a pin without access point) on a routed
net that it takes up beside a violation. The make rule then adds the pin to
a list, whose nets are routed again with the changed ones, and starts over,
at most five times. The list starts from
``flow/langur_bev/leaf_split_release.txt``, the two pins on which runs
bev-leaf-2 and bev-leaf-3 stopped.

Runs
----

All on bev-clean-23's routed database after its change stage
(``5_4_eco.odb``), at 12 threads.

- bev-leaf-1 (last session, recorded in ``clock_repeater_chains.rst``):
  the same split by hand, stopped after two passes at 468 violations.
- bev-leaf-2: the split of ``clknet_leaf_5_reg_clk_regs`` named by hand
  (the script before it chose leaves by slew), in a scratch flow variant.
  492 violations after the first pass (16 minutes) and 458 after the
  second (8 minutes); the third pass stopped with DRT-1231 on
  ``u_core_registers/weight_even[12]$_DFFE_PP_/SI``. Before the selection
  by slew replaced the name, a session of the new script on the same
  database chose this one leaf (68.2 ps at SS in the flow's extraction),
  and split it the same way (20 of 40 pins, the new ``BUFx24`` at
  (332.2, 203.7) um), and was stopped there.
- bev-leaf-3: ``make bev-leaf FLOW_CORES=12`` with the first pin listed.
  Its first attempt stopped with DRT-1231 on
  ``u_command_issue/g_bus[0].row_q[3]$_DFF_P_/SE``; the second, with both
  pins' nets released, left 508, 457, 457, 1 and 0 violations after
  passes 1 to 5, in 26.5 minutes of routing (54 minutes for the stage with
  both attempts). Its extraction read no register clock pin over 60 ps at
  SS. Wire length 502,069 um (bev-clean-23: 502,026 um). ``do-finish`` and
  ``do-gds`` then wrote the final layout.

Sign-off
--------

``signoff run signoff/langur_bev.toml --record -j 8`` on bev-leaf-3, with
``signoff/pending`` empty, took 71 minutes beside the own checks and ended
``SIGNOFF PASS langur_bev: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. ``--record`` wrote its 21 figures to
``runs/signoff.csv``; against bev-clean-23 the cell area rose by 0.44 um2
(the new buffer), the wire length by 43 um and hold slack by 0.18 ps.

.. code-block:: none

   pass slew/func/TT: 42.529 ps (at most 60), u_register_port/address_q[3]$_DFF_P_/CLK; 0 of 4852 pins over
   pass setup/func/SS: 0 ns, u_stripe1/scan_out[0] to scan_lockup0_2/D (a lockup latch's borrowed time)
   pass hold/func/FF: 0.002636 ns, u_core_registers/frame_rows[0] to u_sequencer/frame_rows[0]
   pass hold/func/TT: 0.011553 ns, u_register_fifo/storage[4][22] to u_register_fifo/storage[2][32] (scan input)
   pass port_skew/func/SS/clk: 0.026075 ns (at most 0.04715); FF: 0.02838 ns; 0 of 465 over
   pass drop/VDD: 1.5264 % (at most 1.8); drop/VSS: 1.4491 %
   pass routing: 0 violations, 0 shorts, 0 of 30296 signal nets open; drc: deck ran 258 rules; lvs passes
   pass mutants: 26 of 30, control 16 of 20; coverage: lines 100 %, branches 98.824 %

The worst register clock pin is now on ``clknet_leaf_8_reg_clk_regs``, at
the 42.5 ps that a TT session on bev-clean-23's extraction read there too,
so every pin of the two halves of the split leaf reads less.

Own checks
----------

Run on bev-leaf-3 as ``make -k -j3`` of the checks that do not read the
sign-off (beside it, ``FLOW_CORES=2``), then flat timing and the drop total
once it had ended. All ten pass: the target check (top hold-buffer share
6.06%, SLVT 1.71%, gated flops 91.13%; partition as before), grid vias,
SRAM clock leads (6 of 6 and 8 of 8), scan inputs, gate-level scan, reset
and BIST, power ratios (idle 3.45%, parking 52.19% of full load), SRAM
enables, static drop, the drop total (2.548% on VDD and 2.525% on VSS at
1.25 times full load) and flat timing (setup 0.0 ps at SS, a lockup latch,
and +29.4 ps at FF; hold +4.7 ps at SS and +2.6 ps at FF between
registers). ``make handoff`` then ended ``handoff-check: PASS``.

Not done: no ``--release`` sign-off run was made of this layout, and the
check that stops the stage when a clock pin is still over the limit after
the split was seen to pass, not to fail (its test is the one that chose the
leaf, which did fire on bev-clean-23's extraction).
