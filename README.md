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
and runs `signoff run --early` on both levels. It ends with a line
`ci: N passed, M failed`.

## Make targets

| Target | What it does |
| --- | --- |
| `make model` | regenerates the test vectors in `tests/cases` |
| `make model-test`, `make check-vectors` | the reference model's own tests, and the committed vectors against the model |
| `make sim TEST=workload` | one testbench run under Verilator in `build/sim` |
| `make sim-all` | every testbench run, two at a time with `-j2`, with the CPU time of each |
| `make signoff` | the partition to GDS and its sign-off, its hand-off views, the top to GDS on those views and its sign-off, then the project's own checks (`make own-checks`), each step even when one before it failed |
| `make signoff-stripe`, `make signoff-bev` | `signoff` on one level |
| `make layout-stripe` | the partition to GDS with its change stage |
| `make layout-bev` | the top to GDS with its bump feed points and change stage, on the partition's hand-off views |
| `make stripe-synth`, `stripe-floorplan`, `stripe-place`, `stripe-cts`, `stripe-grt`, `stripe-route`, `stripe-eco`, `stripe-finish` | the partition to one stage |
| `make stripe-views STRIPE_VIEW_SOURCE=3_place` | the partition's LEF and Liberty from one stage in its results folder, one corner a session |
| `make bev-synth`, `bev-floorplan`, `bev-place`, `bev-cts`, `bev-grt`, `bev-route`, `bev-eco`, `bev-finish` | the top to one stage |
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

The figures below come from the layouts stripe-route-13 (the flow of
commit 7914fe2, rebuilt byte for byte by `make signoff` at commit e4858d7
as run stripe-clean-14) and bev-route-17e (the flow of commit 77ac20e with
the change stage of commit 9588928), and were recorded at the commit that
carries this text. The runs are named in [runs/README.rst](runs/README.rst),
and this round's record is
[runs/sequencer_delays_and_one_command.rst](runs/sequencer_delays_and_one_command.rst).

The RTL is frozen at commit f86f910 (see the specification's RTL freeze).
Both levels stand in the specification's outline (218.70 x 146.61 um for
the partition, 442.908 x 389.34 um for the top).

- The partition is signed off. Run stripe-route-13, `signoff run
  signoff/langur_stripe.toml -j 7 --record`: `SIGNOFF PASS langur_stripe:
  28 passed`, with setup +8.5 ps, hold +3.6 ps, port skew 29.4 ps, clock
  slew 31.5 ps at TT and static drop 0.571% against 0.6%. `make signoff`
  from a clean clone of commit e4858d7 rebuilt it byte for byte and signed
  it off again (run stripe-clean-14).
- The top is signed off. Run bev-route-17e, built on stripe-route-13's
  hand-off views, `signoff run signoff/langur_bev.toml -D variant=s18e -j
  6`: `SIGNOFF PASS langur_bev: 30 passed`, with setup 0 ps (a lockup
  latch's borrowed time) and hold +2.5 ps at three corners in both modes,
  port skew 28.5 ps at SS and 32.3 ps at FF (0 of 465 over), clock slew
  44.6 ps at TT, data slew 300.9 ps at SS, static drop 1.527% on VDD and
  1.449% on VSS against 1.8%, 0 router and drc violations, and the levels
  check on the partition's signed-off views.

`signoff/pending` is empty: no own check misses on these two layouts. The
targets that `signoff` does not measure are judged by the project's own
scripts ([runs/signoff.rst](runs/signoff.rst)). Where a row names
bev-route-16f, that check was not run again on bev-route-17e, which has
the same logic, grid and partitions and differs in the row buffer's clock
tree and 25 more swaps. That is the static drop of both levels at 1.25
times full load (`make ir-static`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | stripe-route-13, stripe-clean-14 |
| Partition setup and hold (3 corners, both modes) | no negative slack | setup +8.5 ps, hold +3.6 ps | stripe-route-13 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | bev-route-17e |
| Top setup and hold (sign-off) | no negative slack | setup 0 ps, hold +2.5 ps | bev-route-17e |
| Port clock skew | 47.15 ps | partition 29.4 ps; top 32.3 ps at FF (0 of 465 over) | stripe-route-13, bev-route-17e |
| Clock slew (TT) | 60 ps | partition 31.5 ps; top 44.6 ps | stripe-route-13, bev-route-17e |
| Data slew | 320 ps | partition 241.5 ps at SS; top 300.9 ps at SS | stripe-route-13, bev-route-17e |
| Routing, DRC, LVS | clean | partition clean; top 0 router violations, drc and lvs pass | stripe-route-13, bev-route-17e |
| Static drop, partition | 0.6% | 0.512% VDD, 0.571% VSS | stripe-route-13 |
| Static drop, top | 1.8% | 1.527% VDD, 1.449% VSS from the bumps | bev-route-17e |
| Total static drop at 1.25 x full load | 3% a rail | 1.937% VDD, 1.922% VSS (partial load 1.886% and 1.869%) on stripe-route-13 and bev-route-16f; sign-off's drops added, 2.548% and 2.525% on stripe-route-13 and bev-route-17e | `make ir-static`, `make drop-total` |
| Partition power, full load (TT) | | 53.95 mW (sign-off) | stripe-route-13 |
| Block standard-cell power, full load (TT) | | 91.43 mW (186.93 mW with the SRAMs' Liberty power) | `make power-ratios` on stripe-route-13 and bev-route-17e |
| Lane-cycles a cell | at most 10,240 | 10,053 (418.86 cycles, 24 lanes) | bench `+test=workload` |
| Frame time | at most 5.6 ms | 3.64 ms | from the same run |
| Idle and parking power | 15% and 65% of full load | idle 3.01%, parking 52.15% of 91.43 mW | `make power-ratios` on stripe-route-13 and bev-route-17e |
| No SRAM enabled without an access | none | each of the 32 SRAMs enabled exactly on its needed accesses in the workload and parking runs | `make sram-enables` on the RTL, in bev-clean-17's own checks |
| SLVT share | at most 25% | partition 0.22%, top 1.37% | `make check-targets` on stripe-route-13 and bev-route-17e |
| Hold-buffer share | under 8% | partition 7.16%, top 5.93% | `make check-targets` |
| Flops behind clock gates | at least 90% | partition 90.19%, top 91.22% (42 plain synchronizer flops counted) | `make check-targets` |
| Partition utilization | 56% within half a point | 56.20% final | `make check-targets` |
| Cell rails with their via stacks to the M5 straps | every crossing | partition 7,274 VDD and 7,245 VSS, top 21,363 and 21,199 crossings, none without | `make check-grid-vias` on stripe-route-13 and bev-route-17e |
| SRAM clock lead at FF | at least 25 ps | partition 6 of 6 (44.7 to 80.5 ps); top 8 of 8 (row buffer 35.4 and 38.8 ps, weight store 60.8 to 103.0 ps) | `make check-sram-clocks` on stripe-route-13 and bev-route-17e |
| Scan shift, reset, memory BIST on the final netlists | pass | pass: 8 partition chains (1,074 to 1,080 flops) and 9 top chains (longest 4,834 flops, 19,417 shift cycles), 15 reset synchronizer outputs and root gate enables held during shift, every control output known 84 cycles after reset, BIST done 2,587 cycles after its command and reporting exactly the faulted bits | `make gatesim` on stripe-route-13 and bev-route-17e |
| Scan inputs reach only scan multiplexers (func false path) | every bit | pass | `make check-scan-inputs` on stripe-route-13 and bev-route-17e |
| Flat timing of the block (paths between registers) | no negative slack | setup 0.0 ps at SS (a lockup latch) and +13.7 ps at FF, hold +6.3 ps at SS and +2.5 ps at FF, +11.7 ps across the partitions' pins | `make flat-timing FLAT_SOURCE=signoff` on stripe-route-13 and bev-route-17e |
| Mutants | 85% all, 70% control | partition 29 of 30 and 17 of 20; top 26 of 30 and 16 of 20; the 12 survivors of both levels change no port in any run (see the verification plan's known weaknesses) | `signoff run signoff/langur_stripe.toml --only mutants` at commit 9588928, bev-route-17e |
| Coverage (lines, branches) | 90% | partition 100% and 100%; top 100% and 99.39% | stripe-route-13, bev-route-17e |
| Partition outline and size | 31,700 to 32,400 um2 | 218.70 x 146.61 um (32,064 um2), 55,790 cells from synthesis, 8,732 um2 of cells | stripe-route-13 |
| Top outline | at most 174,500 um2 | 442.908 x 389.34 um (172,442 um2), 4,212.5 um2 of cells | bev-route-17e |

`make signoff` ran once as one command from a clean clone of commit
e4858d7 with an empty build folder (runs stripe-clean-14 and bev-clean-17,
[runs/sequencer_delays_and_one_command.rst](runs/sequencer_delays_and_one_command.rst)).
It rebuilt stripe-route-13 byte for byte, and bev-route-16f with the
renamed clock gate clones, and both levels ended `SIGNOFF PASS`. Nine of
the ten own checks passed. The row buffer's SRAM clock lead failed on that
layout (18.9 and 22.1 ps), as expected from the flow of that commit, so
the command ended `make signoff: some steps failed` after 287 minutes.
`make handoff` on those two layouts then passed every hand-off check. The
flow that closes the SRAM lead (bev-route-17e) came after, and has not run
as one command.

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
the specification's outline with every own check met, and the partition's
hand-off views.

Open: `make signoff` and `make handoff` from a clean checkout on the flow
that built bev-route-17e, and the release.
