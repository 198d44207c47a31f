// Langur-BEV stripe partition

`include "langur_config.vh"

module langur_stripe #(
    parameter MAC_LANES = `LANGUR_MAC_LANES
) (
    input          clk,
    input          rst_n,
    input  [1:0]   stripe_id,
    input  [7:0]   frame_rows,
    input          frame_start,
    input          wt_valid,
    input          wt_first,
    input          wt_last,
    input  [1:0]   wt_pass,
    input  [191:0] wt_data,
    input          cmd_valid,
    input  [1:0]   cmd_op,
    input  [5:0]   cmd_col,
    input  [8:0]   cmd_row,
    input  [17:0]  cmd_u,
    input  [17:0]  cmd_v,
    input  [127:0] cmd_data,
    output         out_valid,
    output [127:0] out_data,
    output         overrun,
    input          mbist_start,
    output         mbist_done,
    output [5:0]   mbist_fail,
    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // Reset and static inputs
    reg       core_rst_n;
    reg [1:0] stripe_id_q;
    reg [7:0] frame_rows_q;

    always @(posedge clk) begin
        core_rst_n <= rst_n;
        stripe_id_q <= stripe_id;
        frame_rows_q <= frame_rows;
    end

    // Input registers
    reg                     frame_start_q;
    reg                     mbist_start_q;
    reg                     wt_valid_q;
    reg                     wt_first_q;
    reg                     wt_last_q;
    reg [1:0]               wt_pass_q;
    reg [8*MAC_LANES-1:0]   wt_data_q;
    reg                     cmd_valid_q;
    reg [1:0]               cmd_op_q;
    reg [5:0]               cmd_col_q;
    reg [8:0]               cmd_row_q;
    reg [17:0]              cmd_u_q;
    reg [17:0]              cmd_v_q;
    reg [127:0]             cmd_data_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            frame_start_q <= 1'b0;
            mbist_start_q <= 1'b0;
            wt_valid_q <= 1'b0;
            wt_first_q <= 1'b0;
            wt_last_q <= 1'b0;
            cmd_valid_q <= 1'b0;
        end else begin
            frame_start_q <= frame_start;
            mbist_start_q <= mbist_start;
            wt_valid_q <= wt_valid;
            wt_first_q <= wt_valid & wt_first;
            wt_last_q <= wt_valid & wt_last;
            cmd_valid_q <= cmd_valid;
        end
    end

    always @(posedge clk) begin
        wt_pass_q <= wt_pass;
        wt_data_q <= wt_data[8*MAC_LANES-1:0];
        cmd_op_q <= cmd_op;
        cmd_col_q <= cmd_col;
        cmd_row_q <= cmd_row;
        cmd_u_q <= cmd_u;
        cmd_v_q <= cmd_v;
        cmd_data_q <= cmd_data;
    end

    // Command pipeline
    wire warp_capture;
    wire warp_zero;
    wire warp_hold;
    wire warp_keep;
    wire warp_fetch;
    wire warp_store;
    wire shift_store;

    langur_stripe_control u_control (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .cmd_valid    (cmd_valid_q),
        .cmd_op       (cmd_op_q),
        .cell_first   (wt_first_q),
        .warp_capture (warp_capture),
        .warp_zero    (warp_zero),
        .warp_hold    (warp_hold),
        .warp_keep    (warp_keep),
        .warp_fetch   (warp_fetch),
        .warp_store   (warp_store),
        .shift_store  (shift_store)
    );

    // State window and interpolator
    wire         begin_blend;
    wire [511:0] taps;
    wire [3:0]   tap_valid;
    wire [8:0]   column_weight;
    wire [8:0]   row_weight;
    wire         overrun_flag;
    wire [127:0] warped;
    wire [3:0]   bank_bist_done;
    wire [3:0]   bank_bist_fail;

    langur_state_window u_state_window (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .stripe_id     (stripe_id_q),
        .frame_rows    (frame_rows_q),
        .frame_start   (frame_start_q),
        .cmd_valid     (cmd_valid_q),
        .cmd_op        (cmd_op_q),
        .cmd_col       (cmd_col_q),
        .cmd_row       (cmd_row_q),
        .cmd_u         (cmd_u_q),
        .cmd_v         (cmd_v_q),
        .cmd_data      (cmd_data_q),
        .begin_blend   (begin_blend),
        .taps          (taps),
        .tap_valid     (tap_valid),
        .column_weight (column_weight),
        .row_weight    (row_weight),
        .overrun       (overrun_flag),
        .mbist_start   (mbist_start_q),
        .mbist_done    (bank_bist_done),
        .mbist_fail    (bank_bist_fail)
    );

    langur_interpolator u_interpolator (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .begin_blend   (begin_blend),
        .taps          (taps),
        .tap_valid     (tap_valid),
        .column_weight (column_weight),
        .row_weight    (row_weight),
        .warped        (warped)
    );

    // Line buffers and operand window
    wire [255:0]  row_above;
    wire [255:0]  row_centre;
    wire [255:0]  row_new;
    wire [2303:0] window;
    wire [1:0]    line_bist_done;
    wire [1:0]    line_bist_fail;
    wire          cell_end;

    langur_line_buffer u_line_buffer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .warp_capture (warp_capture),
        .warp_zero    (warp_zero),
        .warp_hold    (warp_hold),
        .warp_keep    (warp_keep),
        .warp_fetch   (warp_fetch),
        .warp_store   (warp_store),
        .cmd_col      (cmd_col_q),
        .row_odd      (cmd_row_q[0]),
        .row_early    (cmd_row_q[8] | (cmd_row_q == 9'd0)),
        .cmd_data     (cmd_data_q),
        .warped       (warped),
        .row_above    (row_above),
        .row_centre   (row_centre),
        .row_new      (row_new),
        .mbist_start  (mbist_start_q),
        .mbist_done   (line_bist_done),
        .mbist_fail   (line_bist_fail)
    );

    // Shift after the last word of each cell leaves the input register
    assign cell_end = wt_valid_q & wt_last_q;

    langur_operand_window u_operand_window (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .load       (warp_store),
        .row_above  (row_above),
        .row_centre (row_centre),
        .row_new    (row_new),
        .shift      (shift_store | cell_end),
        .window     (window)
    );

    // MAC array and gate unit
    wire [24*MAC_LANES-1:0] sums;
    wire                    capture_valid;
    wire [1:0]              capture_pass;
    wire [2:0]              capture_round;
    wire [7:0]              rh_byte;
    wire                    rh_next;
    wire                    cell_valid;
    wire [127:0]            cell_state;

    langur_mac_array #(
        .LANES (MAC_LANES)
    ) u_mac_array (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .in_valid      (wt_valid_q),
        .in_first      (wt_first_q),
        .in_last       (wt_last_q),
        .in_pass       (wt_pass_q),
        .in_data       (wt_data_q),
        .window        (window),
        .rh_byte       (rh_byte),
        .rh_next       (rh_next),
        .sums          (sums),
        .capture_valid (capture_valid),
        .capture_pass  (capture_pass),
        .capture_round (capture_round)
    );

    langur_gate_unit #(
        .LANES (MAC_LANES)
    ) u_gate_unit (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .sums           (sums),
        .capture_valid  (capture_valid),
        .capture_pass   (capture_pass),
        .capture_round  (capture_round),
        .centre_state   (window[1279:1152]),
        .centre_capture (cell_end),
        .rh_next        (rh_next),
        .rh_byte        (rh_byte),
        .out_valid      (cell_valid),
        .out_data       (cell_state)
    );

    assign out_valid = cell_valid;
    assign out_data = cell_state;
    assign overrun = overrun_flag;

    // Gather the BIST results
    reg       mbist_done_q;
    reg [5:0] mbist_fail_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            mbist_done_q <= 1'b0;
            mbist_fail_q <= 6'd0;
        end else begin
            mbist_done_q <= (&bank_bist_done) & (&line_bist_done);
            mbist_fail_q <= {line_bist_fail, bank_bist_fail};
        end
    end

    assign mbist_done = mbist_done_q;
    assign mbist_fail = mbist_fail_q;

    // Scan chains are stitched at insertion
    assign scan_out = 8'd0;

endmodule
