# Langur-BEV stripe partition
include = "signoff/langur_stripe.limits.toml"
design = "designs/langur_stripe.json"

# The flow variant of the layout (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/langur_stripe/results/asap7/langur_stripe/$variant/1_2_yosys.v"
odb = "build/flow/langur_stripe/results/asap7/langur_stripe/$variant/6_final.odb"
gds = "build/flow/langur_stripe/results/asap7/langur_stripe/$variant/6_final.gds"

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

# The pass tag of each weight word is only compared with the MAC array's own
# schedule by a simulation assertion, so synthesis leaves its input unread
[[allow]]
what = "unread_input"
names = ["wt_pass"]
reason = "the weight word's pass tag is only checked against the MAC schedule by an assertion in simulation"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Port budgets against the top's registers on either side: the broadcast and
# command registers launch about 60 ps after the clock, then up to 250 um of
# buffered spine wire (about 250 ps) and up to 100 ps of clock arrival spread
# between the levels, budgeted at 550 ps
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Coverage exclusions, each unreachable from any input
[[coverage.exclude]]
module = "langur_gate_unit"
text = ["(state_shifted < -12'sd128) ? 8'h80"]
reason = "with z from 0 to 256, n from -256 to 256 and the state at least -128, the update sum is at least -65280, which shifts to -128, so only the upper saturation can occur"

[[coverage.exclude]]
module = "langur_mac_array"
text = ["word_round != LAST_ROUND"]
reason = "at 24 lanes pass A has one round (32 / 24 = 1), so no round follows another. The arm serves lane counts of 16 and below"
