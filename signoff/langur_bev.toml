# Langur-BEV top level
include = ["signoff/langur_bev.limits.toml", "signoff/langur_bev.sources.toml"]
design = "designs/langur_bev.json"
patience = 4

# The flow variant of the top's layout, and the folder of the partition's
# hand-off views that it holds (signoff run ... -D variant=NAME
# -D stripe_views=FOLDER)
[vars]
variant = "base"
stripe_views = "build/handoff/langur_stripe"

[files]
synth = "build/flow/langur_bev/results/asap7/langur_bev/$variant/1_2_yosys.v"
odb = "build/flow/langur_bev/results/asap7/langur_bev/$variant/6_final.odb"
gds = "build/flow/langur_bev/results/asap7/langur_bev/$variant/6_final.gds"

# Own SRAM models, since the kit's OR writes or are missing
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# Hardened partition
[[macro]]
name = "langur_stripe"
lef = "$stripe_views/langur_stripe.lef"
gds = "$stripe_views/langur_stripe.gds"
lib = { slow = "$stripe_views/langur_stripe_slow.lib", fast = "$stripe_views/langur_stripe_fast.lib", typical = "$stripe_views/langur_stripe_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/langur_bev.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/langur_bev.shift.sdc"]

# Scan ports stand in the RTL and are stitched in the layout
# The partitions' scan_in pins, tied low in the RTL, are held low too: with
# scan_en low no scan_in bit reaches a register or output of a partition
# (make check-scan-inputs).
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_stripe*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement"

# Lockup latches between clock branches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches hold each scan hop between clock branches for half a cycle"

# Crossings between clk and reg_clk and from the reset pins
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_clock_control.u_register_reset.stage1_q", "u_clock_control.u_register_reset_core.stage1_q"]
reason = "reg_rst_n is synchronized on both edges by two plain flops in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_control.u_core_reset.stage1_q", "u_clock_control.u_core_reset_register.stage1_q"]
reason = "rst_n is synchronized on both edges by two plain flops in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.status", "u_register_fifo.read_gray", "u_register_fifo.write_binary[3]", "u_register_fifo.write_gray"]
reason = "STATUS bits and the FIFO's Gray pointers cross through two-flop synchronizers; synthesis merges the top bit of the write pointer with its Gray bit, and the read side exports a registered copy of its Gray pointer. STATUS relies on one order between them: the exported read pointer shows the pop of a START or MBIST entry only 12 clk cycles after status shows BUSY or MBIST_BUSY, more than two reg_clk periods plus one clk period of crossing delay at the supported clocks, so the reg_clk copy of BUSY or MBIST_BUSY is 1 before the read pointer shows the entry gone (+test=regs +status_order)"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.g_row[*].u_march.fail", "u_mbist.g_weight[*].u_march.fail", "u_stripe*.mbist_fail"]
to = ["u_register_port.mbist_fail"]
reason = "the BIST results are held once the BIST is done, and the register port takes them after the synchronized MBIST_DONE"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_timer.done_toggle"]
reason = "the frame timer's end flag toggles once a frame and crosses through two plain flops"

[[crossing]]
scheme = "qualified"
from = ["u_frame_timer.held"]
to = ["u_frame_timer.frame_cycles"]
reason = "the held count is loaded in the cycle after a frame ends and stays for at least 200 clk cycles, and the copy's gate opens only in the cycle after the synchronized end flag changes"

[[crossing]]
scheme = "qualified"
from = ["u_register_fifo.storage"]
reason = "FIFO words are read only behind the synchronized write pointer"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Coverage exclusions, each unreachable from any input
[[coverage.exclude]]
module = "bev_sequencer"
text = ["default: begin"]
reason = "the state register resets to idle and is only ever loaded with the seven named states, so the eighth code never occurs"

[[coverage.exclude]]
module = "langur_gate_unit"
text = ["(state_shifted < -12'sd128) ? 8'h80"]
reason = "with z from 0 to 256, n from -256 to 256 and the state at least -128, the update sum is at least -65280, which shifts to -128, so only the upper saturation can occur"

[[coverage.exclude]]
module = "langur_mac_array"
text = ["word_round != LAST_ROUND"]
reason = "at 24 lanes pass A has one round (32 / 24 = 1), so no round follows another. The arm serves lane counts of 16 and below"
