# Langur-BEV

Langur-BEV is the recurrent bird's-eye-view feature aligner of an automotive
vision SoC. Each frame it warps the previous 192 x 192 hidden-state grid by
the ego pose with a bilinear gather, and fuses the result with the current
BEV features in a convolutional GRU cell with INT8 weights. It is one top
level, `langur_bev`, and four copies of one hardened partition,
`langur_stripe`, in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V, 100 C).

![Routed top level with its four partitions (M3 in green, SRAMs in red, rows in blue)](runs/langur_bev_small.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst). The review table is
[doc/design_review.rst](doc/design_review.rst), the verification plan
[doc/verification.rst](doc/verification.rst) and the notes for the SoC team
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Tools

You need the installed `signoff` command, which is the project's sign-off,
and OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD,
Yosys with `read_slang`, Verilator, KLayout and Python 3 with NumPy.
`scripts/install_tools.sh` installs what is missing from the package
registries and checks the rest.

## Test command

    bash .ci/run

It runs the model's own tests, holds the committed vectors to the model, runs
`signoff run signoff/langur_bev.toml --only lock,design,bench,mutants,coverage`
and the partition's coverage, places the partition through global placement
with its placement, floorplan and grid via checks and their self-tests,
and runs `signoff run --early` on both levels.
It ends with a line `ci: N passed, M failed`.

## Make targets

| Target | What it does |
| --- | --- |
| `make model` | regenerates the test vectors in `tests/cases` |
| `make model-test`, `make check-vectors` | the reference model's own tests, and the committed vectors against the model |
| `make sim TEST=workload` | one testbench run under Verilator in `build/sim` |
| `make sim-all` | every testbench run, two at a time with `-j2`, with the CPU time of each |
| `make signoff` | the partition to GDS and its sign-off, its hand-off views, the top to GDS on those views and its sign-off, then the project's own checks, each step even when one before it failed |
| `make signoff-stripe`, `make signoff-bev` | `signoff` on the partition or the top |
| `make own-checks` | the project's own checks on both levels |
| `make layout-stripe` | the partition to GDS with its change stage |
| `make layout-bev` | the top to GDS with its bump feed points, change stage and clock leaf split, on the partition's hand-off views |
| `make stripe-synth`, `stripe-floorplan`, `stripe-place`, `stripe-cts`, `stripe-grt`, `stripe-route`, `stripe-eco`, `stripe-finish` | the partition to one stage |
| `make stripe-views STRIPE_VIEW_SOURCE=3_place` | the partition's LEF and Liberty from one stage in its results folder, one corner a session |
| `make bev-synth`, `bev-floorplan`, `bev-place`, `bev-cts`, `bev-grt`, `bev-route`, `bev-eco`, `bev-leaf`, `bev-finish` | the top to one stage (`bev-leaf` splits the clock leaves that the change stage's extraction reads over 60 ps of slew at SS, and routes them again) |
| `make bev-power-sources` | the top's bump feed points in `signoff/langur_bev.sources.toml` |
| `make check-targets` | SLVT share, hold-buffer share, gated flops, plain flops only in synchronizers, and the partition's final utilization against 56% |
| `make check-sram-clocks` | each SRAM's clock lead over its input registers at FF, read at its clock pin |
| `make check-targets-selftest`, `make check-sram-clocks-selftest` | each of these two checks failing on a bad input |
| `make check-grid-vias` | every crossing of a cell rail and an M5 strap of one supply net, at both levels, has its full via stack |
| `make check-grid-vias-selftest` | the grid via check failing on the placed partition with two via stacks a net cut short |
| `make check-scan-inputs` | the partition's scan inputs, and the outputs of the top's lockup latches, reach only scan multiplexers that `scan_en` selects, or a partition's scan input |
| `make gatesim` | scan shift, four-state reset and memory BIST on the netlists, with the top's reset synchronizer outputs and root clock gate enables watched during shift |
| `make gatesim-selftest` | each gate-level check failing on a bad netlist, cell library or run |
| `make flat-timing` | flat timing of the top over its four partitions, both modes, slow and fast corners; it judges the paths between registers and reports the port paths, whose budgets sign-off judges |
| `make power-ratios` | idle and parking power against full load, by level and group, and no SRAM enabled while idle or in a stopped stripe |
| `make sram-enables` | every SRAM's enables in the workload and parking runs against the accesses that the schedule needs |
| `make power-selftest` | the SRAM enable check and the power script's activity check failing on bad inputs |
| `make ir-static` | the project's own static drop of both levels at full and partial load, added and judged at 1.25 times full load, with drop maps, on the activity that `make power-ratios` writes (run it without `-j`) |
| `make ir-selftest` | the drop sum and the drop session failing on bad inputs |
| `make drop-total` | the sign-off runs' static drops of both levels, added |
| `make checks-selftest` | the flat timing, power, drop total and scan input checks failing on bad inputs |
| `make handoff-stripe`, `make handoff-bev` | one level's hand-off views under `build/handoff/<level>` |
| `make handoff` | the hand-off views of both levels and their manifest, then `make handoff-check` |
| `make handoff-check` | the abstracts against the layouts, the partition inside the top, the view sessions, the sign-off runs, the manifest and the views that the top reads |
| `make handoff-check-selftest` | each hand-off check failing on a bad input |
| `make handoff-images` | pictures of both levels in `build/handoff`, the top with the partitions' routed layouts |
| `make layout-images` | the pictures of both finished levels in `runs/` |
| `make ci-place`, `make check-floorplan` | the partition through global placement with its constraint checks, then the placed partition and its settings against the floorplan, the outline and the scan rules |
| `make check-floorplan-selftest` | the floorplan check failing on bad settings and on the old outline |
| `make bev-check-floorplan`, `make bev-check-place` | the top's floorplan against its design, and its constraints, macros and supplies on that floorplan |
| `make ci-early-stripe`, `make ci-early-top` | `signoff run --early` on the placed partition and on the top's synthesized netlist |

The top's flow and its sign-off read the partition's hand-off views in
`build/handoff/langur_stripe`, which `make handoff-stripe` writes from the
partition's finished layout and its sign-off extraction. Run
`make layout-stripe`, `make signoff-stripe` and `make handoff-stripe` before
`make layout-bev`, as `make signoff` does. CI synthesizes the top on the
placed partition's views from `make stripe-views` instead.

## Status

Release 1.1 is this commit's design: release 1.0 with the read-only
register `FRAME_CYCLES` (0x005) and, after each `START` or `MBIST`, a
hold of the register FIFO's read pointer as `reg_clk` sees it until
`STATUS` can show the run, so that one
`STATUS` read with `PENDING`, `BUSY` and `MBIST_BUSY` at 0 means that the
run has ended ([runs/status_hold.rst](runs/status_hold.rst)). Its top is
laid out from the RTL on release 1.0's partition and signed off:
`signoff run signoff/langur_bev.toml` ended `SIGNOFF PASS langur_bev:
29 passed` on run bev-leaf-3. No `--release` run has been made
of it. The figures below come from commit d5e3624's flow to the change
stage and commit c74831c's clock leaf split
([runs/clock_repeater_chains.rst](runs/clock_repeater_chains.rst),
[runs/clock_leaf_split.rst](runs/clock_leaf_split.rst)).

- RTL and bench: the sweep in `+test=regs +status_order` fails on the
  RTL without the hold (6 reads of 0x004) and passes on this RTL. Dry runs
  of `.ci/run` on clean clones of commits 1172519, 782ccfe, cb96a30 and
  d823fe0 with an empty HOME ended `ci: 12 passed, 0 failed` (d823fe0's in
  about 33 minutes); the commit that records this changes only the README.
- The partition (run stripe-clean-18, `make layout-stripe` at eight
  threads) is release 1.0's partition again, wire length 346,855 um, and
  `make signoff-stripe` ended `SIGNOFF PASS langur_stripe: 29 passed`
  (setup +8.5 ps, hold +3.6 ps).
- The top is run bev-leaf-3 on run bev-clean-23. bev-clean-23 is
  d5e3624's flow from the clock tree on, at eight threads, on the
  placement that `make layout-bev` made from an empty build folder at
  782ccfe, on stripe-clean-18's hand-off views; its clock repeaters no
  longer stack in chains beside their loads. Its sign-off failed only
  clock slew, 65.7 ps at TT against 60 on one `reg_clk` leaf that the
  router had wired as a chain on M2 and M3. bev-leaf-3 is `make bev-leaf
  FLOW_CORES=12` on its routed database after the change stage: that leaf
  split in two, the changed nets routed again beside the routed ones with
  0 router violations after five passes, then the final layout.
  `signoff run signoff/langur_bev.toml --record -j 8` on it ended
  `SIGNOFF PASS langur_bev: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record` in 71 minutes, and wrote its figures to
  `runs/signoff.csv`: setup 0 ps (a
  lockup latch's borrowed time), hold +2.6 ps at FF in both modes, clock
  slew 42.5 ps at TT (0 of 4,852 pins over 60), port skew 26.1 ps at SS
  and 28.4 ps at FF (0 of 465 over), static drop 1.526% on VDD and 1.449%
  on VSS, 0 router and drc violations, lvs passes, mutants 26 of 30 and 16
  of 20, coverage 100% of lines and 98.824% of branches.
- All ten of the project's own checks pass on bev-leaf-3: hold buffers
  are 6.06% of the top's cells, SLVT 1.71%, gated flops 91.13%; SRAM
  clock leads 6 of 6 and 8 of 8; idle 3.45% and parking 52.19% of full
  load; static drop passes; drop total 2.548% and 2.525% at 1.25 times
  full load; flat timing setup 0.0 ps at SS (a lockup latch) and +29.4 ps
  at FF, hold +4.7 ps at SS and +2.6 ps at FF between registers. `make
  handoff` ended `handoff-check: PASS`.

Release 1.0 is named by its build's commit, a76e8c0 (the record is commit
6256162, [runs/release_1_0.rst](runs/release_1_0.rst)). `FRAME_CYCLES` was
first made as an ECO on release 1.0's routed top and signed off on run
bev-eco-7 ([runs/frame_cycles_eco.rst](runs/frame_cycles_eco.rst)). Its
patch `eco/frame_cycles.patch`, its scripts in `eco/`, their make rules
`eco/frame_cycles.mk` and the sign-off configuration
`signoff/langur_bev_eco.toml` stay in the tree, but this build and CI do
not use them. They run at commit dfff8a8.

The RTL was frozen at commit f86f910 (see the specification's RTL freeze),
and each later change has its run record. Both levels stand in the
specification's outline (218.70 x 146.61 um for the partition, 442.908 x
389.34 um for the top). Release 1.0's figures come from one `make
signoff`, then `make handoff`, then `signoff run signoff/<level>.toml
--release` at both levels, on a clean clone of a76e8c0 (runs
stripe-clean-15 and bev-clean-18), which rebuilt the layouts
stripe-route-13 and bev-route-17e byte for byte.

- The partition is signed off with the release bars: `SIGNOFF PASS
  langur_stripe: 29 passed`, with setup +8.5 ps, hold +3.6 ps, port skew
  29.4 ps, clock slew 31.5 ps at TT and static drop 0.571% against 0.6%.
- The top is signed off with the release bars, on the partition's
  hand-off views: `SIGNOFF PASS langur_bev: 30 passed`, with setup 0 ps (a
  lockup latch's borrowed time) and hold +2.5 ps at three corners in both
  modes, port skew 28.5 ps at SS and 32.3 ps at FF (0 of 465 over), clock
  slew 44.6 ps at TT, data slew 300.9 ps at SS, static drop 1.527% on VDD
  and 1.449% on VSS against 1.8%, 0 router and drc violations, and the
  levels check on the partition's signed-off views.
- All ten of the project's own checks passed in that `make signoff`, which
  took 256 minutes and ended with status 0, and `make handoff` ended
  `handoff-check: PASS`.

The table below is release 1.0's, for which `signoff/pending` held
nothing. The targets that `signoff` does not measure are
judged by the project's own scripts ([runs/signoff.rst](runs/signoff.rst)).
Figures that rest on the SRAMs' abstract, typical-only views (SRAM power,
arcs through an SRAM, and the hand-off timing views) are estimates, as the
integration notes say.

| Target | Limit | Measured in release 1.0 | Source |
| --- | --- | --- | --- |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks | `signoff run signoff/langur_stripe.toml --release` |
| Partition setup and hold (3 corners, both modes) | no negative slack | setup +8.5 ps, hold +3.6 ps | partition sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | `signoff run signoff/langur_bev.toml --release` |
| Top setup and hold (sign-off) | no negative slack | setup 0 ps, hold +2.5 ps | top sign-off |
| Port clock skew | 47.15 ps | partition 29.4 ps; top 32.3 ps at FF (0 of 465 over) | both sign-offs |
| Clock slew (TT) | 60 ps | partition 31.5 ps; top 44.6 ps | both sign-offs |
| Data slew | 320 ps | partition 241.5 ps at SS; top 300.9 ps at SS | both sign-offs |
| Routing, DRC, LVS | clean | 0 router violations, drc and lvs pass at both levels | both sign-offs |
| Static drop, partition | 0.6% | 0.512% VDD, 0.571% VSS | partition sign-off |
| Static drop, top | 1.8% | 1.527% VDD, 1.449% VSS from the bumps | top sign-off |
| Total static drop at 1.25 x full load | 3% a rail | 1.937% VDD, 1.922% VSS (partial load 1.886% and 1.869%); sign-off's drops added, 2.548% and 2.525% | `make ir-static`, `make drop-total` |
| Partition power, full load (TT) | | 53.95 mW (sign-off) | partition sign-off |
| Block standard-cell power, full load (TT) | | 91.43 mW (186.93 mW with the SRAMs' Liberty power, an estimate) | `make power-ratios` |
| Lane-cycles a cell | at most 10,240 | 10,053 (418.86 cycles a cell, 24 lanes), from the first to the last `hnew` beat of the 4-row workload frame | bench `+test=workload` |
| Frame time | at most 5.6 ms | 3.64 ms, that rate extrapolated to the 9,216 cells of a frame | from the same run |
| Idle and parking power | 15% and 65% of full load | idle 3.01%, parking 52.15% of 91.43 mW | `make power-ratios` |
| No SRAM enabled without an access | none | each of the 32 SRAMs enabled exactly on its needed accesses in the workload and parking runs | `make sram-enables` |
| SLVT share | at most 25% | partition 0.22%, top 1.37% | `make check-targets` |
| Hold-buffer share | under 8% | partition 7.16%, top 5.93% | `make check-targets` |
| Flops behind clock gates | at least 90% | partition 90.19%, top 91.22% (42 plain synchronizer flops counted) | `make check-targets` |
| Partition utilization | 56% within half a point | 56.20% final | `make check-targets` |
| Cell rails with their via stacks to the M5 straps | every crossing | partition 7,274 VDD and 7,245 VSS, top 21,363 and 21,199 crossings, none without | `make check-grid-vias` |
| SRAM clock lead at FF | at least 25 ps | partition 6 of 6 (44.7 to 80.5 ps); top 8 of 8 (row buffer 35.4 and 38.8 ps, weight store 60.8 to 103.0 ps) | `make check-sram-clocks` |
| Scan shift, reset, memory BIST on the final netlists | pass | pass: 8 partition chains (1,074 to 1,080 flops) and 9 top chains (longest 4,834 flops), 15 reset synchronizer outputs and root gate enables held during shift, every control output known 84 cycles after reset, BIST reporting exactly the faulted bits | `make gatesim` |
| Scan inputs reach only scan multiplexers (func false path) | every bit | pass | `make check-scan-inputs` |
| Flat timing of the block (paths between registers) | no negative slack | setup 0.0 ps at SS (a lockup latch) and +13.7 ps at FF, hold +6.3 ps at SS and +2.5 ps at FF, +11.7 ps across the partitions' pins | `make flat-timing FLAT_SOURCE=signoff` |
| Mutants | 85% all, 70% control | partition 29 of 30 and 17 of 20; top 26 of 30 and 16 of 20; the 12 survivors of both levels change no port in any run (see the verification plan's known weaknesses) | both sign-offs |
| Coverage (lines, branches) | 90% | partition 100% and 100%; top 100% and 99.39% | both sign-offs |
| Partition outline and size | 31,700 to 32,400 um2 | 218.70 x 146.61 um (32,064 um2), 55,790 cells from synthesis, 8,732 um2 of cells | partition sign-off |
| Top outline | at most 174,500 um2 | 442.908 x 389.34 um (172,442 um2), 4,212.5 um2 of cells | top sign-off |
| Hand-off views | both levels, checked | 22 files: GDS (the top with the partition merged), LEF, Liberty at SS, TT and FF, netlist, SPEF, func and shift SDC; `handoff-check: PASS` | `make handoff` |

The drop maps of both levels at full load are in
[runs/static_ir.rst](runs/static_ir.rst).

Closed: the specification, the reference model and vectors, the RTL of both
levels at full size, the testbench with mutants and coverage in CI,
constraints for both modes with the top's `func` false paths from its
lockup latches, with their proof (`make check-scan-inputs`), scan with
buffered ports, repeaters and lockup latches at both levels, clock trees
with repeated long wires at the top, SRAM clocks with their own repeaters
and the registers that drive them behind delay cells where they clock too
early, root gate enables, partition clock offsets and port registers
balanced against the clock's mean in the flow and again in the change
stage, routing and GDS of both levels, the power grids with every rail via
in place, the top's supply pins and bump grid, both levels signed off in
the specification's outline with every own check met, `make signoff` and
`make handoff` as one command each from a clean checkout, the hand-off
views of both levels, release 1.0, and release 1.1's RTL, bench and
documents with its layout signed off at both levels.

Open: the `--release` sign-off runs of release 1.1 and its release record.
Known weaknesses that stay: the 12 mutant
survivors that change no port (the verification plan lists them), the SRAM
figures that rest on abstract typical-only models, the saturation run,
which runs by hand only (32 minutes), and the bench's 150 s of runs, over
the 40 s that keep gate-level runs and mutants short, of which the STATUS
order sweep takes 60 s. The change stage's end-of-round worst slack of
-1,661 ps is a stale stored required time of OpenSTA, not a path
([runs/change_stage_worst_slack.rst](runs/change_stage_worst_slack.rst)).
