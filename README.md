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
Both levels were built again this round and are routed to GDS. Neither
level is signed off.

The partition's layout is run stripe-route-3 (flow files of commit 28aad69,
ECO of 0988072, frozen RTL). `signoff` ran on it in full at commit 0988072
and ends `SIGNOFF FAIL` with 25 checks passed: slack at three corners in
both modes, the scan port buffers, drc, lvs, equiv, rtl, gatesim, coverage,
mutants and power among them. It misses its static drop (1.44% against
0.6%, at two clock delay buffers beside an SRAM), clock slew at TT (5 pins,
67.2 ps) and port skew at SS (4 registers, 0.8 ps over).

The top's layout is run bev-route-2 (flow files of commits cba03b7 to
f493bda, ECO and final stage of 0988072), placed and routed on the views of
the partition's previous run. `signoff` ran on it in full at commit
0988072 and ends `SIGNOFF FAIL` with 21 checks passed, drc, routing,
gatesim, power and the throughput goals among them. It read a pending list
from before this layout, so four items that now pass stood as stale rows. Its drop
analysis then ran alone at commit f6a2827 from the bumps, since the full run
had fed each supply from its one pin. The top still misses port skew, clock
slew at TT, hold by 1.2 ps, two slew pins, its static drop, and the
partition views' LEF check.

Every miss is listed with its figure in `signoff/pending`, and the targets
that `signoff` does not measure are judged by the project's own scripts
below ([runs/signoff.rst](runs/signoff.rst)). The figures come from the runs
named in [runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Partition setup and hold (sign-off, 3 corners, both modes) | no negative slack | setup +9.6 ps, hold +0.1 ps | stripe-route-3 |
| Top setup (sign-off) | no negative slack | +3.0 ps | bev-route-2 |
| Top hold (sign-off) | no negative slack | -1.2 ps at FF, 3 partition outputs into the output collector | bev-route-2 |
| Flat timing over the hierarchy (flow extraction) | no negative slack | setup -197.9 ps (SS func, scan paths the false path does not reach in a flat netlist), hold -31.7 ps (SS), -26.4 ps (FF), both modes | `make flat-timing FLAT_SOURCE=flow` |
| Port clock skew | 47.15 ps | partition 48.0 ps (4 of 539), top 85.0 ps (202 of 465) at SS | both |
| Clock slew (TT) | 60 ps | partition 67.2 ps (5 pins), top 170.9 ps (76 pins) | both |
| Data slew (SS) | 320 ps | partition met, top 330.5 ps (2 pins) | both |
| Scan ports with a buffer | every port | partition and top met | both |
| Partition routing, DRC, LVS | clean | clean | stripe-route-3 |
| Top routing, DRC, LVS | clean | clean; the LVS check failed only on its stale pending row | bev-route-2 |
| Top power, full load (TT) | | 53.03 mW, the top alone | bev-route-2 |
| Static drop, partition | 0.6% | 1.44% VDD, 1.37% VSS | stripe-route-3 |
| Static drop, top and total at 1.25 x | 1.8%, 3% | top 3.38% VDD, 3.29% VSS from the bumps; total about 4.8% | bev-route-2 |
| Lane-cycles a cell | at most 10,240 | 10,053 (418.86 cycles, 24 lanes) | bench `+test=workload` |
| Frame time | at most 5.6 ms | 3.64 ms | from the same run |
| Partition power, full load (TT) | | 53.95 mW | stripe-route-3 |
| Idle and parking power | 15% and 65% of full load | idle 2.76%, parking 51.88% (first layouts; not run on the rebuilt ones) | `make power-ratios` |
| SLVT share | at most 25% | partition 0.30%, top 1.06% | `make check-targets` |
| Hold-buffer share | under 8% | partition 5.20%, top 7.55% | `make check-targets` |
| Flops behind clock gates | at least 90% | partition 90.19%, top 91.22% | `make check-targets` |
| Partition utilization | 56% | 57.80% | `make check-targets` |
| SRAM clock lead at FF | at least 25 ps | partition 5 of 6, top 2 of 8 | `make check-sram-clocks` |
| Scan shift, reset, memory BIST on the final netlists | pass | pass: 8 partition and 9 top chains, every control output known 84 cycles after reset, BIST reports exactly the faulted bits 27 and 7 | `make gatesim` |
| Mutants | 85% all, 70% control | partition 28 of 30 and 17 of 20 | stripe-route-3 |
| Coverage (lines, branches) | 90% | top 100% and 99.3%, partition 100% and 100% | `signoff --only coverage` in CI |
| Partition outline and size | | 214.812 x 143.91 um, 55,790 cells from synthesis, 8,576 um2 of cells | stripe-route-3 |
| Top outline and size | | 435.132 x 383.94 um, 4,244 um2 of cells | bev-route-2 |

Closed: the specification, the reference model and vectors, the RTL of both
levels at full size, the testbench with mutants and coverage in CI,
constraints for both modes with the top's `func` false path to the
partitions' scan inputs and its proof (`make check-scan-inputs`), scan with
buffered ports and lockup latches at both levels, clock trees with the SRAM
clocks, root gate enables, partition clock offsets and port registers
balanced by the flow, routing and GDS of both levels, the ECO stage at both
levels, the top's supply pins, and the project's own checks.

Open: each row of `signoff/pending`. The main ones are the static drop at
both levels, clock slew and port skew at both levels, the SRAM clock leads,
and a top built on the partition's final views; the top was placed and
routed before the partition's last run. The power ratios have not been run
on the rebuilt layouts. `make signoff` has not
been run as one command from a clean checkout; the layouts above were built
stage by stage with the targets that it calls, the top's final stage with
ORFS's `do-finish` and `do-gds` so that the top was not placed again on the
changed partition views.
