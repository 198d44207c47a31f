// Line buffers

module langur_line_buffer (
    input          clk,
    input          rst_n,
    input          test_mode,
    input          warp_capture,
    input          warp_zero,
    input          warp_hold,
    input          warp_keep,
    input          warp_fetch,
    input          warp_store,
    input  [5:0]   cmd_col,
    input          row_odd,
    input          row_early,
    input  [127:0] cmd_data,
    input  [127:0] warped,
    output [255:0] row_above,
    output [255:0] row_centre,
    output [255:0] row_new,
    input          mbist_start,
    output [1:0]   mbist_done,
    output [1:0]   mbist_fail
);

    // Hold each WARP's features and column until its entry is written
    // Keep three copies, because a WARP can follow every 4 cycles and its
    // entry is written 11 cycles after it arrives.
    reg  [127:0] features_a;
    reg  [127:0] features_b;
    reg  [127:0] features_c;
    reg  [5:0]   column_a;
    reg  [5:0]   column_b;
    reg  [5:0]   column_c;
    reg          odd_a;
    reg          odd_b;
    reg          odd_c;
    reg          early_a;
    reg          early_b;
    reg          early_c;
    wire         hold_a_clk;
    wire         hold_b_clk;
    wire         hold_c_clk;

    langur_clock_gate u_hold_a_gate (
        .clk       (clk),
        .enable    (warp_capture | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (hold_a_clk)
    );

    langur_clock_gate u_hold_b_gate (
        .clk       (clk),
        .enable    (warp_hold | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (hold_b_clk)
    );

    langur_clock_gate u_hold_c_gate (
        .clk       (clk),
        .enable    (warp_keep | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (hold_c_clk)
    );

    always @(posedge hold_a_clk) begin
        features_a <= warp_zero ? 128'd0 : cmd_data;
        column_a <= cmd_col;
        odd_a <= row_odd;
        early_a <= row_early;
    end

    always @(posedge hold_b_clk) begin
        features_b <= features_a;
        column_b <= column_a;
        odd_b <= odd_a;
        early_b <= early_a;
    end

    always @(posedge hold_c_clk) begin
        features_c <= features_b;
        column_c <= column_b;
        odd_c <= odd_b;
        early_c <= early_b;
    end

    assign row_new = {warped, features_c};

    // Route line buffer w mod 2 to row w - 2 and the other to row w - 1
    // Rows up to 0 skip both reads and take zero entries, since no cell uses them.
    wire [255:0] line0_rdata;
    wire [255:0] line1_rdata;
    wire         fetch;
    wire         take_line0;
    wire         take_line1;

    assign fetch = warp_fetch & ~early_c;
    assign take_line0 = ~early_c & ~odd_c;
    assign take_line1 = ~early_c & odd_c;

    assign row_above = ({256{take_line0}} & line0_rdata) | ({256{take_line1}} & line1_rdata);
    assign row_centre = ({256{take_line1}} & line0_rdata) | ({256{take_line0}} & line1_rdata);

    // March C- engines
    wire [1:0]   bist_busy;
    wire [1:0]   bist_en;
    wire [1:0]   bist_we;
    wire [11:0]  bist_addr;
    wire [511:0] bist_wdata;
    wire [511:0] line_rdata;

    assign line_rdata = {line1_rdata, line0_rdata};

    genvar k;

    generate
        for (k = 0; k < 2; k = k + 1) begin : gen_line
            langur_mbist_march #(
                .ADDR_BITS (6),
                .DATA_BITS (256),
                .WORDS     (64)
            ) u_mbist (
                .clk        (clk),
                .rst_n      (rst_n),
                .start      (mbist_start),
                .busy       (bist_busy[k]),
                .done       (mbist_done[k]),
                .fail       (mbist_fail[k]),
                .sram_en    (bist_en[k]),
                .sram_we    (bist_we[k]),
                .sram_addr  (bist_addr[6*k +: 6]),
                .sram_wdata (bist_wdata[256*k +: 256]),
                .sram_rdata (line_rdata[256*k +: 256])
            );
        end
    endgenerate

    // Read both buffers, then write the new entry over row w - 2
    langur_sram_64x256 u_line0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .en         (fetch | (warp_store & ~odd_c)),
        .we         (warp_store),
        .addr       (column_c),
        .wdata      (row_new),
        .rdata      (line0_rdata),
        .rd_used    (warp_store & ~early_c),
        .bist_sel   (bist_busy[0]),
        .bist_en    (bist_en[0]),
        .bist_we    (bist_we[0]),
        .bist_addr  (bist_addr[5:0]),
        .bist_wdata (bist_wdata[255:0])
    );

    langur_sram_64x256 u_line1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .en         (fetch | (warp_store & odd_c)),
        .we         (warp_store),
        .addr       (column_c),
        .wdata      (row_new),
        .rdata      (line1_rdata),
        .rd_used    (warp_store & ~early_c),
        .bist_sel   (bist_busy[1]),
        .bist_en    (bist_en[1]),
        .bist_we    (bist_we[1]),
        .bist_addr  (bist_addr[11:6]),
        .bist_wdata (bist_wdata[511:256])
    );

endmodule
