# Langur-BEV

Langur-BEV is the recurrent bird's-eye-view feature aligner of an automotive
vision SoC. Each frame it warps the previous 192 x 192 hidden-state grid by
the ego pose with a bilinear gather, and fuses the result with the current
BEV features in a convolutional GRU cell with INT8 weights. It is one top
level, `langur_bev`, and four copies of one hardened partition,
`langur_stripe`, in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V, 100 C).

![Routed partition](runs/langur_stripe_route.png)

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
`signoff run signoff/langur_bev.toml --only lock,design,bench,mutants`,
places the partition through global placement with its placement and
floorplan checks, and runs `signoff run --early` on both levels. It ends with
a line `ci: N passed, M failed`.

## Make targets

| Target | What it does |
| --- | --- |
| `make model` | regenerates the test vectors in `tests/cases` |
| `make model-test`, `make check-vectors` | the reference model's own tests, and the committed vectors against the model |
| `make sim TEST=workload` | one testbench run under Verilator in `build/sim` |
| `make signoff` | both levels to GDS, `signoff` on each, then the project's own checks |
| `make layout` | the partition to GDS with its change stage and views, then the top to GDS with its change stage |
| `make stripe-place`, `stripe-cts`, `stripe-grt`, `stripe-route`, `stripe-eco`, `stripe-finish` | the partition to one stage |
| `make stripe-views STRIPE_VIEW_SOURCE=6_final` | the partition's LEF and Liberty for the top, one corner a session |
| `make bev-place`, `bev-cts`, `bev-grt`, `bev-route`, `bev-eco`, `bev-finish` | the top to one stage |
| `make check-targets`, `make check-sram-clocks` | SLVT share, hold-buffer share, gated flops, utilization and the SRAM clock lead |
| `make check-scan-inputs` | the partition's scan inputs, and the outputs of the top's lockup latches, reach only scan multiplexers that `scan_en` selects, or a partition's scan input |
| `make gatesim` | scan shift, four-state reset and memory BIST on the netlists |
| `make flat-timing`, `make power-ratios`, `make drop-total` | flat timing over the hierarchy, idle and parking power, and the total static drop |
| `make handoff-stripe`, `make handoff` | the hand-off views under `build/handoff` |
| `make layout-images` | the pictures of both finished levels in `runs/` |
| `make ci-place`, `make check-floorplan` | the CI flow steps |

The hand-off views of the partition are `langur_stripe.lef` and
`langur_stripe_{slow,fast,typical}.lib` in the partition's results folder,
written by `make stripe-views` from the finished layout.

## Status

The RTL is frozen at commit f86f910 (see the specification's RTL freeze).

The partition is signed off. Its layout is run stripe-route-5 (flow of
commit 656c537, frozen RTL), and `signoff run signoff/langur_stripe.toml
--record` at commit 656c537 ends `SIGNOFF PASS`: slack at three
corners in both modes (setup +2.6 ps, hold +2.3 ps), clocks (slew 57.2 ps,
port skew 31.3 ps), static drop (0.558% against 0.6%), electrical, drc,
lvs, equiv, rtl, gatesim, coverage, mutants and power (53.74 mW).

The top is not signed off. Its layout is run bev-route-5 (flow of commit
c0d74aa), built from synthesis on stripe-route-5's views, and `signoff run
signoff/langur_bev.toml --record` at commit c0d74aa ends `SIGNOFF OPEN` with 28 checks passed and only clocks open. It
passes slack at three corners in both modes (setup +1.7 ps, hold
+3.1 ps), static drop from the bumps (1.355% VDD, 1.640% VSS against
1.8%), electrical, macros, levels, drc, lvs, routing, equiv, rtl, gatesim,
coverage, mutants, power and the throughput goals. It misses its clock
checks: clock slew at TT (93.4 ps on 52 pins, on leaves that the flow's leaf
splitter passed over and two MBIST leaves whose buffers stand 40 um from
their registers) and one port register (`reset_out_n`, 72.8 ps from the
clock's mean at SS, on such a leaf).

Every miss is listed with its figure in `signoff/pending`, and the targets
that `signoff` does not measure are judged by the project's own scripts
([runs/signoff.rst](runs/signoff.rst)). The figures come from the runs
named in [runs/README.rst](runs/README.rst); the records of this round are
in [runs/top_grid_and_views.rst](runs/top_grid_and_views.rst) and
[runs/clean_signoff.rst](runs/clean_signoff.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | stripe-route-5 |
| Partition setup and hold (3 corners, both modes) | no negative slack | setup +2.6 ps, hold +2.3 ps | stripe-route-5 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, clocks open | bev-route-5 |
| Top setup and hold (sign-off) | no negative slack | setup +1.7 ps, hold +3.1 ps | bev-route-5 |
| Flat timing over the hierarchy (sign-off extraction) | no negative slack | pass: setup +2.7 ps (SS func), +247.5 (SS shift), +110.4 (FF func), +570.1 (FF shift); hold +4.1 ps (SS), +2.3 ps (FF) | `make flat-timing` on bev-route-5 and stripe-route-5 |
| Port clock skew | 47.15 ps | partition 31.3 ps; top 72.8 ps (1 of 465) at SS | both |
| Clock slew (TT) | 60 ps | partition 57.2 ps; top 93.4 ps (52 pins) | both |
| Data slew | 320 ps | both levels within | both |
| Routing, DRC, LVS | clean | partition clean; top clean | both |
| Static drop, partition | 0.6% | 0.558% VDD, 0.522% VSS | stripe-route-5 |
| Static drop, top | 1.8% | 1.355% VDD, 1.640% VSS from the bumps | bev-route-5 |
| Total static drop at 1.25 x full load | 3% a rail | 2.392% VDD, 2.703% VSS | `make drop-total` |
| Partition power, full load (TT) | | 53.74 mW | stripe-route-5 |
| Top power, full load (TT) | | 53.1 mW, the top alone (268.1 mW with the four partitions at 53.74 mW each) | bev-route-5 |
| Lane-cycles a cell | at most 10,240 | 10,053 (418.86 cycles, 24 lanes) | bench `+test=workload` |
| Frame time | at most 5.6 ms | 3.64 ms | from the same run |
| Idle and parking power | 15% and 65% of full load | idle 2.85%, parking 51.85% of 89.88 mW of standard cells | `make power-ratios` on bev-route-5 |
| No SRAM enabled without an access | none while idle or in stopped stripes | none | `make power-ratios` |
| SLVT share | at most 25% | partition 0.23%, top 1.20% | `make check-targets` |
| Hold-buffer share | under 8% | partition 5.27%, top 4.49% | `make check-targets` |
| Flops behind clock gates | at least 90% | partition 90.19%, top 91.22% | `make check-targets` |
| Partition utilization | 56% | 57.70% | `make check-targets` |
| SRAM clock lead at FF | at least 25 ps | partition 4 of 6, top 6 of 8 (the row buffer's two trail by 71.3 and 66.9 ps) | `make check-sram-clocks` |
| Scan shift, reset, memory BIST on the final netlists | pass | pass: 8 partition and 9 top chains, every control output known 84 cycles after reset, BIST reports exactly the faulted bits 27 and 7 | `make gatesim` |
| Mutants | 85% all, 70% control | partition 28 of 30 and 17 of 20 | stripe-route-5 |
| Coverage (lines, branches) | 90% | top 100% and 99.3%, partition 100% and 100% | `signoff --only coverage` in CI |
| Partition outline and size | | 214.812 x 143.91 um, 55,790 cells from synthesis, 8,547 um2 of cells | stripe-route-5 |
| Top outline and size | | 435.132 x 383.94 um, 22,938 cells from synthesis, 4,135 um2 of cells | bev-route-5 |

The own checks (targets, SRAM clocks, scan inputs, gatesim, power ratios,
flat timing, drop total) ran on these two final layouts, stripe-route-5 and
bev-route-5.

`make signoff` ran once as one command from a clean checkout (commit
baa2639, the flow before bev-route-5's): both levels to GDS in 130 minutes,
then both sign-offs and the own checks
([runs/clean_signoff.rst](runs/clean_signoff.rst)). The partition it built
from synthesis does not sign off (routing, drc, slack by 0.009 ps, clock
slew, data slew): the signed-off partition, stripe-route-5, was built from
the clock tree on with the flow of 656c537 on an older run's placement, and
the current flow has not yet rebuilt a partition from synthesis that signs
off.

Closed: the specification, the reference model and vectors, the RTL of both
levels at full size, the testbench with mutants and coverage in CI,
constraints for both modes with the top's `func` false paths from its
lockup latches, with their proof (`make check-scan-inputs`), and the
partitions' early arcs derated from flat timing, scan with buffered ports,
repeaters and lockup latches at both levels, clock trees with the SRAM
clocks, root gate enables, partition clock offsets, earlier input gates at
the top and port registers balanced against the clock's mean in the
partition, routing and GDS of both levels, the ECO stage at both levels, the
top's supply pins and bump grid, the partition's sign-off, flat timing, and
the project's own checks.

Open: each row of `signoff/pending`: the top's clock slew and one port
register, the SRAM clock leads at both levels (the partition's two line
buffers, the top's row buffer); a partition rebuilt from synthesis by the
current flow that signs off, and with it `make signoff` from a clean
checkout ending in pass at both levels.
