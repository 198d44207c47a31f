// Scan enable mixed with a functional signal
module scan_gated_enable (clk, scan_en, load_hold, scan_in, data_in, data_out);
 input clk;
 input scan_en;
 input load_hold;
 input [0:0] scan_in;
 input data_in;
 output data_out;

 wire enable_mixed;

 OR2x2_ASAP7_75t_R enable_gate (.A(scan_en),
    .B(load_hold),
    .Y(enable_mixed));
 SDFHx1_ASAP7_75t_R chain_flop (.CLK(clk),
    .QN(data_out),
    .D(data_in),
    .SE(enable_mixed),
    .SI(scan_in[0]));
endmodule
