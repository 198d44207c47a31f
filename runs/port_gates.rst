Port gates at the mean and release 1.1's top
============================================

Release 1.1's first top (run bev-clean-20, the RTL of commit 6317d48) failed
sign-off on setup into a row buffer SRAM and on the port registers' clock
spread (``status_hold.rst``). This record finds the cause in the flow's
handling of the port units' clock gates, and follows the changed flow to
the laid-out top of commit 9539de0's RTL.

Where the port skew came from
-----------------------------

Scratch timing sessions, not committed, read bev-clean-20's routed database
with its sign-off extraction, and the databases of run bev-hold-1 (the RTL
of 9539de0, flow variant ``hold2``, four threads, to global route) with the
flow's estimates. They gave:

- Sign-off measures the port budgets against the mean clock arrival over
  all the clock's registers. The flow's global-route report times the port
  paths against a fixed reference pin, so its port hold figures
  (-55 to -74 ps at ``hnew_tready``) are not the ones that sign-off judges.
- After the tree, the flow's estimate (with the clock wires on M5) put each
  port group about 1.8 times as far from the mean as sign-off's extraction
  put it after routing (final offset about 0.56 times the estimate plus
  3.5 ps), on both sides of the mean. For the SRAMs' clock pins the
  estimate and the final figure agreed.
- Release 1.0's flow moved the feature input's clock gate 65 ps earlier, a
  shift read off release 1.0's tree. On the new netlists the tree below that
  gate came out 56 ps faster, so the feature input's port registers stood
  87 ps (bev-clean-20) and 143 ps (bev-hold-1) before the mean in the flow's
  reading, and 37 ps before it at sign-off on bev-clean-20, with the state
  input's 75 ps before it. The row buffer SRAMs, which the flow clocks
  ahead of the feature input's registers that feed them, took their clock
  240 to 270 ps before the mean, and the core reset, whose path through a
  hold buffer on the reset trunk was 580 ps long, missed the SRAM enable by
  41.1 ps.
- The output collector's port registers stood 43 to 51 ps after the mean
  at sign-off, and the input hold misses at ``hnew_tready`` followed.
- A few port registers stood alone: the core reset synchronizer and
  ``u_register_reset_core/stage1`` early, two weight store registers at
  scan chain ends (``g_copy[2].data_q``) early, and command issue
  (``g_bus[3].data_q``) and output collector (``g_capture``) scan chain
  ends late.

The flow change
---------------

Commit 1172519 moves each input unit's gate by its port registers' mean
offset from the clock's mean, as the flow reads it after the tree, earlier
or later (``flow/langur_bev/port_gates.tcl``). Port registers more than
50 ps early move to a leaf net near the mean, and those with no such leaf
take a chain of ``BUFx4`` delay cells on their clock pins until the flow
reads them less than 30 ps early. Late ones with no leaf net near the mean
may hang one to three nets higher in their branch
(``flow/langur_bev/late_port_registers.tcl``).

The moves of the gates alone were tried on bev-hold-1's placement (run
bev-hold-3, seven threads, from the tree): the feature gate's clock moved
from 864 to 934 ps and the state gate's from 890 to 933 ps, the row buffer
SRAMs came to 152 and 175 ps before the mean against 246 and 269, and the
flow's global-route setup was -3.99 ps against -31.95 ps on bev-hold-1,
with the row buffer enable no longer the worst path. The delay cells and
the moves up the branch were tried on bev-hold-3's tree in a scratch
session: the core reset synchronizer took 4 delay cells and stood 24.9 ps
before the mean, ``u_register_reset_core`` 3 cells (-16 ps), each weight
store register 4 cells (-27 ps); 4 of 6 late scan chain ends moved up two
nets to within -17 to +28 ps, and ``g_bus[3].data_q[5]`` and ``[38]``
(+84 ps) found no net. These runs were lost with their machine before
detailed routing.

The port budgets' reference pin
-------------------------------

The rebuilt layouts of this session start from an empty build folder: the
partition again (run stripe-clean-18, below), then two tops on its views
from the same placement, with the present flow at eight threads (run
bev-clean-21) and with the delay cells and the moves up the branch turned
off at seven threads (``LANGUR_PORT_DELAY_ROUNDS=0 LANGUR_PORT_UP_UM=0``,
run bev-clean-22). Both placed exactly as bev-hold-1 had, and the gates
moved as on bev-hold-3. bev-clean-22's global route read -3.99 ps of setup
in the flow's report, but a scratch session that read its database as
sign-off does, one corner at a time with the modes' constraints read after
the tree, found -104.1 ps of setup at SS on ``feat_tdata[23]`` into
``u_feature_input/port_data[23]``: six hold buffers (three ``HB4xp67`` of
about 109 ps each) stood on that input, 440 ps in all.

The port budgets count from the register nearest the clock's mean, which
the constraints name as the reference pin of each port delay when they are
read. The flow read them at the start of its work on the built tree, before
it split leaves, repeated long clock wires and moved the port gates and
registers. The register it chose then, ``u_weight_store/read_valid``, stood
61 ps before the final tree's mean at FF and 98 ps before it at SS (852.1 ps
against 790.7 ps at FF), so the flow saw every input port's hold about
61 ps short and filled the inputs with hold buffers, which sign-off's
reference, a register at the mean, then charged to setup. OpenSTA cannot
read the constraints a second time once they have named reference pins (a
trial stopped with ``std::runtime_error``). The flow now reads them once,
after the clock pins and gates have moved and just before timing repair
(``LANGUR_SDC_LATE`` in ``flow/common/post_cts.tcl``, set for the top only,
so that the partition's flow stays as it was). bev-clean-21 was stopped in
its global route and run again from the tree with this change.

Run bev-clean-21
----------------

bev-clean-21 is commit 782ccfe's flow from the clock tree on, at eight
threads, on the placement that its own synthesis and placement made from an
empty build folder on the partition's views of stripe-clean-18. ``make
layout-bev FLOW_CORES=8`` at 782ccfe runs the same steps. The partition,
stripe-clean-18, is release 1.0's partition again: wire length 346,855 um,
and ``make signoff-stripe`` ended ``SIGNOFF PASS langur_stripe: 29 passed``
with setup +8.5 ps and hold +3.6 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock tree
     - the port gates moved as on bev-hold-3 (feature input +24.8 ps and
       state input +10.0 ps from the mean afterwards); the core reset
       synchronizer took 4 delay cells (-21.1 ps), ``u_register_reset_core``
       3 (-12.2 ps) and each of the two weight store registers 4 (-22.6 and
       -24.6 ps); 4 late scan chain ends moved up two nets (-12.7 to
       +32.3 ps) and ``u_command_issue/g_bus[3].data_q[5]`` and ``[38]``
       (+86.5 and +87.5 ps) found no net; the port budgets counted from
       ``u_feature_input/port_data[38]``
   * - global route
     - flow: setup -13.51 ps at ``u_clock_control/stripe_enable[0]``, TNS
       -105 ps; read as sign-off does (scratch session, estimated wires):
       setup -13.5 ps at SS, hold -30.7 ps at FF at ``hnew_tready`` into
       ``u_output_collector/hnew_tlast``, 19 port registers over 47.15 ps
       in the estimate, worst +80.5 ps
   * - detailed routing
     - 61 minutes; 132 violations after the 5th pass, 97 after the 10th,
       24 after the 15th, 0 after the 20th; wire length 515,102 um
   * - change stage
     - port rounds from 35 registers over 30 ps late (worst 71.9 ps) to 19
       (worst 46.9 ps); func hold from 120 misses to 69, setup from 53 to
       25; worst hold -14.62 ps, setup -26.08 ps; 365 cells swapped

Sign-off and own checks of bev-clean-21
---------------------------------------

``signoff run signoff/langur_bev.toml --record -j 8`` took 46 minutes and
ended ``SIGNOFF FAIL langur_bev (not signed off): 28 passed; failed:
record; open: slack``:

.. code-block:: none

   fail setup/func/SS: -0.030832 ns (at least 0), hnew_tready to
        u_output_collector/row[5]$_SDFFE_PP0P_/D; 56 of 11762 endpoints miss
   fail hold/func/FF: -0.014783 ns (at least 0), hnew_tready to
        u_output_collector/hnew_tlast$_SDFFE_PN0P_/D; 41 of 11757 endpoints miss
   fail hold/shift/FF: -0.014783 ns (at least 0), the same path
   pass port_skew/func/SS/clk: 0.044975 ns (at most 0.04715),
        u_output_collector/hnew_tdata[27]$_SDFFCE_PN0P_/CLK at 1.272,
        mean 1.227; 0 of 465 port registers over

The port skew, 86.9 ps on bev-clean-20, is met. The record check failed
because ``--record`` wrote the run's figures to ``runs/signoff.csv`` while
a pending row still waited for them.

The misses share ``hnew_tready``'s input buffer and the output collector's
first gates (``_3175_``, ``_3183_``). The setup paths continue through
``OR4x1``, ``NAND2x1`` and ``AND3x1`` with three hold buffers of the flow
(about 100 ps at SS) into ``row``, ``column`` and ``port_final``; the hold
paths are 115 ps long at FF into ``hnew_tlast`` and ``hnew_tdata``. The
port budget counts from the reference register's early latency at FF for
hold (715 ps against a mean of 853 ps) and its late latency at SS for
setup, and no clock path is shared, so the window between the two is
narrow. The change stage had no cell left to swap on either side. A trial
of the change stage (bev-eco2-1) on a copy of the routed database with smaller keep
margins (flow variant ``eco2``, ``LANGUR_ECO_HOLD_KEEP_PS=5
LANGUR_ECO_SETUP_KEEP_PS=10``, 402 swaps) read setup -12.4 ps and hold
-14.4 ps in its own extraction; it was not finished or signed off. The
hold misses need delay cells on the short branches, which only a routed
change with buffers gives.

The project's own checks ran beside the sign-off, so flat timing and the
drop total, which read the sign-off's extraction and report, found them
missing and were run again once it had ended. Results: grid vias pass;
SRAM clock leads pass (6 of 6, 8 of 8); scan inputs pass; gate-level scan
(8 and 9 chains), reset and BIST pass; power ratios pass (idle 3.73%,
parking 52.40% of full load); SRAM enables pass; static drop passes, and
the drop total is 2.548% on VDD and 2.525% on VSS at 1.25 times full load.
Flat timing passes: setup 0.0 ps (a lockup latch) at SS and +34.3 ps at FF,
hold +8.3 ps at SS and +3.6 ps at FF between registers. The target check
fails on the top's hold-buffer share, 11.52% against 8%.
``make handoff`` ended ``handoff-check: PASS``.
