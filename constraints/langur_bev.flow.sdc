# Langur-BEV top, constraints for the flow
source $::env(LANGUR_ROOT)/constraints/langur_bev.func.sdc

# Leave the test controls free in the flow, so that repair buffers their nets
# and fixes hold on the scan paths. Sign-off holds them by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Repair input hold against inputs 20 ps early
# After routing, the change stage of run bev-route-8 left 150 hold paths up
# to 10.3 ps short, most of them from the state stream's inputs, which the
# flow had met at global route.
set_input_delay {*}$core -min -20 $stream_inputs
set_input_delay {*}$register -min -20 $register_inputs

# Repair hold on the paths from the lockup latches in the flow, and leave
# their setup, which only the 10 ns shift cycle times, as func leaves it
if {[llength [get_cells -quiet scan_lockup*]] > 0} {
    unset_path_exceptions -from [get_cells scan_lockup*]
    set_false_path -setup -from [get_cells scan_lockup*]
}

# Time the test controls from the clock edge in the flow
# Their func budget would leave 300 ps to reach every scan enable pin. In
# shift mode they have 6 ns, so the flow gives them the whole cycle.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Leave test_mode untimed in the flow
# Sign-off holds it at 0 in func and at 1 in shift, so it has no timing in
# either mode. Timed from the balanced tree, it missed the root gates' test
# enables by 675 ps and would have drawn repair for nothing.
set_false_path -from [get_ports test_mode]

# Time only hold on scan_en in the flow
# The shift mode times scan_en against both clocks' budgets, and its 10 ns
# cycle leaves the tree room for setup. Timed for setup from the balanced tree
# at the func period, it missed the partitions' scan_en pins by 367 ps and
# repair could not close it. Left untimed, it missed hold at the reg_clk
# chain's SE pins by up to 7.6 ps at FF in the shift mode (run bev-route-7).
set_input_delay {*}$register -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

# Hold margin into the partitions
# On run bev-route-4 the flow's hold repair met the paths into the partitions
# with 8 ps to spare at FF, and sign-off on the routed top missed three of
# them by up to 6.4 ps, from the command bus into u_stripe1. The flow repairs
# hold into the partitions' pins against 10 ps more uncertainty than the
# 24 ps of the func constraints.
if {[llength [get_cells -quiet u_stripe*]] > 0} {
    set_clock_uncertainty -hold 34 [get_pins u_stripe*/clk]
}

# Fanout for repair
# On run bev-route-6 a BUFx5 drove 115 loads of the output collector's
# capture enable, with 387.8 ps of slew at SS at sign-off against 320. Repair
# splits nets of more loads than this.
set_max_fanout 40 [current_design]
