// Reset synchronizer

module langur_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n
);

    reg stage1_q;
    reg stage2_q;

    // Both edges pass through two plain flops, because no scan flop of the
    // kit has an asynchronous clear. Assertion therefore waits for the clock.
    always @(posedge clk) begin
        stage1_q <= reset_in_n;
        stage2_q <= stage1_q;
    end

    assign reset_out_n = stage2_q;

endmodule
