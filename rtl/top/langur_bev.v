// Langur-BEV top level

module langur_bev (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    input  wire         feat_tvalid,
    output wire         feat_tready,
    input  wire [127:0] feat_tdata,
    input  wire         feat_tlast,
    input  wire         feat_tuser,

    input  wire         hprev_tvalid,
    output wire         hprev_tready,
    input  wire [127:0] hprev_tdata,
    input  wire         hprev_tlast,
    input  wire         hprev_tuser,

    output wire         hnew_tvalid,
    input  wire         hnew_tready,
    output wire [127:0] hnew_tdata,
    output wire         hnew_tlast,
    output wire [8:0]   hnew_tuser,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [9:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    // Resets and clocks
    wire         core_reset_n;
    wire         crossing_reset_n;
    wire         register_reset_n;
    wire         frame_clk;
    wire         weight_clk;
    wire         row_buffer_clk;
    wire         mbist_clk;
    wire         feature_clk;
    wire         state_clk;
    wire [3:0]   stripe_clk;
    wire         feature_allow;
    wire         state_allow;

    // Register crossing
    wire         fifo_write_valid;
    wire         fifo_write_ready;
    wire [34:0]  fifo_write_data;
    wire         fifo_write_empty;
    wire         fifo_read_valid;
    wire         fifo_read_ready;
    wire         fifo_read_hold;
    wire [34:0]  fifo_read_data;
    wire [8:0]   status;
    wire [25:0]  frame_cycles;

    // Core register copies
    wire         start_pending;
    wire         bist_pending;
    wire [3:0]   control_stripe_enable;
    wire [7:0]   control_frame_rows;
    wire [15:0]  pose_cos;
    wire [15:0]  pose_sin;
    wire [15:0]  pose_tx;
    wire [15:0]  pose_ty;
    wire         weight_write;
    wire         weight_bank;
    wire [1:0]   weight_sram;
    wire [7:0]   weight_address;
    wire [63:0]  weight_data;

    // Frame state
    wire         start_ack;
    wire         frame_busy;
    wire         frame_launch;
    wire         frame_running;
    wire         frame_start;
    wire [7:0]   frame_rows;
    wire [3:0]   stripe_active;
    wire signed [8:0] warp_done_row;
    wire [15:0]  frame_beats;

    // Warp preparation and commands
    wire         warp_prepare;
    wire signed [8:0] warp_row;
    wire [5:0]   warp_col;
    wire         warp_pending;
    wire         features_ready;
    wire         pose_ready;
    wire [3:0]   feature_load;
    wire [127:0] feature_data;
    wire [71:0]  source_u;
    wire [71:0]  source_v;
    wire         command_request;
    wire         command_shift;
    wire         command_grant;
    wire         load_request;
    wire [3:0]   load_targets;
    wire [23:0]  load_cols;
    wire [7:0]   load_row;
    wire         load_grant;

    // Streams
    wire         feature_beat_valid;
    wire         feature_beat_ready;
    wire [127:0] feature_beat_data;
    wire         feature_accept;
    wire [8:0]   feature_rows_ready;
    wire         state_beat_valid;
    wire         state_beat_ready;
    wire [127:0] state_beat_data;
    wire         state_accept;
    wire [8:0]   state_rows_ready;
    wire [1:0]   stream_framing;

    // Weight address, edge 0
    wire         wt_valid;
    wire [8:0]   wt_addr;
    wire [1:0]   wt_pass;
    wire         wt_first;
    wire         wt_last;

    // Weight broadcast, edge 2
    wire [3:0]   broadcast_valid;
    wire [7:0]   broadcast_pass;
    wire [3:0]   broadcast_first;
    wire [3:0]   broadcast_last;
    wire [767:0] broadcast_data;

    // Stripe command buses
    wire [3:0]   cmd_valid;
    wire [7:0]   cmd_op;
    wire [23:0]  cmd_col;
    wire [35:0]  cmd_row;
    wire [511:0] cmd_data;

    // Stripe results
    wire [3:0]   stripe_out_valid;
    wire [511:0] stripe_out_data;
    wire [3:0]   stripe_overrun;
    wire [3:0]   stripe_mbist_done;
    wire [23:0]  stripe_mbist_fail;

    // Output collector
    wire         cell_set_freed;
    wire         frame_done;
    wire         cell_stream_done;

    // BIST
    wire         bist_ack;
    wire         bist_active;
    wire         bist_done;
    wire [31:0]  bist_fail;
    wire         stripe_mbist_start;
    wire [5:0]   weight_bist_sel;
    wire [5:0]   weight_bist_en;
    wire [5:0]   weight_bist_we;
    wire [47:0]  weight_bist_addr;
    wire [383:0] weight_bist_wdata;
    wire [383:0] weight_bist_rdata;
    wire [1:0]   row_bist_sel;
    wire [1:0]   row_bist_en;
    wire [1:0]   row_bist_we;
    wire [15:0]  row_bist_addr;
    wire [255:0] row_bist_wdata;
    wire [255:0] row_bist_rdata;

    assign scan_out = 9'd0;

    // Clock and reset island. test_mode reaches the gates unregistered, because
    // a scan flop holding it would lose its value during shift.
    bev_clock_control u_clock_control (
        .clk             (clk),
        .reg_clk         (reg_clk),
        .rst_n           (rst_n),
        .reg_rst_n       (reg_rst_n),
        .test_mode       (test_mode),
        .core_reset_n    (core_reset_n),
        .crossing_reset_n(crossing_reset_n),
        .register_reset_n(register_reset_n),
        .frame_want      (start_pending | frame_busy),
        .weight_want     (fifo_read_valid | weight_write | frame_busy | bist_pending | bist_active),
        .row_buffer_want (frame_busy | bist_pending | bist_active),
        .mbist_want      (bist_pending | bist_active),
        .feature_want    (frame_launch | feature_accept),
        .state_want      (frame_launch | state_accept),
        .stripe_want     (({4{frame_busy}} & stripe_active) | {4{bist_pending | bist_active}}),
        .feature_allow   (feature_allow),
        .state_allow     (state_allow),
        .frame_clk       (frame_clk),
        .weight_clk      (weight_clk),
        .row_buffer_clk  (row_buffer_clk),
        .mbist_clk       (mbist_clk),
        .feature_clk     (feature_clk),
        .state_clk       (state_clk),
        .stripe_clk      (stripe_clk)
    );

    // Register port and its crossing
    bev_register_port u_register_port (
        .reg_clk          (reg_clk),
        .reset_n          (register_reset_n),
        .test_mode        (test_mode),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .fifo_valid       (fifo_write_valid),
        .fifo_ready       (fifo_write_ready),
        .fifo_data        (fifo_write_data),
        .fifo_empty       (fifo_write_empty),
        .status_busy      (status[0]),
        .status_mbist_busy(status[1]),
        .status_mbist_done(status[2]),
        .status_overrun   (status[6:3]),
        .status_framing   (status[8:7]),
        .status_mbist_fail(bist_fail),
        .frame_cycles     (frame_cycles)
    );

    bev_frame_timer u_frame_timer (
        .clk             (clk),
        .reg_clk         (reg_clk),
        .core_reset_n    (core_reset_n),
        .register_reset_n(register_reset_n),
        .test_mode       (test_mode),
        .frame_busy      (frame_busy),
        .frame_cycles    (frame_cycles)
    );

    langur_async_fifo #(
        .WIDTH     (35),
        .DEPTH_LOG2(3)
    ) u_register_fifo (
        .wr_clk  (reg_clk),
        .wr_rst_n(register_reset_n),
        .wr_valid(fifo_write_valid),
        .wr_ready(fifo_write_ready),
        .wr_data (fifo_write_data),
        .wr_empty(fifo_write_empty),
        .rd_clk  (clk),
        .rd_rst_n(crossing_reset_n),
        .rd_valid(fifo_read_valid),
        .rd_ready(fifo_read_ready),
        .rd_hold (fifo_read_hold),
        .rd_data (fifo_read_data)
    );

    bev_core_registers u_core_registers (
        .clk           (clk),
        .reset_n       (crossing_reset_n),
        .test_mode     (test_mode),
        .fifo_valid    (fifo_read_valid),
        .fifo_ready    (fifo_read_ready),
        .fifo_hold     (fifo_read_hold),
        .fifo_data     (fifo_read_data),
        .frame_busy    (frame_busy),
        .start_ack     (start_ack),
        .bist_active   (bist_active),
        .bist_ack      (bist_ack),
        .start_pending (start_pending),
        .bist_pending  (bist_pending),
        .bist_done     (bist_done),
        .stripe_active (stripe_active),
        .stripe_overrun(stripe_overrun),
        .stream_framing(stream_framing),
        .status        (status),
        .stripe_enable (control_stripe_enable),
        .frame_rows    (control_frame_rows),
        .pose_cos      (pose_cos),
        .pose_sin      (pose_sin),
        .pose_tx       (pose_tx),
        .pose_ty       (pose_ty),
        .weight_write  (weight_write),
        .weight_bank   (weight_bank),
        .weight_sram   (weight_sram),
        .weight_address(weight_address),
        .weight_data   (weight_data)
    );

    // Frame control
    bev_sequencer u_sequencer (
        .clk                  (frame_clk),
        .rst_n                (core_reset_n),
        .start_pending        (start_pending),
        .bist_busy            (bist_pending | bist_active),
        .start_ack            (start_ack),
        .control_stripe_enable(control_stripe_enable),
        .control_frame_rows   (control_frame_rows),
        .frame_busy           (frame_busy),
        .frame_launch         (frame_launch),
        .frame_running        (frame_running),
        .frame_start          (frame_start),
        .frame_rows           (frame_rows),
        .stripe_active        (stripe_active),
        .warp_done_row        (warp_done_row),
        .feature_rows_ready   (feature_rows_ready),
        .state_rows_ready     (state_rows_ready),
        .warp_prepare         (warp_prepare),
        .warp_row             (warp_row),
        .warp_col             (warp_col),
        .warp_pending         (warp_pending),
        .features_ready       (features_ready),
        .pose_ready           (pose_ready),
        .command_request      (command_request),
        .command_shift        (command_shift),
        .command_grant        (command_grant),
        .wt_valid             (wt_valid),
        .wt_addr              (wt_addr),
        .wt_pass              (wt_pass),
        .wt_first             (wt_first),
        .wt_last              (wt_last),
        .cell_set_freed       (cell_set_freed),
        .frame_done           (frame_done),
        .cell_stream_done     (cell_stream_done)
    );

    bev_pose_generator u_pose_generator (
        .clk           (frame_clk),
        .rst_n         (core_reset_n),
        .test_mode     (test_mode),
        .settings_latch(start_ack),
        .frame_start   (frame_start),
        .pose_cos      (pose_cos),
        .pose_sin      (pose_sin),
        .pose_tx       (pose_tx),
        .pose_ty       (pose_ty),
        .prepare       (warp_prepare),
        .ready         (pose_ready),
        .source_u      (source_u),
        .source_v      (source_v)
    );

    // Input streams
    assign frame_beats = {frame_rows, 7'd0} + {1'b0, frame_rows, 6'd0};

    bev_stream_input u_feature_input (
        .clk          (feature_clk),
        .rst_n        (core_reset_n),
        .test_mode    (test_mode),
        .allow        (feature_allow),
        .frame_start  (frame_start),
        .frame_beats  (frame_beats),
        .framing_error(stream_framing[0]),
        .in_tvalid    (feat_tvalid),
        .in_tready    (feat_tready),
        .in_tdata     (feat_tdata),
        .in_tlast     (feat_tlast),
        .in_tuser     (feat_tuser),
        .out_valid    (feature_beat_valid),
        .out_ready    (feature_beat_ready),
        .out_data     (feature_beat_data)
    );

    bev_stream_input u_state_input (
        .clk          (state_clk),
        .rst_n        (core_reset_n),
        .test_mode    (test_mode),
        .allow        (state_allow),
        .frame_start  (frame_start),
        .frame_beats  (frame_beats),
        .framing_error(stream_framing[1]),
        .in_tvalid    (hprev_tvalid),
        .in_tready    (hprev_tready),
        .in_tdata     (hprev_tdata),
        .in_tlast     (hprev_tlast),
        .in_tuser     (hprev_tuser),
        .out_valid    (state_beat_valid),
        .out_ready    (state_beat_ready),
        .out_data     (state_beat_data)
    );

    bev_row_buffer u_row_buffer (
        .clk          (row_buffer_clk),
        .rst_n        (core_reset_n),
        .frame_start  (frame_start),
        .frame_running(frame_running),
        .frame_rows   (frame_rows),
        .stripe_active(stripe_active),
        .warp_done_row(warp_done_row),
        .stream_allow (feature_allow),
        .beat_valid   (feature_beat_valid),
        .beat_ready   (feature_beat_ready),
        .beat_data    (feature_beat_data),
        .accept       (feature_accept),
        .rows_ready   (feature_rows_ready),
        .prepare      (warp_prepare),
        .prepare_row  (warp_row),
        .prepare_col  (warp_col),
        .ready        (features_ready),
        .feature_load (feature_load),
        .feature_data (feature_data),
        .bist_sel     (row_bist_sel),
        .bist_en      (row_bist_en),
        .bist_we      (row_bist_we),
        .bist_addr    (row_bist_addr),
        .bist_wdata   (row_bist_wdata),
        .bist_rdata   (row_bist_rdata)
    );

    bev_state_loader u_state_loader (
        .clk          (frame_clk),
        .rst_n        (core_reset_n),
        .frame_start  (frame_start),
        .frame_running(frame_running),
        .frame_rows   (frame_rows),
        .stripe_active(stripe_active),
        .warp_done_row(warp_done_row),
        .stream_allow (state_allow),
        .beat_valid   (state_beat_valid),
        .beat_ready   (state_beat_ready),
        .accept       (state_accept),
        .rows_ready   (state_rows_ready),
        .load_request (load_request),
        .load_targets (load_targets),
        .load_cols    (load_cols),
        .load_row     (load_row),
        .load_grant   (load_grant)
    );

    // Commands to the stripes
    bev_command_issue u_command_issue (
        .clk          (frame_clk),
        .rst_n        (core_reset_n),
        .test_mode    (test_mode),
        .stripe_active(stripe_active),
        .frame_rows   (frame_rows),
        .seq_request  (command_request),
        .seq_shift    (command_shift),
        .seq_row      (warp_row),
        .seq_col      (warp_col),
        .seq_grant    (command_grant),
        .seq_pending  (warp_pending),
        .feature_load (feature_load),
        .feature_data (feature_data),
        .load_request (load_request),
        .load_targets (load_targets),
        .load_cols    (load_cols),
        .load_row     (load_row),
        .load_data    (state_beat_data),
        .load_grant   (load_grant),
        .cmd_valid    (cmd_valid),
        .cmd_op       (cmd_op),
        .cmd_col      (cmd_col),
        .cmd_row      (cmd_row),
        .cmd_data     (cmd_data)
    );

    // Weight store and broadcast
    bev_weight_store u_weight_store (
        .clk          (weight_clk),
        .rst_n        (core_reset_n),
        .test_mode    (test_mode),
        .stripe_active(stripe_active),
        .wt_valid     (wt_valid),
        .wt_addr      (wt_addr),
        .wt_pass      (wt_pass),
        .wt_first     (wt_first),
        .wt_last      (wt_last),
        .write_valid  (weight_write),
        .write_bank   (weight_bank),
        .write_sram   (weight_sram),
        .write_address(weight_address),
        .write_data   (weight_data),
        .bist_sel     (weight_bist_sel),
        .bist_en      (weight_bist_en),
        .bist_we      (weight_bist_we),
        .bist_addr    (weight_bist_addr),
        .bist_wdata   (weight_bist_wdata),
        .bist_rdata   (weight_bist_rdata),
        .out_valid    (broadcast_valid),
        .out_pass     (broadcast_pass),
        .out_first    (broadcast_first),
        .out_last     (broadcast_last),
        .out_data     (broadcast_data)
    );

    // Output stream
    bev_output_collector u_output_collector (
        .clk             (frame_clk),
        .rst_n           (core_reset_n),
        .test_mode       (test_mode),
        .frame_start     (frame_start),
        .frame_rows      (frame_rows),
        .stripe_active   (stripe_active),
        .stripe_valid    (stripe_out_valid),
        .stripe_data     (stripe_out_data),
        .cell_stream_done(cell_stream_done),
        .cell_set_freed  (cell_set_freed),
        .frame_done      (frame_done),
        .hnew_tvalid     (hnew_tvalid),
        .hnew_tready     (hnew_tready),
        .hnew_tdata      (hnew_tdata),
        .hnew_tlast      (hnew_tlast),
        .hnew_tuser      (hnew_tuser)
    );

    // Memory BIST
    bev_mbist u_mbist (
        .clk         (mbist_clk),
        .rst_n       (core_reset_n),
        .bist_pending(bist_pending),
        .frame_busy  (frame_busy),
        .bist_ack    (bist_ack),
        .bist_active (bist_active),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .stripe_start(stripe_mbist_start),
        .stripe_done (stripe_mbist_done),
        .stripe_fail (stripe_mbist_fail),
        .weight_sel  (weight_bist_sel),
        .weight_en   (weight_bist_en),
        .weight_we   (weight_bist_we),
        .weight_addr (weight_bist_addr),
        .weight_wdata(weight_bist_wdata),
        .weight_rdata(weight_bist_rdata),
        .row_sel     (row_bist_sel),
        .row_en      (row_bist_en),
        .row_we      (row_bist_we),
        .row_addr    (row_bist_addr),
        .row_wdata   (row_bist_wdata),
        .row_rdata   (row_bist_rdata)
    );

    // Partitions. The source points come straight from the pose generator's
    // registers, which hold for two cycles after each warp issues.
    langur_stripe u_stripe0 (
        .clk        (stripe_clk[0]),
        .rst_n      (core_reset_n),
        .stripe_id  (2'd0),
        .frame_rows (frame_rows),
        .frame_start(frame_start),
        .wt_valid   (broadcast_valid[0]),
        .wt_first   (broadcast_first[0]),
        .wt_last    (broadcast_last[0]),
        .wt_pass    (broadcast_pass[1:0]),
        .wt_data    (broadcast_data[191:0]),
        .cmd_valid  (cmd_valid[0]),
        .cmd_op     (cmd_op[1:0]),
        .cmd_col    (cmd_col[5:0]),
        .cmd_row    (cmd_row[8:0]),
        .cmd_u      (source_u[17:0]),
        .cmd_v      (source_v[17:0]),
        .cmd_data   (cmd_data[127:0]),
        .out_valid  (stripe_out_valid[0]),
        .out_data   (stripe_out_data[127:0]),
        .overrun    (stripe_overrun[0]),
        .mbist_start(stripe_mbist_start),
        .mbist_done (stripe_mbist_done[0]),
        .mbist_fail (stripe_mbist_fail[5:0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (8'd0),
        .scan_out   ()
    );

    langur_stripe u_stripe1 (
        .clk        (stripe_clk[1]),
        .rst_n      (core_reset_n),
        .stripe_id  (2'd1),
        .frame_rows (frame_rows),
        .frame_start(frame_start),
        .wt_valid   (broadcast_valid[1]),
        .wt_first   (broadcast_first[1]),
        .wt_last    (broadcast_last[1]),
        .wt_pass    (broadcast_pass[3:2]),
        .wt_data    (broadcast_data[383:192]),
        .cmd_valid  (cmd_valid[1]),
        .cmd_op     (cmd_op[3:2]),
        .cmd_col    (cmd_col[11:6]),
        .cmd_row    (cmd_row[17:9]),
        .cmd_u      (source_u[35:18]),
        .cmd_v      (source_v[35:18]),
        .cmd_data   (cmd_data[255:128]),
        .out_valid  (stripe_out_valid[1]),
        .out_data   (stripe_out_data[255:128]),
        .overrun    (stripe_overrun[1]),
        .mbist_start(stripe_mbist_start),
        .mbist_done (stripe_mbist_done[1]),
        .mbist_fail (stripe_mbist_fail[11:6]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (8'd0),
        .scan_out   ()
    );

    langur_stripe u_stripe2 (
        .clk        (stripe_clk[2]),
        .rst_n      (core_reset_n),
        .stripe_id  (2'd2),
        .frame_rows (frame_rows),
        .frame_start(frame_start),
        .wt_valid   (broadcast_valid[2]),
        .wt_first   (broadcast_first[2]),
        .wt_last    (broadcast_last[2]),
        .wt_pass    (broadcast_pass[5:4]),
        .wt_data    (broadcast_data[575:384]),
        .cmd_valid  (cmd_valid[2]),
        .cmd_op     (cmd_op[5:4]),
        .cmd_col    (cmd_col[17:12]),
        .cmd_row    (cmd_row[26:18]),
        .cmd_u      (source_u[53:36]),
        .cmd_v      (source_v[53:36]),
        .cmd_data   (cmd_data[383:256]),
        .out_valid  (stripe_out_valid[2]),
        .out_data   (stripe_out_data[383:256]),
        .overrun    (stripe_overrun[2]),
        .mbist_start(stripe_mbist_start),
        .mbist_done (stripe_mbist_done[2]),
        .mbist_fail (stripe_mbist_fail[17:12]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (8'd0),
        .scan_out   ()
    );

    langur_stripe u_stripe3 (
        .clk        (stripe_clk[3]),
        .rst_n      (core_reset_n),
        .stripe_id  (2'd3),
        .frame_rows (frame_rows),
        .frame_start(frame_start),
        .wt_valid   (broadcast_valid[3]),
        .wt_first   (broadcast_first[3]),
        .wt_last    (broadcast_last[3]),
        .wt_pass    (broadcast_pass[7:6]),
        .wt_data    (broadcast_data[767:576]),
        .cmd_valid  (cmd_valid[3]),
        .cmd_op     (cmd_op[7:6]),
        .cmd_col    (cmd_col[23:18]),
        .cmd_row    (cmd_row[35:27]),
        .cmd_u      (source_u[71:54]),
        .cmd_v      (source_v[71:54]),
        .cmd_data   (cmd_data[511:384]),
        .out_valid  (stripe_out_valid[3]),
        .out_data   (stripe_out_data[511:384]),
        .overrun    (stripe_overrun[3]),
        .mbist_start(stripe_mbist_start),
        .mbist_done (stripe_mbist_done[3]),
        .mbist_fail (stripe_mbist_fail[23:18]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (8'd0),
        .scan_out   ()
    );

endmodule
