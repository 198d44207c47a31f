// Hand-over latch that feeds a proven partition pin and also a logic gate
// The buffer u_stripe0 stands in for a partition whose input pin its own
// check proves: the trace may end at that pin, but not at the NAND gate.
module scan_proven_pin (clk, scan_en, scan_in, data_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output data_out;

 wire first_state;
 wire latch_state;

 SDFHx1_ASAP7_75t_R first_flop (.CLK(clk),
    .QN(first_state),
    .D(first_state),
    .SE(scan_en),
    .SI(scan_in[0]));
 DLLx1_ASAP7_75t_R scan_lockup0_0 (.CLK(clk),
    .D(first_state),
    .Q(latch_state));
 BUFx2_ASAP7_75t_R u_stripe0 (.A(latch_state),
    .Y());
 NAND2xp5_ASAP7_75t_R stray_gate (.A(latch_state),
    .B(first_state),
    .Y(data_out));
endmodule
