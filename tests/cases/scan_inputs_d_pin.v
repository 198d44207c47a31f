// Scan input that also reaches a D pin
module scan_d_pin (clk, scan_en, scan_in, data_in, data_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 input data_in;
 output data_out;

 wire scan_buffered;
 wire enable_buffered;
 wire first_state;
 wire second_state;

 BUFx2_ASAP7_75t_R scan_buffer (.A(scan_in[0]),
    .Y(scan_buffered));
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_buffered));
 SDFHx1_ASAP7_75t_R chain_flop (.CLK(clk),
    .QN(first_state),
    .D(data_in),
    .SE(enable_buffered),
    .SI(scan_buffered));
 SDFHx1_ASAP7_75t_R data_flop (.CLK(clk),
    .QN(second_state),
    .D(scan_buffered),
    .SE(enable_buffered),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R output_inverter (.A(second_state),
    .Y(data_out));
endmodule
