# Langur-BEV top, scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test controls
# Hold test mode on. scan_en stays free, so that its tree from the port to
# every SE pin, and with it the change from shift to capture, is timed
# against its port budget within the shift cycle.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Early arcs of the partitions
# A partition's timing view has one arc for each output, the nominal late
# delay through its clock tree, register and output buffer, where flat timing
# derates each of those cells early. On the final layouts (runs stripe-route-5
# and bev-route-3) out_data[8] of u_stripe2 read 544.5 ps in the slow view
# and 464.6 ps flat at SS (0.853 of it), and out_data[118] of u_stripe0
# 315.8 and 278.5 ps at FF (0.882): the top passed hold on these paths and
# flat timing missed it by 13.7 and 7.1 ps. The partitions' early arcs are
# therefore taken at 0.85 of the views.
if {[llength [get_lib_cells -quiet */langur_stripe]] > 0} {
    set_timing_derate -early 0.85 -cell_delay [get_lib_cells */langur_stripe]
}

# Clock variation inside the partitions
# A partition's timing view holds each input's setup and hold at the
# nominal delay of its clock tree, where flat timing derates that tree late
# for hold and early for setup by 5%. The tree takes about 290 ps at FF and
# 420 ps at SS from the partition's clock pin, so flat timing of runs
# stripe-route-13 and bev-route-14 read a top-to-partition hold path 14.2 ps
# short at FF where the top passed it. The partitions' clock pins carry that
# 5% as more uncertainty: 16 ps for hold and 22 ps for setup.
if {[llength [get_lib_cells -quiet */langur_stripe]] > 0} {
    set_clock_uncertainty -hold 24 [get_pins u_stripe*/clk]
    set_clock_uncertainty -setup 50 [get_pins u_stripe*/clk]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Arrival references
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Streams
set stream_inputs [get_ports {feat_tvalid feat_tdata[*] feat_tlast feat_tuser
                              hprev_tvalid hprev_tdata[*] hprev_tlast hprev_tuser
                              hnew_tready}]
set stream_outputs [get_ports {feat_tready hprev_tready
                               hnew_tvalid hnew_tdata[*] hnew_tlast hnew_tuser[*]}]
set_input_delay {*}$core -max 4000 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 4000 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Test ports
# Chains 0 to 7 shift on clk and chain 8 on reg_clk.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 4000 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$register -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]

# Scan enable of the reg_clk chain
# scan_en also switches chain 8, which shifts on reg_clk, so it has the same
# budget against reg_clk. Its path against the other clock's budget is bound
# by the shift cycle, not by the crossings' functional bound below, since
# the tester holds scan_en for whole shift cycles.
set_input_delay {*}$register -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
# scan_en against reg_clk's budget into clk registers, bound by the shift cycle
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
# The reg_clk chain's SE pins exist once the scan swap has run
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]] > 0} {
    # scan_en against clk's budget into the reg_clk chain, bound by the shift cycle
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
}

# Resets
# Both reset pins are asserted asynchronously to either clock. Each is timed
# from its own clock with no delay outside, bounded to the functional core
# period into its synchronizers, and has no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk
# Keep the functional bound of 943 ps on every crossing and drop its hold
# check, because the tester runs the clocks without a fixed phase and each
# receiver is a synchronizer, a Gray pointer or qualified FIFO data.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
