// Previous state loader

module bev_state_loader (
    input  wire              clk,
    input  wire              rst_n,

    // Frame state
    input  wire              frame_start,
    input  wire              frame_running,
    input  wire [7:0]        frame_rows,
    input  wire [3:0]        stripe_active,
    input  wire signed [8:0] warp_done_row,

    // State beats
    input  wire              stream_allow,
    input  wire              beat_valid,
    output wire              beat_ready,
    output wire              accept,
    output wire [8:0]        rows_ready,

    // Window writes
    output wire              load_request,
    output wire [3:0]        load_targets,
    output wire [23:0]       load_cols,
    output wire [7:0]        load_row,
    input  wire              load_grant
);

    reg  [7:0] beat;
    reg  [8:0] row;

    wire [1:0] owner;
    wire [5:0] offset;
    wire [3:0] owner_mask;
    wire [3:0] left_mask;
    wire [3:0] right_mask;
    wire       offer;

    // Take row r once the warp of row r - 9 is done
    assign accept = frame_running & (row < {1'b0, frame_rows}) &
                    ($signed({1'b0, row}) <= $signed({warp_done_row[8], warp_done_row}) + 10'sd9);

    // Beat i is column 48 (i mod 4) + i / 4
    assign owner = beat[1:0];

    assign offset = beat[7:2];

    assign owner_mask = 4'd1 << owner;

    assign left_mask = (offset <= 6'd7) ? (owner_mask >> 1) : 4'd0;

    assign right_mask = (offset >= 6'd40) ? {owner_mask[2:0], 1'b0} : 4'd0;

    assign load_targets = (owner_mask | left_mask | right_mask) & stripe_active;

    // Window column k = col - (48p - 8)
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_col
            assign load_cols[6*p +: 6] = (owner == p)     ? offset + 6'd8  :
                                         (owner == p + 1) ? offset + 6'd56 :
                                                            offset - 6'd40;
        end
    endgenerate

    assign load_row = row[7:0];

    // Drop beats that no active window holds
    assign offer = beat_valid & accept & stream_allow;

    assign load_request = offer & (load_targets != 4'd0);

    assign beat_ready = offer & ((load_targets == 4'd0) | load_grant);

    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            beat <= 8'd0;
            row  <= 9'd0;
        end else if (beat_ready) begin
            if (beat == 8'd191) begin
                beat <= 8'd0;
                row  <= row + 9'd1;
            end else begin
                beat <= beat + 8'd1;
            end
        end
    end

    assign rows_ready = row;

endmodule
