make signoff from a clean checkout
==================================

``make signoff FLOW_CORES=8`` ran as one command on a clean clone of commit
baa2639, with an empty build folder (run signoff-clean-1). Another flow run
shared the machine for most of it, so its times are long.

- ``make layout``: the partition from synthesis to GDS with its change stage
  and views, then the top from synthesis to GDS on those views, in 130
  minutes. Both levels routed with no router violation.
- ``signoff run signoff/langur_stripe.toml``: SIGNOFF FAIL, 23 checks
  passed. Misses: routing and drc (one M4 spacing spot between VDD and
  ``u_line_buffer/line0_rdata[93]`` at (163.6, 5.6) um), slack (hold
  -0.009 ps at FF on ``cmd_data[17]``), clocks (67.7 ps at TT on one pin)
  and electrical (48 pins over 320 ps at SS, up to 354.8 ps, on the line
  buffer's read data). Static drop, power, lvs, equiv, rtl, gatesim,
  coverage and mutants pass.
- ``signoff run signoff/langur_bev.toml``: SIGNOFF FAIL, 24 checks passed,
  on that partition's views. It read the pending rows of the run before
  (bev-route-3), so the macros and port skew rows stood stale and failed.
  Misses: clock slew 89.2 ps at TT (20 pins), static drop 1.937% and
  1.856%, one scan input slew of 407 ps, levels (the partition's own run
  failed) and record (cell area 4,281 um2 against the recorded 4,197).
- The own checks ran after both: check-targets passes at both levels
  (hold buffers 5.23% and 7.71%), scan inputs and gatesim pass, power ratios
  pass (idle 2.81%, parking 51.82%, no SRAM enabled where a run forbids it);
  SRAM clock leads fail (partition 4 of 6, the line buffers at 18.8 and
  20.0 ps; top 4 of 8), flat timing fails (setup -6.5 ps at SS func, hold
  -6.0 ps at FF) and the total drop fails on VDD (3.105% at 1.25 times full
  load; VSS 2.964%).
- The whole command took 263 minutes and ended ``make signoff: some steps
  failed``.

The partition's synthesis is the same as that of run stripe-route-5 (55,790
cells), but stripe-route-5 was built from the clock tree on with the flow of
commit 656c537 on run stripe-route-3's placement, which an older flow made.
From synthesis, the flow of baa2639 at eight threads gives a partition with
61,041 cells in its final netlist against 61,094, and the misses above. The
signed-off partition is therefore a layout that the current flow does not
rebuild from synthesis alone; a partition run from synthesis that signs
off is still to come.
