// State window

module langur_state_window (
    input              clk,
    input              rst_n,
    input              test_mode,
    input      [1:0]   stripe_id,
    input      [7:0]   frame_rows,
    input              frame_start,
    input              cmd_valid,
    input      [1:0]   cmd_op,
    input      [5:0]   cmd_col,
    input      [8:0]   cmd_row,
    input      [17:0]  cmd_u,
    input      [17:0]  cmd_v,
    input      [127:0] cmd_data,
    output             begin_blend,
    output     [511:0] taps,
    output reg [3:0]   tap_valid,
    output reg [8:0]   column_weight,
    output reg [8:0]   row_weight,
    output reg         overrun,
    input              mbist_start,
    output     [3:0]   mbist_done,
    output     [3:0]   mbist_fail
);

    localparam [1:0] OP_WARP = 2'd0;
    localparam [1:0] OP_ZERO = 2'd1;
    localparam [1:0] OP_WRITE = 2'd2;

    wire is_warp;
    wire is_zero;
    wire is_write;

    assign is_warp = cmd_valid & (cmd_op == OP_WARP);
    assign is_zero = cmd_valid & (cmd_op == OP_ZERO);
    assign is_write = cmd_valid & (cmd_op == OP_WRITE);

    // Split the source point
    wire signed [10:0] column_left;
    wire signed [10:0] column_right;
    wire signed [10:0] row_upper;
    wire signed [10:0] row_lower;
    wire [7:0]         column_fraction;
    wire [7:0]         row_fraction;

    assign column_left = {{1{cmd_u[17]}}, cmd_u[17:8]};
    assign column_right = column_left + 11'sd1;
    assign row_upper = {{1{cmd_v[17]}}, cmd_v[17:8]};
    assign row_lower = row_upper + 11'sd1;
    assign column_fraction = cmd_u[7:0];
    assign row_fraction = cmd_v[7:0];

    // Place the taps in the window
    reg  signed [10:0] window_base;
    wire signed [10:0] k_left;
    wire signed [10:0] k_right;
    wire signed [11:0] row_centre;
    wire signed [11:0] lift_upper;
    wire signed [11:0] lift_lower;
    wire signed [10:0] last_row;

    always @* begin
        case (stripe_id)
            2'd0: window_base = -11'sd8;
            2'd1: window_base = 11'sd40;
            2'd2: window_base = 11'sd88;
            default: window_base = 11'sd136;
        endcase
    end

    assign k_left = column_left - window_base;
    assign k_right = column_right - window_base;
    assign row_centre = {{3{cmd_row[8]}}, cmd_row};
    assign lift_upper = {row_upper[10], row_upper} - row_centre;
    assign lift_lower = {row_lower[10], row_lower} - row_centre;
    assign last_row = {3'd0, frame_rows} - 11'sd1;

    // Check grid and window bounds of each tap
    wire [1:0] column_in_grid;
    wire [1:0] column_in_window;
    wire [1:0] row_in_grid;
    wire [1:0] row_in_window;

    assign column_in_grid[0] = (column_left >= 11'sd0) && (column_left <= 11'sd191);
    assign column_in_grid[1] = (column_right >= 11'sd0) && (column_right <= 11'sd191);
    assign column_in_window[0] = (k_left >= 11'sd0) && (k_left <= 11'sd63);
    assign column_in_window[1] = (k_right >= 11'sd0) && (k_right <= 11'sd63);
    assign row_in_grid[0] = (row_upper >= 11'sd0) && (row_upper <= last_row);
    assign row_in_grid[1] = (row_lower >= 11'sd0) && (row_lower <= last_row);
    assign row_in_window[0] = (lift_upper >= -12'sd7) && (lift_upper <= 12'sd7);
    assign row_in_window[1] = (lift_lower >= -12'sd7) && (lift_lower <= 12'sd7);

    // Map taps onto banks by row and column parity
    reg  [3:0]  read_next;
    reg  [31:0] address_next;
    integer     b;

    always @* begin
        for (b = 0; b < 4; b = b + 1) begin
            if (((b & 1) != 0) ^ column_left[0]) begin
                address_next[8*b +: 5] = k_right[5:1];
            end else begin
                address_next[8*b +: 5] = k_left[5:1];
            end
            if (((b & 2) != 0) ^ row_upper[0]) begin
                address_next[8*b+5 +: 3] = row_lower[3:1];
                read_next[b] = is_warp & row_in_grid[1] & row_in_window[1];
            end else begin
                address_next[8*b+5 +: 3] = row_upper[3:1];
                read_next[b] = is_warp & row_in_grid[0] & row_in_window[0];
            end
            if (((b & 1) != 0) ^ column_left[0]) begin
                read_next[b] = read_next[b] & column_in_grid[1] & column_in_window[1];
            end else begin
                read_next[b] = read_next[b] & column_in_grid[0] & column_in_window[0];
            end
        end
    end

    wire overrun_event;

    assign overrun_event = is_warp & (
          (column_in_grid[0] & row_in_grid[0] & ~(column_in_window[0] & row_in_window[0]))
        | (column_in_grid[1] & row_in_grid[0] & ~(column_in_window[1] & row_in_window[0]))
        | (column_in_grid[0] & row_in_grid[1] & ~(column_in_window[0] & row_in_window[1]))
        | (column_in_grid[1] & row_in_grid[1] & ~(column_in_window[1] & row_in_window[1])));

    // Bank read stage
    reg        blend_1;
    reg        blend_2;
    reg [3:0]  read_1;
    reg [3:0]  read_2;
    reg [31:0] address_1;
    reg [8:0]  column_weight_1;
    reg [8:0]  row_weight_1;
    reg [8:0]  column_weight_2;
    reg [8:0]  row_weight_2;
    reg        overrun_1;

    always @(posedge clk) begin
        if (!rst_n) begin
            blend_1 <= 1'b0;
            blend_2 <= 1'b0;
            read_1 <= 4'd0;
            read_2 <= 4'd0;
            overrun_1 <= 1'b0;
        end else begin
            blend_1 <= is_warp | is_zero;
            blend_2 <= blend_1;
            read_1 <= read_next;
            read_2 <= read_1;
            overrun_1 <= overrun_event;
        end
    end

    // Turn the weights round when the left or upper tap sits in an odd bank
    always @(posedge clk) begin
        address_1 <= address_next;
        column_weight_1 <= column_left[0] ? 9'd256 - column_fraction : {1'b0, column_fraction};
        row_weight_1 <= row_upper[0] ? 9'd256 - row_fraction : {1'b0, row_fraction};
        column_weight_2 <= column_weight_1;
        row_weight_2 <= row_weight_1;
    end

    assign begin_blend = blend_2;

    // Sticky overrun flag of the frame
    always @(posedge clk) begin
        if (!rst_n || frame_start) begin
            overrun <= 1'b0;
        end else if (overrun_1) begin
            overrun <= 1'b1;
        end
    end

    // Hold the blend settings with the taps
    wire settings_clk;

    langur_clock_gate u_settings_gate (
        .clk       (clk),
        .enable    (blend_2 | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (settings_clk)
    );

    always @(posedge settings_clk) begin
        tap_valid <= read_2;
        column_weight <= column_weight_2;
        row_weight <= row_weight_2;
    end

    // Banks, each with its tap register and March C- engine
    wire [3:0] write_bank;
    wire [7:0] write_address;

    assign write_address = {cmd_row[3:1], cmd_col[5:1]};

    wire [511:0] bank_rdata;
    wire [3:0]   bist_busy;
    wire [3:0]   bist_en;
    wire [3:0]   bist_we;
    wire [31:0]  bist_addr;
    wire [511:0] bist_wdata;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : gen_bank
            assign write_bank[k] = is_write & (cmd_row[0] == ((k & 2) != 0)) & (cmd_col[0] == ((k & 1) != 0));

            langur_mbist_march #(
                .ADDR_BITS (8),
                .DATA_BITS (128),
                .WORDS     (256)
            ) u_mbist (
                .clk        (clk),
                .rst_n      (rst_n),
                .start      (mbist_start),
                .busy       (bist_busy[k]),
                .done       (mbist_done[k]),
                .fail       (mbist_fail[k]),
                .sram_en    (bist_en[k]),
                .sram_we    (bist_we[k]),
                .sram_addr  (bist_addr[8*k +: 8]),
                .sram_wdata (bist_wdata[128*k +: 128]),
                .sram_rdata (bank_rdata[128*k +: 128])
            );

            wire        tap_clk;
            reg [127:0] tap;

            langur_clock_gate u_tap_gate (
                .clk       (clk),
                .enable    (read_2[k] | ~rst_n),
                .test_mode (test_mode),
                .gated_clk (tap_clk)
            );

            always @(posedge tap_clk) begin
                tap <= bank_rdata[128*k +: 128];
            end

            assign taps[128*k +: 128] = tap;
        end
    endgenerate

    langur_sram_256x128 u_bank0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .en         (read_1[0] | write_bank[0]),
        .we         (write_bank[0]),
        .addr       (write_bank[0] ? write_address : address_1[7:0]),
        .wdata      (cmd_data),
        .rdata      (bank_rdata[127:0]),
        .rd_used    (read_2[0]),
        .bist_sel   (bist_busy[0]),
        .bist_en    (bist_en[0]),
        .bist_we    (bist_we[0]),
        .bist_addr  (bist_addr[7:0]),
        .bist_wdata (bist_wdata[127:0])
    );

    langur_sram_256x128 u_bank1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .en         (read_1[1] | write_bank[1]),
        .we         (write_bank[1]),
        .addr       (write_bank[1] ? write_address : address_1[15:8]),
        .wdata      (cmd_data),
        .rdata      (bank_rdata[255:128]),
        .rd_used    (read_2[1]),
        .bist_sel   (bist_busy[1]),
        .bist_en    (bist_en[1]),
        .bist_we    (bist_we[1]),
        .bist_addr  (bist_addr[15:8]),
        .bist_wdata (bist_wdata[255:128])
    );

    langur_sram_256x128 u_bank2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .en         (read_1[2] | write_bank[2]),
        .we         (write_bank[2]),
        .addr       (write_bank[2] ? write_address : address_1[23:16]),
        .wdata      (cmd_data),
        .rdata      (bank_rdata[383:256]),
        .rd_used    (read_2[2]),
        .bist_sel   (bist_busy[2]),
        .bist_en    (bist_en[2]),
        .bist_we    (bist_we[2]),
        .bist_addr  (bist_addr[23:16]),
        .bist_wdata (bist_wdata[383:256])
    );

    langur_sram_256x128 u_bank3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .en         (read_1[3] | write_bank[3]),
        .we         (write_bank[3]),
        .addr       (write_bank[3] ? write_address : address_1[31:24]),
        .wdata      (cmd_data),
        .rdata      (bank_rdata[511:384]),
        .rd_used    (read_2[3]),
        .bist_sel   (bist_busy[3]),
        .bist_en    (bist_en[3]),
        .bist_we    (bist_we[3]),
        .bist_addr  (bist_addr[31:24]),
        .bist_wdata (bist_wdata[511:384])
    );

endmodule
