The row buffer's sequencer registers, flat names and one make signoff
=====================================================================

This round took the three items that closure had left open after run
bev-route-16f: the row buffer's SRAM clock lead at the top, the top's
hand-off views, and ``make signoff`` as one command on the current flow.
It also took the testbench's surviving mutants. Layouts ran at eight
threads (``FLOW_CORES=8``), beside ``make signoff`` at eight.

Flat names in the top's clock tree
----------------------------------

``make handoff-check`` had failed on bev-route-16f because the top's view
sessions read no parasitics for 23 objects. Clock tree synthesis clones
four clock gates into the top module, under names such as
``clone_1_u_weight_store/g_copy\[1\].u_data_gate/u_icg``, with three nets
named the same way. The '/' in such a flat name is SPEF's divider, so a
reader looks for an instance ``clone_1_u_weight_store`` and finds none.
The change stage's own session had the same fault: 136 ``STA-1650``
warnings as it read its SPEF.

The change stage now renames every instance and net whose name has an
unescaped '/' that does not lead through a module instance, putting '_'
for the '/' (``flow/common/flat_names.tcl``). An escaped ``\/``, as in the
tree's ``clknet_0_u_register_port\/fail_clk``, is part of a flat name and
stays. On bev-route-16f's routed database it renames 7 objects and the
change session reads its SPEF with no warning. Its 112 swaps are the same
as before, so the layout differs only in the names. On the partition it
renames nothing.

The change session's last report still reads a worst setup slack of about
-1,650 ps in ``func``. That is not these names. A separate session that
reads the ``func`` constraints once reads -797.5 ps on the output port
paths (``scan_out[0]`` behind a partition's 552 ps clock tree), because it
holds the port budgets against the ideal clock. The change session reads
the same constraints a second time for its rounds, which appears to double
the figure. The rounds themselves find no such miss, and sign-off, which
holds the ports against the clock's mean, passes them. It was not traced
further.

The row buffer's SRAM clocks
----------------------------

On bev-route-16f the row buffer's two SRAMs led their first input register
by 18.9 and 22.1 ps at FF against 25 ps. That register was
``u_sequencer/warp_row[5]``, and in the clock tree stage's own estimate
``u_sequencer/frame_running``. Both hang on the frame gate's tree and
drive the SRAMs' addresses and enables. The tree stage already moves the
feature input's output registers behind delay cells when they clock too
early for an SRAM (``LANGUR_SRAM_DELAY_INPUTS``). Its log on bev-route-16
shows why that stopped: "the last input delay round gained no lead", at
20.0 ps, because no register that limited the lead matched the pattern.
The pattern now takes the sequencer's registers too
(``flow/langur_bev/config.mk``).

Run bev-route-17 took bev-route-15's placement (the same as bev-route-16)
and built the tree with that change. The tree stage gave the same database
at four threads as at eight. The stage's rounds moved the limiting
registers behind 36 delay cells in all (bev-route-16f: 17), and the SRAMs
then led by 45.4 and 47.6 ps at its own estimate against its 45 ps aim.

.. list-table::
   :header-rows: 1

   * - Run and stage
     - Row buffer SRAM 0
     - SRAM 1
     - First input register
   * - bev-route-16, tree
     - 21.2 ps
     - 28.1 ps
     - ``u_sequencer/frame_running``
   * - bev-route-16f, final
     - 18.9 ps
     - 22.1 ps
     - ``u_sequencer/warp_row[5]``
   * - bev-route-17, tree
     - 36.7 ps
     - 43.5 ps
     - ``u_feature_input/out_data[76]``
   * - bev-route-17, final
     - 35.4 ps
     - 38.8 ps
     - ``u_sequencer/frame_rows[7]``

The figures are ``make check-sram-clocks`` at FF, on the tree stage's
database with parasitics estimated from placement and on the final
database with the flow's extraction. The weight store's six SRAMs lead by
60.8 to 103.0 ps on bev-route-17.

Global route on bev-route-17 read setup -3.2 ps and TNS -4.2 ps
(bev-route-16: -19.7 and -20.6) with no overflow, and detailed routing
ended with 0 violations. Sign-off of its change stage's result then failed
two checks:

- setup -10.4 ps at SS in ``func`` on one path, from
  ``u_sequencer/warp_done_row[3]``, now behind two of the delay cells (72
  ps later), to the enable of ``u_command_issue/g_bus[3].u_payload_gate``.
  The change stage had swapped one cell of that path in each of its six
  setup rounds and still read a miss. It now has sixteen setup rounds.
  On the same routed database (run bev-route-17e) it took fourteen.
- lvs, with 30,058 nets open, because the GDS had lost its wires. The
  copied variant's KLayout technology file still named the LEF of a
  variant that had been deleted, so KLayout read the DEF without the
  technology's vias (315,598 "Invalid via name" warnings in
  ``6_1_merge.log``). A build from a clean checkout writes its own. The GDS
  written again after removing the copied file has every wire.

Run bev-route-17e
-----------------

Run bev-route-17e is bev-route-17's routed database with the change stage
of commit 9588928: 137 swaps, the last setup miss gone in round 14. ``signoff
run signoff/langur_bev.toml -D variant=s18e -j 6`` ended ``SIGNOFF PASS
langur_bev: 30 passed`` in 4,124 s, on stripe-route-13's hand-off views,
and its figures matched the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - bev-route-16f
     - bev-route-17e
   * - Setup (sign-off, SS)
     - 0 ps (a lockup latch)
     - 0 ps (the same latch)
   * - Hold (sign-off, FF)
     - +2.2 ps
     - +2.5 ps
   * - Port skew (sign-off, ``clk``)
     - 26.9 ps at SS
     - 28.5 ps at SS, 32.3 ps at FF
   * - Clock slew (TT)
     - 48.1 ps
     - 44.6 ps
   * - Data slew (SS)
     - 306.9 ps
     - 300.9 ps
   * - Static drop (VDD, VSS)
     - 1.527%, 1.449%
     - 1.527%, 1.449%
   * - Row buffer SRAM leads (FF)
     - 18.9 ps, 22.1 ps
     - 35.4 ps, 38.8 ps
   * - SLVT share, hold buffers
     - 1.24%, 5.80%
     - 1.37%, 5.93%
   * - Cell area
     - 4,208 um2
     - 4,212.5 um2
   * - Mutants (all, control)
     - 26 of 30, 15 of 20
     - 26 of 30, 16 of 20

``make check-targets``, ``make check-sram-clocks``, ``make
check-grid-vias``, ``make check-scan-inputs``, ``make gatesim`` and ``make
flat-timing FLAT_SOURCE=signoff`` pass on stripe-route-13 and
bev-route-17e, so the row buffer's lead leaves ``signoff/pending``, which
is now empty. Flat timing reads setup 0.0 ps at SS (the latch) and +13.7 ps
at FF, hold +6.3 ps at SS and +2.5 ps at FF, and +11.7 ps across the
partitions' pins. ``make drop-total`` on its sign-off adds the same drops as
on bev-route-16f. The SRAM enable counts run on the RTL, and passed in
the one-command run below. ``make power-ratios`` on its sign-off netlist and extraction reads
91.43 mW of standard cells at full load, parking 52.15% and idle 3.01%,
as on bev-route-16f. The static drop of both levels (``make ir-static``)
was not run on bev-route-17e.

make signoff as one command
---------------------------

``make signoff`` ran as one command from a clean clone of commit e4858d7
(the renamed clones, before the sequencer's delays), with an empty build
folder, at eight threads, starting at 00:38, beside the runs above:

.. list-table::
   :header-rows: 1

   * - Step
     - Took
     - Result
   * - ``make layout-stripe`` (run stripe-clean-14)
     - 88 min
     - ``6_final.odb`` byte for byte that of stripe-route-13
   * - ``make signoff-stripe``
     - 20 min
     - ``SIGNOFF PASS langur_stripe: 28 passed``
   * - ``make handoff-stripe``, ``make layout-bev`` (run bev-clean-17)
     - 104 min
     - ``6_final.odb`` byte for byte that of bev-route-16g, which is
       bev-route-16's routed database through the change stage of e4858d7
       (bev-route-16f with the seven renames)
   * - ``make signoff-bev``
     - 31 min
     - ``SIGNOFF PASS langur_bev: 29 passed``; setup 0 ps, hold +2.2 ps,
       record 23 of 23
   * - own checks, four at a time
     - 54 min
     - 9 of 10 pass; ``make check-sram-clocks`` fails (row buffer 18.9
       and 22.1 ps)

::

    SIGNOFF PASS langur_stripe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS langur_bev: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: some steps failed
    wall 17207.28 s

The one failing step is the SRAM clock check on the flow of e4858d7. The
other own checks gave the ninth round's figures again: hold buffers 7.16%
and 5.80%, flat timing setup 0.0 ps and hold +2.2 ps at FF, drops summed
to 2.548% and 2.525% at 1.25 times full load, 91.42 mW of standard cells
at full load with parking at 52.15% and idle at 3.01%, every SRAM enabled
exactly on its accesses, and the static drop of both levels 1.937% and
1.922% at 1.25 times the power.

The clone has no specification folder beside it, so the lock check had
nothing to compare and stood not applicable there. It passes in the
project's own checkout. ``make handoff`` then ran in the same clone on
those two layouts and ended ``handoff-check: PASS``, with 0 parasitic
objects not found in every view session of both levels, the partition's
GDS merged four times into the top's, and the parasitics traced to the
sign-off runs of the base layouts. On bev-route-16f two of its eight checks
had failed.

The testbench's surviving mutants
---------------------------------

Sign-off's mutation runs had left 14 survivors over both levels. The
``mbist`` run now places the SRAM models' read fault in every SRAM
(``+sram_fault=u_ram``) and expects all 32 ``MBIST_FAIL`` bits, and names
the SRAM behind any wrong bit. Applied by hand to a copy of the RTL, each
survivor was run through all 12 bench runs. Two fail now, the ``second_op``
register of a line buffer engine inverted and that of a window bank engine
stuck at 1, and the unchanged RTL passes every run (30.9 s of CPU time in
all). The other twelve change nothing at the block's ports in any run, and
sign-off's design check bars a bench that looks inside the design. They
are listed with their reasons in the verification plan's known weaknesses.
Sign-off's own draw agrees: on bev-route-17e the top's control mutants
went from 15 to 16 of 20 caught, and ``signoff run
signoff/langur_stripe.toml --only mutants`` at commit 9588928 caught 29 of
30 and 17 of 20 in the partition, against 28 and 17 before.
