# Langur-BEV stripe partition
include = "signoff/langur_stripe.limits.toml"
design = "designs/langur_stripe.json"

[files]
synth = "build/flow/langur_stripe/results/asap7/langur_stripe/base/1_2_yosys.v"
odb = "build/flow/langur_stripe/results/asap7/langur_stripe/base/6_final.odb"
gds = "build/flow/langur_stripe/results/asap7/langur_stripe/base/6_final.gds"

# Own SRAM models, since the kit's OR writes or are missing
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/langur_stripe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/langur_stripe.shift.sdc"]

# Scan ports stand in the RTL and are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
