// Pose coordinate generator

module bev_pose_generator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // Frame settings
    input  wire         settings_latch,
    input  wire         frame_start,
    input  wire [15:0]  pose_cos,
    input  wire [15:0]  pose_sin,
    input  wire [15:0]  pose_tx,
    input  wire [15:0]  pose_ty,

    // Source points of the next warp, one pair per stripe
    input  wire         prepare,
    output wire         ready,
    output wire [71:0]  source_u,
    output wire [71:0]  source_v
);

    localparam ACC = 26;

    reg  signed [15:0]    cos_value;
    reg  signed [15:0]    sin_value;
    reg  signed [15:0]    tx_value;
    reg  signed [15:0]    ty_value;

    reg  signed [ACC-1:0] sin_minus_cos;
    reg  signed [ACC-1:0] sin_plus_cos;
    reg  signed [ACC-1:0] cos_step;
    reg  signed [ACC-1:0] sin_step;

    reg  signed [ACC-1:0] row_u;
    reg  signed [ACC-1:0] row_v;
    reg  signed [ACC-1:0] col_u;
    reg  signed [ACC-1:0] col_v;
    reg  [5:0]            column;

    reg  signed [ACC-1:0] sweep_u;
    reg  signed [ACC-1:0] sweep_v;
    reg  [2:0]            sweep_phase;
    reg                   sweeping;
    reg                   ready_q;


    wire signed [ACC-1:0] cos_wide;
    wire signed [ACC-1:0] sin_wide;
    wire signed [ACC-1:0] start_u;
    wire signed [ACC-1:0] start_v;
    wire signed [ACC-1:0] next_row_u;
    wire signed [ACC-1:0] next_row_v;
    wire [17:0]           point_u;
    wire [17:0]           point_v;
    wire                  settings_clk;
    wire                  step_clk;
    wire                  sweep_clk;

    // Latch the pose for the whole frame
    langur_clock_gate u_settings_gate (
        .clk      (clk),
        .enable   (settings_latch | ~rst_n),
        .test_mode(test_mode),
        .gated_clk(settings_clk)
    );

    always @(posedge settings_clk) begin
        cos_value <= pose_cos;
        sin_value <= pose_sin;
        tx_value  <= pose_tx;
        ty_value  <= pose_ty;
    end

    // Derive the per-frame constants
    assign cos_wide = {{(ACC-16){cos_value[15]}}, cos_value};

    assign sin_wide = {{(ACC-16){sin_value[15]}}, sin_value};

    always @(posedge clk) begin
        sin_minus_cos <= sin_wide - cos_wide;
        sin_plus_cos  <= sin_wide + cos_wide;
        cos_step      <= (cos_wide <<< 5) + (cos_wide <<< 4);
        sin_step      <= (sin_wide <<< 5) + (sin_wide <<< 4);
    end

    // Start at cell (-1, -1), where u = 97 (S - C) + 32 and v = 32 - 97 (S + C)
    assign start_u = (sin_minus_cos <<< 6) + (sin_minus_cos <<< 5) + sin_minus_cos + 26'sd32;

    assign start_v = 26'sd32 - ((sin_plus_cos <<< 6) + (sin_plus_cos <<< 5) + sin_plus_cos);

    assign next_row_u = row_u - sin_wide;

    assign next_row_v = row_v + cos_wide;

    // Step the cursor once per prepared warp
    langur_clock_gate u_step_gate (
        .clk      (clk),
        .enable   (frame_start | prepare | ~rst_n),
        .test_mode(test_mode),
        .gated_clk(step_clk)
    );

    always @(posedge step_clk) begin
        if (!rst_n || frame_start) begin
            column <= 6'd0;
        end else if (column == 6'd49) begin
            column <= 6'd0;
        end else begin
            column <= column + 6'd1;
        end
    end

    always @(posedge step_clk) begin
        if (frame_start) begin
            row_u <= start_u;
            row_v <= start_v;
            col_u <= start_u;
            col_v <= start_v;
        end else if (column == 6'd49) begin
            row_u <= next_row_u;
            row_v <= next_row_v;
            col_u <= next_row_u;
            col_v <= next_row_v;
        end else begin
            col_u <= col_u + cos_wide;
            col_v <= col_v + sin_wide;
        end
    end

    // Sweep the four stripes, 48 columns apart
    always @(posedge clk) begin
        if (!rst_n) begin
            sweeping    <= 1'b0;
            sweep_phase <= 3'd0;
            ready_q     <= 1'b0;
        end else if (prepare) begin
            sweeping    <= 1'b1;
            sweep_phase <= 3'd0;
            ready_q     <= 1'b0;
        end else if (sweeping) begin
            sweep_phase <= sweep_phase + 3'd1;
            if (sweep_phase == 3'd3) begin
                sweeping <= 1'b0;
                ready_q  <= 1'b1;
            end
        end
    end

    langur_clock_gate u_sweep_gate (
        .clk      (clk),
        .enable   (prepare | sweeping | ~rst_n),
        .test_mode(test_mode),
        .gated_clk(sweep_clk)
    );

    always @(posedge sweep_clk) begin
        if (prepare) begin
            sweep_u <= col_u;
            sweep_v <= col_v;
        end else begin
            sweep_u <= sweep_u + cos_step;
            sweep_v <= sweep_v + sin_step;
        end
    end

    assign ready = ready_q & ~prepare;

    // Round, offset and clamp one stripe per cycle
    bev_pose_clamp u_clamp_u (
        .sum   (sweep_u),
        .offset(tx_value),
        .point (point_u)
    );

    bev_pose_clamp u_clamp_v (
        .sum   (sweep_v),
        .offset(ty_value),
        .point (point_v)
    );

    // Hold each stripe's point until the next preparation
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_result
            localparam [1:0] STRIPE = p;

            reg  [17:0] u_q;
            reg  [17:0] v_q;
            wire        result_clk;

            langur_clock_gate u_result_gate (
                .clk      (clk),
                .enable   ((sweeping & (sweep_phase[1:0] == STRIPE)) | ~rst_n),
                .test_mode(test_mode),
                .gated_clk(result_clk)
            );

            always @(posedge result_clk) begin
                u_q <= point_u;
                v_q <= point_v;
            end

            assign source_u[18*p +: 18] = u_q;
            assign source_v[18*p +: 18] = v_q;
        end
    endgenerate

endmodule
