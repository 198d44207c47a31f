// Operand window

module langur_operand_window (
    input           clk,
    input           rst_n,
    input           test_mode,
    input           load,
    input  [255:0]  row_above,
    input  [255:0]  row_centre,
    input  [255:0]  row_new,
    input           shift,
    output [2303:0] window
);

    reg  [767:0] next_column;
    reg  [767:0] column_left;
    reg  [767:0] column_middle;
    reg  [767:0] column_right;
    wire         next_clk;
    wire         window_clk;

    langur_clock_gate u_next_gate (
        .clk       (clk),
        .enable    (load | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (next_clk)
    );

    langur_clock_gate u_window_gate (
        .clk       (clk),
        .enable    (shift | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (window_clk)
    );

    // Load the next column, upper row first
    always @(posedge next_clk) begin
        next_column <= {row_new, row_centre, row_above};
    end

    // Shift the window one column to the left
    always @(posedge window_clk) begin
        column_left <= column_middle;
        column_middle <= column_right;
        column_right <= next_column;
    end

    // Order the cells as neighbour k = 3 (dy + 1) + (dx + 1)
    assign window = {column_right[767:512], column_middle[767:512], column_left[767:512],
                     column_right[511:256], column_middle[511:256], column_left[511:256],
                     column_right[255:0], column_middle[255:0], column_left[255:0]};

endmodule
