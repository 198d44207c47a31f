// MAC lane

module langur_mac_lane (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             load,
    input      [7:0]  weight,
    input      [7:0]  activation,
    input             clear,
    input             last,
    output reg [23:0] sum
);

    reg               operand_valid;
    reg               operand_clear;
    reg               operand_last;
    reg signed [7:0]  operand_weight;
    reg signed [7:0]  operand_activation;
    reg               product_valid;
    reg               product_clear;
    reg               product_last;
    reg signed [15:0] product;
    reg               sum_load;
    reg signed [23:0] accumulator;

    wire operand_clk;
    wire product_clk;
    wire accumulator_clk;
    wire sum_clk;

    // Gate each stage with the valid bit of the stage before
    langur_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (load | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (operand_clk)
    );

    langur_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (operand_valid | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (product_clk)
    );

    langur_clock_gate u_accumulator_gate (
        .clk       (clk),
        .enable    (product_valid | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (accumulator_clk)
    );

    langur_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (sum_load | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (sum_clk)
    );

    // Track valid words through the lane
    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_clear <= 1'b0;
            operand_last <= 1'b0;
            product_valid <= 1'b0;
            product_clear <= 1'b0;
            product_last <= 1'b0;
            sum_load <= 1'b0;
        end else begin
            operand_valid <= load;
            operand_clear <= load & clear;
            operand_last <= load & last;
            product_valid <= operand_valid;
            product_clear <= operand_clear;
            product_last <= operand_last;
            sum_load <= product_last;
        end
    end

    // Register weight and activation together
    always @(posedge operand_clk) begin
        operand_weight <= weight;
        operand_activation <= activation;
    end

    // Multiply
    always @(posedge product_clk) begin
        product <= operand_weight * operand_activation;
    end

    // Accumulate, restarting at the first word of a segment
    always @(posedge accumulator_clk) begin
        if (product_clear) begin
            accumulator <= {{8{product[15]}}, product};
        end else begin
            accumulator <= accumulator + {{8{product[15]}}, product};
        end
    end

    // Hand the finished sum to the gate unit
    always @(posedge sum_clk) begin
        sum <= accumulator;
    end

endmodule
