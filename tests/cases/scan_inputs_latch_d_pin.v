// Lockup latch whose output also reaches a D pin
module scan_latch_d_pin (clk, scan_en, scan_in, data_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output data_out;

 wire first_state;
 wire latch_state;
 wire second_state;
 wire third_state;

 SDFHx1_ASAP7_75t_R first_flop (.CLK(clk),
    .QN(first_state),
    .D(first_state),
    .SE(scan_en),
    .SI(scan_in[0]));
 DLLx1_ASAP7_75t_R scan_lockup_hop_0 (.CLK(clk),
    .D(first_state),
    .Q(latch_state));
 SDFHx1_ASAP7_75t_R chain_flop (.CLK(clk),
    .QN(second_state),
    .D(second_state),
    .SE(scan_en),
    .SI(latch_state));
 SDFHx1_ASAP7_75t_R data_flop (.CLK(clk),
    .QN(third_state),
    .D(latch_state),
    .SE(scan_en),
    .SI(second_state));
 INVx1_ASAP7_75t_R output_inverter (.A(third_state),
    .Y(data_out));
endmodule
