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
| `make check-scan-inputs` | the partition's scan inputs reach only scan multiplexers that `scan_en` selects |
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
Both levels are routed to GDS. `signoff` has run in full on the partition,
which ends `SIGNOFF OPEN` with 25 checks passed and its port clock skew and
unbuffered scan ports open. On the top it has run in full, in the `func` and
`shift` modes at the slow, typical and fast corners, and ends `SIGNOFF FAIL`
with 20 checks passed, `drc` and the throughput goals among them. Neither
level is signed off. Every check that fails is listed with its figure in
`signoff/pending`, and the targets that `signoff` does not measure are judged
by the project's own scripts below ([runs/signoff.rst](runs/signoff.rst)). The figures come from the runs named in
[runs/README.rst](runs/README.rst). The partition's layout is run
stripe-eco-1 (flow files of commit 3e594df and 994b950, RTL of 8fdde07, which
differs from the frozen RTL only in its assertions), and the top's is run
bev-route-1 (commit 50fa971). Both sign-off runs are of commit 6377e49; the
top's `lvs` opens and `rtl` items were added to `signoff/pending` after its
run began, which is why it reads FAIL and not OPEN.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Partition setup and hold (sign-off, 3 corners, both modes) | no negative slack | setup +13.2 ps, hold +1.5 ps | stripe-eco-1 |
| Top setup (sign-off, SS, func) | no negative slack | -210.9 ps, 107 endpoints, lockup latches into the partitions' scan inputs | bev-route-1 |
| Top hold (sign-off) | no negative slack | -24.9 ps at FF, 3 scan inputs | bev-route-1 |
| Flat timing over the hierarchy (flow extraction) | no negative slack | setup -261.9 ps (SS func), hold -53.2 ps (SS func) | bev-route-1, `make flat-timing` |
| Port clock skew | 47.15 ps | partition 84.3 ps, top 122.9 ps at SS | both |
| Clock slew at the top (TT) | 60 ps | 104.9 ps at the root gate enable registers | bev-route-1 |
| Partition routing, DRC, LVS | clean | clean | stripe-eco-1 |
| Top routing, DRC, LVS | clean | routing and DRC clean; LVS finds VDD and VSS open at two cut-off pins | bev-route-1 |
| Static drop, partition | 0.6% | 0.525% VDD, 0.597% VSS | stripe-eco-1 |
| Static drop, top and total at 1.25 x | 1.8%, 3% | not measured: the top's supplies are each in two pieces | bev-route-1 |
| Lane-cycles a cell | at most 10,240 | 10,053 (418.86 cycles, 24 lanes) | bench `+test=workload` |
| Frame time | at most 5.6 ms | 3.64 ms | from the same run |
| Partition power, full load (TT) | | 53.9 mW | stripe-eco-1 |
| Idle and parking power | 15% and 65% of full load | idle 2.76%, parking 51.88% (90.6 mW of cells at full load, TT) | `make power-ratios` |
| SLVT share | at most 25% | partition 0.31%, top 1.02% | `make check-targets` |
| Hold-buffer share | under 8% | partition 5.14%, top 16.79% | `make check-targets` |
| Flops behind clock gates | at least 90% | partition 90.19%, top 91.22% | `make check-targets` |
| Partition utilization | 56% | 57.85% | `make check-targets` |
| SRAM clock lead at FF | at least 25 ps | partition 1 of 6, top 0 of 8 | `make check-sram-clocks` |
| Scan shift, reset, memory BIST on the final netlists | pass | pass | `make gatesim` |
| Coverage (lines, branches) | 90% | top 100% and 99.3%, partition 100% and 100% | `signoff --only coverage` in CI |
| Mutants | 26 of 30 and 14 of 20 | partition 28 and 17 | stripe-eco-1 |
| Partition outline and size | | 214.812 x 143.91 um, 65,232 cells, 8,707 um2 of cells | stripe-eco-1 |
| Top outline and size | | 435.132 x 383.94 um, 36,262 cells, 4,680 um2 of cells | bev-route-1 |

Closed: the specification, the reference model and vectors, the RTL of both
levels at full size, the testbench with mutants and coverage in CI,
constraints for both modes, scan with lockup latches at both levels, clock
trees with the SRAM clocks and root gate enables hung by the flow, routing
and GDS of both levels, the partition's change stage, the partition's
hand-off views, and the project's own checks.

Open: each row of `signoff/pending`. The main ones are the partition's port
clock skew, the top's hold-buffer share, port skew and clock slew, the SRAM
clock leads, the lockup-latch paths into the partitions' scan inputs in the
`func` mode, the unbuffered scan ports, and the two cut-off supply shapes
at the top, which also stop its drop analysis. `make signoff` has not been
run as one command from a clean checkout; the layouts above were built stage
by stage with the targets that it calls.
