// Frame cycle counter

module bev_frame_timer (
    input  wire        clk,
    input  wire        reg_clk,
    input  wire        core_reset_n,
    input  wire        register_reset_n,
    input  wire        test_mode,

    // Sequencer
    input  wire        frame_busy,

    // Register port copy
    output reg  [25:0] frame_cycles
);

    localparam [25:0] COUNT_LIMIT = 26'h3FF_FFFF;

    reg  [25:0] count;
    reg  [25:0] held;
    reg         busy_q;
    reg         done_toggle;
    reg         done_seen;

    wire        frame_end;
    wire        count_clk;
    wire        held_clk;
    wire        copy_clk;
    wire        done_sync;
    wire        copy_load;

    assign frame_end = busy_q & ~frame_busy;

    // Count the cycles of a running frame
    langur_clock_gate u_count_gate (
        .clk      (clk),
        .enable   (frame_busy | busy_q | ~core_reset_n),
        .test_mode(test_mode),
        .gated_clk(count_clk)
    );

    always @(posedge count_clk) begin
        if (!core_reset_n) begin
            busy_q <= 1'b0;
            count  <= 26'd0;
        end else begin
            busy_q <= frame_busy;
            if (!frame_busy) begin
                count <= 26'd0;
            end else if (count != COUNT_LIMIT) begin
                count <= count + 26'd1;
            end
        end
    end

    // Hold the count of the last frame and flag it to the register clock
    langur_clock_gate u_held_gate (
        .clk      (clk),
        .enable   (frame_end | ~core_reset_n),
        .test_mode(test_mode),
        .gated_clk(held_clk)
    );

    // The enables repeat the gates' conditions, because test mode opens
    // every gate and the held count must still change only at a frame end.
    always @(posedge held_clk) begin
        if (!core_reset_n) begin
            held        <= 26'd0;
            done_toggle <= 1'b0;
        end else if (frame_end) begin
            held        <= count;
            done_toggle <= ~done_toggle;
        end
    end

    // Synchronize the flag without a reset
    // The synchronizer and the edge register keep following the flag while
    // the register clock's reset is asserted, so a release never reads as a
    // frame end.
    langur_sync_bit #(
        .HAS_RESET(0)
    ) u_done_sync (
        .clk  (reg_clk),
        .rst_n(1'b1),
        .d    (done_toggle),
        .q    (done_sync)
    );

    always @(posedge reg_clk) begin
        done_seen <= done_sync;
    end

    assign copy_load = done_sync ^ done_seen;

    // Copy the held count once the flag has crossed
    langur_clock_gate u_copy_gate (
        .clk      (reg_clk),
        .enable   (copy_load | ~register_reset_n),
        .test_mode(test_mode),
        .gated_clk(copy_clk)
    );

    always @(posedge copy_clk) begin
        if (!register_reset_n) begin
            frame_cycles <= 26'd0;
        end else if (copy_load) begin
            frame_cycles <= held;
        end
    end

endmodule
