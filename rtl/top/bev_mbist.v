// Memory BIST control

module bev_mbist (
    input  wire         clk,
    input  wire         rst_n,

    // Start handshake
    input  wire         bist_pending,
    input  wire         frame_busy,
    output reg          bist_ack,
    output reg          bist_active,
    output reg          bist_done,
    output wire [31:0]  bist_fail,

    // Partitions
    output reg          stripe_start,
    input  wire [3:0]   stripe_done,
    input  wire [23:0]  stripe_fail,

    // Weight store SRAMs
    output wire [5:0]   weight_sel,
    output wire [5:0]   weight_en,
    output wire [5:0]   weight_we,
    output wire [47:0]  weight_addr,
    output wire [383:0] weight_wdata,
    input  wire [383:0] weight_rdata,

    // Row buffer SRAMs
    output wire [1:0]   row_sel,
    output wire [1:0]   row_en,
    output wire [1:0]   row_we,
    output wire [15:0]  row_addr,
    output wire [255:0] row_wdata,
    input  wire [255:0] row_rdata
);

    reg  [3:0] wait_count;
    reg        engine_start;

    wire [7:0] engine_busy;
    wire [7:0] engine_done;
    wire [7:0] engine_fail;
    wire       all_done;

    // Let the gates open before the engines and partitions start
    always @(posedge clk) begin
        if (!rst_n) begin
            bist_ack     <= 1'b0;
            bist_active  <= 1'b0;
            bist_done    <= 1'b0;
            wait_count   <= 4'd0;
            engine_start <= 1'b0;
            stripe_start <= 1'b0;
        end else begin
            bist_ack     <= 1'b0;
            engine_start <= 1'b0;
            stripe_start <= 1'b0;
            if (!bist_active) begin
                if (bist_pending && !frame_busy && !bist_ack) begin
                    bist_ack    <= 1'b1;
                    bist_active <= 1'b1;
                    bist_done   <= 1'b0;
                    wait_count  <= 4'd0;
                end
            end else begin
                if (wait_count != 4'd15) begin
                    wait_count <= wait_count + 4'd1;
                end
                if (wait_count == 4'd3) begin
                    engine_start <= 1'b1;
                    stripe_start <= 1'b1;
                end
                if (wait_count == 4'd15 && all_done) begin
                    bist_active <= 1'b0;
                    bist_done   <= 1'b1;
                end
            end
        end
    end

    // Wait for every top engine and every partition
    assign all_done = (&engine_done) & (&stripe_done) & ~(|engine_busy);

    // One March C- engine per weight SRAM
    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : g_weight
            langur_mbist_march #(
                .ADDR_BITS(8),
                .DATA_BITS(64),
                .WORDS    (256)
            ) u_march (
                .clk       (clk),
                .rst_n     (rst_n),
                .start     (engine_start),
                .busy      (engine_busy[s]),
                .done      (engine_done[s]),
                .fail      (engine_fail[s]),
                .sram_en   (weight_en[s]),
                .sram_we   (weight_we[s]),
                .sram_addr (weight_addr[8*s +: 8]),
                .sram_wdata(weight_wdata[64*s +: 64]),
                .sram_rdata(weight_rdata[64*s +: 64])
            );

            assign weight_sel[s] = engine_busy[s];
        end

        for (s = 0; s < 2; s = s + 1) begin : g_row
            langur_mbist_march #(
                .ADDR_BITS(8),
                .DATA_BITS(128),
                .WORDS    (256)
            ) u_march (
                .clk       (clk),
                .rst_n     (rst_n),
                .start     (engine_start),
                .busy      (engine_busy[6 + s]),
                .done      (engine_done[6 + s]),
                .fail      (engine_fail[6 + s]),
                .sram_en   (row_en[s]),
                .sram_we   (row_we[s]),
                .sram_addr (row_addr[8*s +: 8]),
                .sram_wdata(row_wdata[128*s +: 128]),
                .sram_rdata(row_rdata[128*s +: 128])
            );

            assign row_sel[s] = engine_busy[6 + s];
        end
    endgenerate

    // Map the results as the MBIST_FAIL register reads them
    assign bist_fail = {stripe_fail, engine_fail};

endmodule
