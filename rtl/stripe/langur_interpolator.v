// Bilinear interpolator

module langur_interpolator (
    input              clk,
    input              rst_n,
    input              test_mode,
    input              begin_blend,
    input      [511:0] taps,
    input      [3:0]   tap_valid,
    input      [8:0]   column_weight,
    input      [8:0]   row_weight,
    output reg [127:0] warped
);

    // Walk four groups of four channels
    reg       active;
    reg [1:0] group;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            group <= 2'd0;
        end else if (begin_blend) begin
            active <= 1'b1;
            group <= 2'd0;
        end else if (active) begin
            group <= group + 2'd1;
            if (group == 2'd3) begin
                active <= 1'b0;
            end
        end
    end

    // Stage valid bits
    reg slice_valid;
    reg half_valid;
    reg column_valid;
    reg row_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            slice_valid <= 1'b0;
            half_valid <= 1'b0;
            column_valid <= 1'b0;
            row_valid <= 1'b0;
        end else begin
            slice_valid <= active;
            half_valid <= slice_valid;
            column_valid <= half_valid;
            row_valid <= column_valid;
        end
    end

    // Stage clock gates
    wire slice_clk;
    wire half_clk;
    wire column_clk;
    wire row_clk;
    wire warped_clk;

    langur_clock_gate u_slice_gate (
        .clk       (clk),
        .enable    (active | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (slice_clk)
    );

    langur_clock_gate u_half_gate (
        .clk       (clk),
        .enable    (slice_valid | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (half_clk)
    );

    langur_clock_gate u_column_gate (
        .clk       (clk),
        .enable    (half_valid | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (column_clk)
    );

    langur_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (column_valid | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (row_clk)
    );

    langur_clock_gate u_warped_gate (
        .clk       (clk),
        .enable    (row_valid | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (warped_clk)
    );

    // Slice stage
    reg [31:0] even_top;
    reg [31:0] odd_top;
    reg [31:0] even_bottom;
    reg [31:0] odd_bottom;
    reg [8:0]  column_even;
    reg [8:0]  column_odd;
    reg [8:0]  slice_row_weight;

    // Select four channels of each bank and mask unused taps
    // Carry the weights down with the data, because the state window loads
    // the next blend's weights while this blend is still in the pipeline.
    always @(posedge slice_clk) begin
        even_top <= taps[32*group +: 32] & {32{tap_valid[0]}};
        odd_top <= taps[128 + 32*group +: 32] & {32{tap_valid[1]}};
        even_bottom <= taps[256 + 32*group +: 32] & {32{tap_valid[2]}};
        odd_bottom <= taps[384 + 32*group +: 32] & {32{tap_valid[3]}};
        column_even <= 9'd256 - column_weight;
        column_odd <= column_weight;
        slice_row_weight <= row_weight;
    end

    // Half stage
    reg        [11:0] top_lower [0:3];
    reg signed [11:0] top_upper [0:3];
    reg        [11:0] bottom_lower [0:3];
    reg signed [11:0] bottom_upper [0:3];
    reg        [8:0]  half_row_weight;

    reg        [11:0] top_lower_sum [0:3];
    reg signed [11:0] top_upper_sum [0:3];
    reg        [11:0] bottom_lower_sum [0:3];
    reg signed [11:0] bottom_upper_sum [0:3];

    // Blend along the row by rows of selected weights, bits 0-3 and 4-7 apart
    always @* begin : half_sums
        integer c;
        integer b;

        for (c = 0; c < 4; c = c + 1) begin
            top_lower_sum[c] = 12'd0;
            bottom_lower_sum[c] = 12'd0;
            for (b = 0; b < 4; b = b + 1) begin
                top_lower_sum[c] = top_lower_sum[c] + ({3'd0, pick(even_top[8*c+b], odd_top[8*c+b], column_even, column_odd)} << b);
                bottom_lower_sum[c] = bottom_lower_sum[c] + ({3'd0, pick(even_bottom[8*c+b], odd_bottom[8*c+b], column_even, column_odd)} << b);
            end

            top_upper_sum[c] = 12'sd0;
            bottom_upper_sum[c] = 12'sd0;
            for (b = 4; b < 8; b = b + 1) begin
                if (b == 7) begin
                    top_upper_sum[c] = top_upper_sum[c] - ($signed({3'd0, pick(even_top[8*c+b], odd_top[8*c+b], column_even, column_odd)}) <<< (b - 4));
                    bottom_upper_sum[c] = bottom_upper_sum[c] - ($signed({3'd0, pick(even_bottom[8*c+b], odd_bottom[8*c+b], column_even, column_odd)}) <<< (b - 4));
                end else begin
                    top_upper_sum[c] = top_upper_sum[c] + ($signed({3'd0, pick(even_top[8*c+b], odd_top[8*c+b], column_even, column_odd)}) <<< (b - 4));
                    bottom_upper_sum[c] = bottom_upper_sum[c] + ($signed({3'd0, pick(even_bottom[8*c+b], odd_bottom[8*c+b], column_even, column_odd)}) <<< (b - 4));
                end
            end
        end
    end

    // Hold the halves
    always @(posedge half_clk) begin : half_load
        integer n;

        for (n = 0; n < 4; n = n + 1) begin
            top_lower[n] <= top_lower_sum[n];
            top_upper[n] <= top_upper_sum[n];
            bottom_lower[n] <= bottom_lower_sum[n];
            bottom_upper[n] <= bottom_upper_sum[n];
        end
        half_row_weight <= slice_row_weight;
    end

    // Column stage
    reg signed [16:0] top_blend [0:3];
    reg signed [16:0] bottom_blend [0:3];
    reg        [8:0]  row_even;
    reg        [8:0]  row_odd;

    // Join the halves and turn the row weight into its even and odd pair
    always @(posedge column_clk) begin : column_load
        integer n;

        for (n = 0; n < 4; n = n + 1) begin
            top_blend[n] <= {top_upper[n][11], top_upper[n], 4'd0} + {5'd0, top_lower[n]};
            bottom_blend[n] <= {bottom_upper[n][11], bottom_upper[n], 4'd0} + {5'd0, bottom_lower[n]};
        end
        row_even <= 9'd256 - half_row_weight;
        row_odd <= half_row_weight;
    end

    // Row stage
    reg        [12:0] low_lower [0:3];
    reg        [11:0] low_upper [0:3];
    reg        [11:0] high_lower [0:3];
    reg signed [11:0] high_upper [0:3];

    reg        [12:0] low_lower_sum [0:3];
    reg        [11:0] low_upper_sum [0:3];
    reg        [11:0] high_lower_sum [0:3];
    reg signed [11:0] high_upper_sum [0:3];

    // Blend along the column by rows of selected weights, in four parts
    always @* begin : row_sums
        integer c;
        integer b;

        for (c = 0; c < 4; c = c + 1) begin
            low_lower_sum[c] = 13'd0;
            for (b = 0; b < 5; b = b + 1) begin
                low_lower_sum[c] = low_lower_sum[c] + ({4'd0, pick(top_blend[c][b], bottom_blend[c][b], row_even, row_odd)} << b);
            end

            low_upper_sum[c] = 12'd0;
            for (b = 5; b < 9; b = b + 1) begin
                low_upper_sum[c] = low_upper_sum[c] + ({3'd0, pick(top_blend[c][b], bottom_blend[c][b], row_even, row_odd)} << (b - 5));
            end

            high_lower_sum[c] = 12'd0;
            for (b = 9; b < 13; b = b + 1) begin
                high_lower_sum[c] = high_lower_sum[c] + ({3'd0, pick(top_blend[c][b], bottom_blend[c][b], row_even, row_odd)} << (b - 9));
            end

            high_upper_sum[c] = 12'sd0;
            for (b = 13; b < 17; b = b + 1) begin
                if (b == 16) begin
                    high_upper_sum[c] = high_upper_sum[c] - ($signed({3'd0, pick(top_blend[c][b], bottom_blend[c][b], row_even, row_odd)}) <<< (b - 13));
                end else begin
                    high_upper_sum[c] = high_upper_sum[c] + ($signed({3'd0, pick(top_blend[c][b], bottom_blend[c][b], row_even, row_odd)}) <<< (b - 13));
                end
            end
        end
    end

    // Hold the parts
    always @(posedge row_clk) begin : row_load
        integer n;

        for (n = 0; n < 4; n = n + 1) begin
            low_lower[n] <= low_lower_sum[n];
            low_upper[n] <= low_upper_sum[n];
            high_lower[n] <= high_lower_sum[n];
            high_upper[n] <= high_upper_sum[n];
        end
    end

    // Add the parts and round to nearest at bit 16
    reg [24:0] total [0:3];

    always @* begin : totals
        integer c;

        for (c = 0; c < 4; c = c + 1) begin
            total[c] = {high_upper[c], 13'd0} + {4'd0, high_lower[c], 9'd0} + {8'd0, low_upper[c], 5'd0} + {12'd0, low_lower[c]} + 25'd32768;
        end
    end

    // Shift the finished channels in from the top
    always @(posedge warped_clk) begin
        warped <= {total[3][23:16], total[2][23:16], total[1][23:16], total[0][23:16], warped[127:32]};
    end

    // Weight for one bit of the even and odd operand
    function automatic [8:0] pick;
        input       even_bit;
        input       odd_bit;
        input [8:0] even_weight;
        input [8:0] odd_weight;
        begin
            case ({odd_bit, even_bit})
                2'b01: pick = even_weight;
                2'b10: pick = odd_weight;
                2'b11: pick = 9'd256;
                default: pick = 9'd0;
            endcase
        end
    endfunction

endmodule
