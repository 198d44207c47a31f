# Langur-BEV

Langur-BEV is the recurrent bird's-eye-view feature aligner of an automotive
vision SoC. Each frame it warps the previous 192 x 192 hidden-state grid by
the ego pose with a bilinear gather, and fuses the result with the current
BEV features in a convolutional GRU cell with INT8 weights. It is one top
level, `langur_bev`, and four copies of one hardened partition,
`langur_stripe`, in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V, 100 C).

![Placed partition](runs/langur_stripe_place.png)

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
| `make model-test` | the reference model's own tests |
| `make sim TEST=workload` | one testbench run under Verilator in `build/sim` (needs a model of the clock gate cell, see `mk/sim.mk`) |
| `make stripe-place`, `make stripe-cts` | the partition through placement or clock tree |
| `make stripe-views` | the partition's LEF and Liberty, one corner a session |
| `make bev-place` | the top through placement on the partition's views |
| `make ci-place`, `make check-floorplan` | the CI flow steps |

## Status

RESULTS_PLACEHOLDER
