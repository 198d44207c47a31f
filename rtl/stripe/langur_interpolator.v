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
    reg column_valid;
    reg row_valid;
    reg pipe_active;

    always @(posedge clk) begin
        if (!rst_n) begin
            column_valid <= 1'b0;
            row_valid <= 1'b0;
            pipe_active <= 1'b0;
        end else begin
            column_valid <= active;
            row_valid <= column_valid;
            pipe_active <= begin_blend | active | column_valid;
        end
    end

    wire pipe_clk;
    wire warped_clk;

    langur_clock_gate u_pipe_gate (
        .clk       (clk),
        .enable    (pipe_active | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (pipe_clk)
    );

    langur_clock_gate u_warped_gate (
        .clk       (clk),
        .enable    (row_valid | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (warped_clk)
    );

    // Select four channels of each bank and mask unused taps
    wire [31:0] even_top;
    wire [31:0] odd_top;
    wire [31:0] even_bottom;
    wire [31:0] odd_bottom;

    assign even_top = taps[32*group +: 32] & {32{tap_valid[0]}};
    assign odd_top = taps[128 + 32*group +: 32] & {32{tap_valid[1]}};
    assign even_bottom = taps[256 + 32*group +: 32] & {32{tap_valid[2]}};
    assign odd_bottom = taps[384 + 32*group +: 32] & {32{tap_valid[3]}};

    // Weights of the even and odd taps, which sum to 256
    wire [8:0] column_even;
    wire [8:0] row_even;

    assign column_even = 9'd256 - column_weight;

    reg [8:0] held_row_weight;

    always @(posedge pipe_clk) begin
        held_row_weight <= row_weight;
    end

    assign row_even = 9'd256 - held_row_weight;

    // Blend along the row, then along the column, by rows of selected weights
    reg signed [16:0] top_blend [0:3];
    reg signed [16:0] bottom_blend [0:3];
    reg        [16:0] low_part [0:3];
    reg signed [16:0] high_part [0:3];

    reg signed [17:0] top_sum [0:3];
    reg signed [17:0] bottom_sum [0:3];
    reg        [17:0] low_sum [0:3];
    reg signed [17:0] high_sum [0:3];
    reg signed [26:0] total [0:3];

    integer c;
    integer b;
    integer n;

    always @* begin
        for (c = 0; c < 4; c = c + 1) begin
            top_sum[c] = 18'sd0;
            bottom_sum[c] = 18'sd0;
            for (b = 0; b < 8; b = b + 1) begin
                if (b == 7) begin
                    top_sum[c] = top_sum[c] - ($signed({9'd0, pick(even_top[8*c+b], odd_top[8*c+b], column_even, column_weight)}) <<< b);
                    bottom_sum[c] = bottom_sum[c] - ($signed({9'd0, pick(even_bottom[8*c+b], odd_bottom[8*c+b], column_even, column_weight)}) <<< b);
                end else begin
                    top_sum[c] = top_sum[c] + ($signed({9'd0, pick(even_top[8*c+b], odd_top[8*c+b], column_even, column_weight)}) <<< b);
                    bottom_sum[c] = bottom_sum[c] + ($signed({9'd0, pick(even_bottom[8*c+b], odd_bottom[8*c+b], column_even, column_weight)}) <<< b);
                end
            end

            low_sum[c] = 18'd0;
            high_sum[c] = 18'sd0;
            for (b = 0; b < 9; b = b + 1) begin
                low_sum[c] = low_sum[c] + ({9'd0, pick(top_blend[c][b], bottom_blend[c][b], row_even, held_row_weight)} << b);
            end
            for (b = 9; b < 17; b = b + 1) begin
                if (b == 16) begin
                    high_sum[c] = high_sum[c] - ($signed({9'd0, pick(top_blend[c][b], bottom_blend[c][b], row_even, held_row_weight)}) <<< (b - 9));
                end else begin
                    high_sum[c] = high_sum[c] + ($signed({9'd0, pick(top_blend[c][b], bottom_blend[c][b], row_even, held_row_weight)}) <<< (b - 9));
                end
            end

            // Round to nearest at bit 16
            total[c] = ($signed({{10{high_part[c][16]}}, high_part[c]}) <<< 9) + $signed({10'd0, low_part[c]}) + 27'sd32768;
        end
    end

    always @(posedge pipe_clk) begin
        for (n = 0; n < 4; n = n + 1) begin
            top_blend[n] <= top_sum[n][16:0];
            bottom_blend[n] <= bottom_sum[n][16:0];
            low_part[n] <= low_sum[n][16:0];
            high_part[n] <= high_sum[n][16:0];
        end
    end

    // Shift the finished channels in from the top
    always @(posedge warped_clk) begin
        warped <= {total[3][23:16], total[2][23:16], total[1][23:16], total[0][23:16], warped[127:32]};
    end

    // Weight for one bit of the even and odd operand
    function [8:0] pick;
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
