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

The top is not signed off. Its layout is run bev-route-3 (flow of commit
fbaea20, ECO and final stage of 656c537), placed and routed on the views of
the partition's previous run, stripe-route-4, and signed off with those of
stripe-route-5. `signoff run signoff/langur_bev.toml --record` at commit
656c537 ends `SIGNOFF FAIL` with 24 checks passed, slack at three corners
in both modes (setup met, hold +1.9 ps), drc, lvs, routing, equiv, rtl,
gatesim, mutants, power and the throughput goals among them. It misses its
static drop (2.49% and 3.19% against 1.8%), clock slew at TT (239.3 ps on
47 pins, around the root gates' enable registers), one port register 50.9 ps
from the clock's mean, one scan data slew of 484 ps, and the LEF and levels
checks of a partition run it was not placed on.

Every miss is listed with its figure in `signoff/pending`, and the targets
that `signoff` does not measure are judged by the project's own scripts
([runs/signoff.rst](runs/signoff.rst)). The figures come from the runs
named in [runs/README.rst](runs/README.rst); the records of this round are
in [runs/port_skew_and_drop.rst](runs/port_skew_and_drop.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | stripe-route-5 |
| Partition setup and hold (3 corners, both modes) | no negative slack | setup +2.6 ps, hold +2.3 ps | stripe-route-5 |
| Top setup and hold (sign-off) | no negative slack | setup met (a latch borrows), hold +1.9 ps | bev-route-3 |
| Flat timing over the hierarchy (sign-off extraction) | no negative slack | setup -136.3 ps (SS func, a lockup latch into a partition's first scan flop), hold -13.7 ps (SS), -7.1 ps (FF) | `make flat-timing FLAT_SOURCE=signoff` |
| Port clock skew | 47.15 ps | partition 31.3 ps; top 50.9 ps (1 of 465) at SS | both |
| Clock slew (TT) | 60 ps | partition 57.2 ps; top 239.3 ps (47 pins) | both |
| Data slew | 320 ps | partition 247.6 ps; top 484 ps on one scan input net | both |
| Routing, DRC, LVS | clean | clean at both levels | both |
| Static drop, partition | 0.6% | 0.558% VDD, 0.522% VSS | stripe-route-5 |
| Static drop, top | 1.8% | 2.485% VDD, 3.195% VSS from the bumps | bev-route-3 |
| Total static drop at 1.25 x full load | 3% a rail | 3.804% VDD, 4.646% VSS | `make drop-total` |
| Partition power, full load (TT) | | 53.74 mW | stripe-route-5 |
| Top power, full load (TT) | | 52.85 mW, the top alone | bev-route-3 |
| Lane-cycles a cell | at most 10,240 | 10,053 (418.86 cycles, 24 lanes) | bench `+test=workload` |
| Frame time | at most 5.6 ms | 3.64 ms | from the same run |
| Idle and parking power | 15% and 65% of full load | idle 2.73%, parking 51.73% of 89.59 mW of standard cells | `make power-ratios FLAT_SOURCE=flow` |
| No SRAM enabled without an access | none while idle or in stopped stripes | none | `make power-ratios` |
| SLVT share | at most 25% | partition 0.23%, top 1.13% | `make check-targets` |
| Hold-buffer share | under 8% | partition 5.27%, top 6.48% | `make check-targets` |
| Flops behind clock gates | at least 90% | partition 90.19%, top 91.22% | `make check-targets` |
| Partition utilization | 56% | 57.70% | `make check-targets` |
| SRAM clock lead at FF | at least 25 ps | partition 4 of 6, top 0 of 8 | `make check-sram-clocks` |
| Scan shift, reset, memory BIST on the final netlists | pass | pass: 8 partition and 9 top chains, every control output known 84 cycles after reset, BIST reports exactly the faulted bits 27 and 7 | `make gatesim` |
| Mutants | 85% all, 70% control | partition 28 of 30 and 17 of 20 | stripe-route-5 |
| Coverage (lines, branches) | 90% | top 100% and 99.3%, partition 100% and 100% | `signoff --only coverage` in CI |
| Partition outline and size | | 214.812 x 143.91 um, 55,790 cells from synthesis, 8,547 um2 of cells | stripe-route-5 |
| Top outline and size | | 435.132 x 383.94 um, 22,938 cells from synthesis, 4,197 um2 of cells | bev-route-3 |

The own checks (targets, SRAM clocks, scan inputs, gatesim, power ratios,
flat timing, drop total) ran on these two final layouts, stripe-route-5 and
bev-route-3.

Closed: the specification, the reference model and vectors, the RTL of both
levels at full size, the testbench with mutants and coverage in CI,
constraints for both modes with the top's `func` false paths to the
partitions' scan inputs and from its scan hop latches, each with its proof
(`make check-scan-inputs`), scan with buffered ports and lockup latches at
both levels, clock trees with the SRAM clocks, root gate enables, partition
clock offsets, earlier input gates at the top and port registers balanced
against the clock's mean in the partition, routing and GDS of both levels,
the ECO stage at both levels, the top's supply pins, the partition's
sign-off, and the project's own checks.

Open: each row of `signoff/pending`: at the top its static drop, clock
slew, one port register, one scan data slew and the LEF of a partition run
it was not built on; the SRAM clock leads at both levels; the total drop.
The next step is a top built on stripe-route-5's views. `make signoff` has
not been run as one command from a clean checkout; the layouts above were
built stage by stage with the targets that it calls (the top's final stage
with ORFS's `do-finish` and `do-gds`, since a changed flow constraint file
dates its synthesis).
