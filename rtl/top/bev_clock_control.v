// Clock and reset island

module bev_clock_control (
    input  wire       clk,
    input  wire       reg_clk,
    input  wire       rst_n,
    input  wire       reg_rst_n,
    input  wire       test_mode,

    // Synchronized resets
    output wire       core_reset_n,
    output wire       crossing_reset_n,
    output wire       register_reset_n,

    // Gate requests
    input  wire       frame_want,
    input  wire       weight_want,
    input  wire       row_buffer_want,
    input  wire       mbist_want,
    input  wire       feature_want,
    input  wire       state_want,
    input  wire [3:0] stripe_want,

    // Stream permissions
    output reg        feature_allow,
    output reg        state_allow,

    // Gated clocks
    output wire       frame_clk,
    output wire       weight_clk,
    output wire       row_buffer_clk,
    output wire       mbist_clk,
    output wire       feature_clk,
    output wire       state_clk,
    output wire [3:0] stripe_clk
);

    wire core_in_clk_n;
    wire register_in_clk_n;
    wire register_in_reg_n;
    wire core_in_reg_n;

    reg       frame_enable;
    reg       weight_enable;
    reg       row_buffer_enable;
    reg       mbist_enable;
    reg       feature_enable;
    reg       state_enable;
    reg [3:0] stripe_enable;

    // Synchronize both resets into both clocks
    langur_reset_sync u_core_reset (
        .clk        (clk),
        .reset_in_n (rst_n),
        .reset_out_n(core_in_clk_n)
    );

    langur_reset_sync u_register_reset_core (
        .clk        (clk),
        .reset_in_n (reg_rst_n),
        .reset_out_n(register_in_clk_n)
    );

    langur_reset_sync u_register_reset (
        .clk        (reg_clk),
        .reset_in_n (reg_rst_n),
        .reset_out_n(register_in_reg_n)
    );

    langur_reset_sync u_core_reset_register (
        .clk        (reg_clk),
        .reset_in_n (rst_n),
        .reset_out_n(core_in_reg_n)
    );

    assign core_reset_n     = core_in_clk_n;
    assign crossing_reset_n = core_in_clk_n & register_in_clk_n;
    assign register_reset_n = register_in_reg_n & core_in_reg_n;

    // Register gate enables beside the gates
    always @(posedge clk) begin
        frame_enable      <= frame_want | ~crossing_reset_n;
        weight_enable     <= weight_want | ~crossing_reset_n;
        row_buffer_enable <= row_buffer_want | ~crossing_reset_n;
        mbist_enable      <= mbist_want | ~crossing_reset_n;
        stripe_enable     <= stripe_want | {4{~crossing_reset_n}};
    end

    // Open stream gates a cycle before tready and close them a cycle after
    always @(posedge clk) begin
        feature_allow  <= feature_want & core_reset_n;
        state_allow    <= state_want & core_reset_n;
        feature_enable <= feature_want | feature_allow | ~crossing_reset_n;
        state_enable   <= state_want | state_allow | ~crossing_reset_n;
    end

    // Unit gates
    langur_clock_gate u_frame_gate (
        .clk      (clk),
        .enable   (frame_enable),
        .test_mode(test_mode),
        .gated_clk(frame_clk)
    );

    langur_clock_gate u_weight_gate (
        .clk      (clk),
        .enable   (weight_enable),
        .test_mode(test_mode),
        .gated_clk(weight_clk)
    );

    langur_clock_gate u_row_buffer_gate (
        .clk      (clk),
        .enable   (row_buffer_enable),
        .test_mode(test_mode),
        .gated_clk(row_buffer_clk)
    );

    langur_clock_gate u_mbist_gate (
        .clk      (clk),
        .enable   (mbist_enable),
        .test_mode(test_mode),
        .gated_clk(mbist_clk)
    );

    langur_clock_gate u_feature_gate (
        .clk      (clk),
        .enable   (feature_enable),
        .test_mode(test_mode),
        .gated_clk(feature_clk)
    );

    langur_clock_gate u_state_gate (
        .clk      (clk),
        .enable   (state_enable),
        .test_mode(test_mode),
        .gated_clk(state_clk)
    );

    // Partition root gates
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_root
            langur_clock_gate u_root_gate (
                .clk      (clk),
                .enable   (stripe_enable[p]),
                .test_mode(test_mode),
                .gated_clk(stripe_clk[p])
            );
        end
    endgenerate

endmodule
