// Register port

module bev_register_port (
    input  wire        reg_clk,
    input  wire        reset_n,
    input  wire        test_mode,

    // Port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [9:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output reg  [31:0] reg_rdata,

    // Weight FIFO write side
    output wire        fifo_valid,
    input  wire        fifo_ready,
    output wire [34:0] fifo_data,
    input  wire        fifo_empty,

    // Core status
    input  wire        status_busy,
    input  wire        status_mbist_busy,
    input  wire        status_mbist_done,
    input  wire [3:0]  status_overrun,
    input  wire [1:0]  status_framing,
    input  wire [31:0] status_mbist_fail,
    input  wire [25:0] frame_cycles
);

    localparam [31:0] ID_VALUE = 32'h4C42_5631;

    localparam [9:0] ADDR_ID           = 10'h000;
    localparam [9:0] ADDR_CONTROL      = 10'h001;
    localparam [9:0] ADDR_COMMAND      = 10'h002;
    localparam [9:0] ADDR_STATUS       = 10'h003;
    localparam [9:0] ADDR_MBIST_FAIL   = 10'h004;
    localparam [9:0] ADDR_FRAME_CYCLES = 10'h005;
    localparam [9:0] ADDR_POSE_COS     = 10'h008;
    localparam [9:0] ADDR_POSE_SIN     = 10'h009;
    localparam [9:0] ADDR_POSE_TX      = 10'h00A;
    localparam [9:0] ADDR_POSE_TY      = 10'h00B;
    localparam [9:0] ADDR_WEIGHT_ADDR  = 10'h010;
    localparam [9:0] ADDR_WEIGHT_DATA  = 10'h011;

    reg         request_q;
    reg         write_q;
    reg [9:0]   address_q;
    reg [31:0]  write_data_q;

    reg         respond_q;
    reg         ack_q;
    reg         skip_q;

    reg [3:0]   stripe_enable;
    reg [7:0]   frame_rows;
    reg [15:0]  pose_cos;
    reg [15:0]  pose_sin;
    reg [15:0]  pose_tx;
    reg [15:0]  pose_ty;
    reg [8:0]   weight_word;
    reg [2:0]   weight_part;

    reg [31:0]  mbist_fail;

    reg [2:0]   post_code;
    reg         posted;
    reg [31:0]  read_value;

    wire        open;
    wire        accept;
    wire        write_accept;
    wire        file_clk;
    wire        fail_clk;
    wire        read_clk;
    wire        busy_sync;
    wire        mbist_busy_sync;
    wire        mbist_done_sync;
    wire [3:0]  overrun_sync;
    wire [1:0]  framing_sync;

    // Sample the port every cycle
    always @(posedge reg_clk) begin
        if (!reset_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= reg_req;
        end
    end

    always @(posedge reg_clk) begin
        write_q      <= reg_we;
        address_q    <= reg_addr;
        write_data_q <= reg_wdata;
    end

    // Decode the FIFO code of a write
    always @(*) begin
        posted    = 1'b1;
        post_code = 3'd0;
        case (address_q)
            ADDR_CONTROL:     post_code = 3'd0;
            ADDR_COMMAND:     post_code = 3'd1;
            ADDR_POSE_COS:    post_code = 3'd2;
            ADDR_POSE_SIN:    post_code = 3'd3;
            ADDR_POSE_TX:     post_code = 3'd4;
            ADDR_POSE_TY:     post_code = 3'd5;
            ADDR_WEIGHT_ADDR: post_code = 3'd6;
            ADDR_WEIGHT_DATA: post_code = 3'd7;
            default:          posted    = 1'b0;
        endcase
    end

    // Take one access at a time
    assign open = request_q & ~respond_q & ~ack_q & ~skip_q & reset_n;

    assign fifo_valid = open & write_q & posted;

    assign fifo_data = {post_code, write_data_q};

    assign accept = open & (~(write_q & posted) | fifo_ready);

    assign write_accept = accept & write_q;

    // Sequence the handshake
    always @(posedge reg_clk) begin
        if (!reset_n) begin
            respond_q <= 1'b0;
            ack_q     <= 1'b0;
            skip_q    <= 1'b0;
        end else begin
            respond_q <= accept;
            ack_q     <= respond_q;
            skip_q    <= ack_q;
        end
    end

    assign reg_ack = ack_q & reset_n;

    // Hold the register file behind a gate opened by writes
    langur_clock_gate u_file_gate (
        .clk      (reg_clk),
        .enable   (write_accept | ~reset_n),
        .test_mode(test_mode),
        .gated_clk(file_clk)
    );

    always @(posedge file_clk) begin
        if (!reset_n) begin
            stripe_enable <= 4'hF;
            frame_rows    <= 8'd192;
            pose_cos      <= 16'h4000;
            pose_sin      <= 16'h0000;
            pose_tx       <= 16'h0000;
            pose_ty       <= 16'h0000;
            weight_word   <= 9'd0;
            weight_part   <= 3'd0;
        end else if (write_accept) begin
            case (address_q)
                ADDR_CONTROL: begin
                    stripe_enable <= write_data_q[3:0];
                    frame_rows    <= write_data_q[15:8];
                end
                ADDR_POSE_COS: pose_cos <= write_data_q[15:0];
                ADDR_POSE_SIN: pose_sin <= write_data_q[15:0];
                ADDR_POSE_TX:  pose_tx  <= write_data_q[15:0];
                ADDR_POSE_TY:  pose_ty  <= write_data_q[15:0];
                ADDR_WEIGHT_ADDR: begin
                    weight_word <= write_data_q[11:3];
                    weight_part <= write_data_q[2:0];
                end
                ADDR_WEIGHT_DATA: begin
                    if (weight_part >= 3'd5) begin
                        weight_word <= weight_word + 9'd1;
                        weight_part <= 3'd0;
                    end else begin
                        weight_part <= weight_part + 3'd1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Synchronize the core status bits
    langur_sync_bit u_busy_sync (
        .clk  (reg_clk),
        .rst_n(reset_n),
        .d    (status_busy),
        .q    (busy_sync)
    );

    langur_sync_bit u_mbist_busy_sync (
        .clk  (reg_clk),
        .rst_n(reset_n),
        .d    (status_mbist_busy),
        .q    (mbist_busy_sync)
    );

    langur_sync_bit u_mbist_done_sync (
        .clk  (reg_clk),
        .rst_n(reset_n),
        .d    (status_mbist_done),
        .q    (mbist_done_sync)
    );

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_overrun_sync
            langur_sync_bit u_sync (
                .clk  (reg_clk),
                .rst_n(reset_n),
                .d    (status_overrun[i]),
                .q    (overrun_sync[i])
            );
        end

        for (i = 0; i < 2; i = i + 1) begin : g_framing_sync
            langur_sync_bit u_sync (
                .clk  (reg_clk),
                .rst_n(reset_n),
                .d    (status_framing[i]),
                .q    (framing_sync[i])
            );
        end
    endgenerate

    // Capture the BIST result once the synchronized done is seen
    langur_clock_gate u_fail_gate (
        .clk      (reg_clk),
        .enable   (mbist_done_sync | mbist_busy_sync | ~reset_n),
        .test_mode(test_mode),
        .gated_clk(fail_clk)
    );

    always @(posedge fail_clk) begin
        if (!reset_n) begin
            mbist_fail <= 32'd0;
        end else if (mbist_done_sync) begin
            mbist_fail <= status_mbist_fail;
        end else if (mbist_busy_sync) begin
            mbist_fail <= 32'd0;
        end
    end

    // Select the read value
    always @(*) begin
        case (address_q)
            ADDR_ID:           read_value = ID_VALUE;
            ADDR_CONTROL:      read_value = {16'd0, frame_rows, 4'd0, stripe_enable};
            ADDR_STATUS:       read_value = {22'd0, framing_sync, overrun_sync, ~fifo_empty,
                                             mbist_done_sync, mbist_busy_sync, busy_sync};
            ADDR_MBIST_FAIL:   read_value = mbist_fail;
            ADDR_FRAME_CYCLES: read_value = {6'd0, frame_cycles};
            ADDR_POSE_COS:     read_value = {16'd0, pose_cos};
            ADDR_POSE_SIN:     read_value = {16'd0, pose_sin};
            ADDR_POSE_TX:      read_value = {16'd0, pose_tx};
            ADDR_POSE_TY:      read_value = {16'd0, pose_ty};
            ADDR_WEIGHT_ADDR:  read_value = {20'd0, weight_word, weight_part};
            default:           read_value = 32'd0;
        endcase
    end

    // Register the read data with the accepted access
    langur_clock_gate u_read_gate (
        .clk      (reg_clk),
        .enable   (accept | ~reset_n),
        .test_mode(test_mode),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        if (!reset_n) begin
            reg_rdata <= 32'd0;
        end else if (write_q) begin
            reg_rdata <= 32'd0;
        end else begin
            reg_rdata <= read_value;
        end
    end

endmodule
