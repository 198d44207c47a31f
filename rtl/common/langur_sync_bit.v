// Bit synchronizer

module langur_sync_bit #(
    parameter RESET_VALUE = 1'b0,
    parameter HAS_RESET   = 1
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg stage1_q;
    reg stage2_q;

    generate
        if (HAS_RESET) begin : g_reset
            always @(posedge clk) begin
                if (!rst_n) begin
                    stage1_q <= RESET_VALUE;
                    stage2_q <= RESET_VALUE;
                end else begin
                    stage1_q <= d;
                    stage2_q <= stage1_q;
                end
            end
        end else begin : g_free
            // Follow the input through a reset, so that a release reads no edge
            always @(posedge clk) begin
                stage1_q <= d;
                stage2_q <= stage1_q;
            end
        end
    endgenerate

    assign q = stage2_q;

endmodule
