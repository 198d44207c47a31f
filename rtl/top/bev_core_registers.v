// Core register copies

module bev_core_registers (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_mode,

    // Weight FIFO read side
    input  wire        fifo_valid,
    output wire        fifo_ready,
    output wire        fifo_hold,
    input  wire [34:0] fifo_data,

    // Frame and BIST handshakes
    input  wire        frame_busy,
    input  wire        start_ack,
    input  wire        bist_active,
    input  wire        bist_ack,
    output reg         start_pending,
    output reg         bist_pending,

    // Status for the register port
    input  wire        bist_done,
    input  wire [3:0]  stripe_active,
    input  wire [3:0]  stripe_overrun,
    input  wire [1:0]  stream_framing,
    output reg  [8:0]  status,

    // Register copies
    output reg  [3:0]  stripe_enable,
    output reg  [7:0]  frame_rows,
    output reg  [15:0] pose_cos,
    output reg  [15:0] pose_sin,
    output reg  [15:0] pose_tx,
    output reg  [15:0] pose_ty,

    // Weight store write
    output reg         weight_write,
    output reg         weight_bank,
    output reg  [1:0]  weight_sram,
    output reg  [7:0]  weight_address,
    output reg  [63:0] weight_data
);

    reg  [8:0]  weight_word;
    reg  [2:0]  weight_part;
    reg  [31:0] weight_even;
    reg         command_held;
    reg  [3:0]  hold_count;

    wire [2:0]  code;
    wire [31:0] value;
    wire        idle;
    wire        run_command;
    wire        take;
    wire        hold_done;
    wire        pop;
    wire        pop_weight;
    wire        copy_clk;

    assign code = fifo_data[34:32];

    assign value = fifo_data[31:0];

    // Apply writes only while no frame, BIST or command waits
    assign idle = ~frame_busy & ~bist_active & ~start_pending & ~bist_pending & ~command_held & reset_n;

    assign fifo_ready = idle;

    assign pop = fifo_valid & fifo_ready;

    assign run_command = (code == 3'd1) & (value[0] | value[1]);

    assign take = pop & run_command;

    // Show the pop of a START or MBIST to reg_clk 12 cycles after status shows its run.
    // PENDING and BUSY cross to reg_clk through separate synchronizers, and
    // the hold keeps BUSY or MBIST_BUSY at 1 there before PENDING falls.
    assign hold_done = command_held & (hold_count == 4'd12);

    assign fifo_hold = command_held & ~hold_done;

    assign pop_weight = pop & (code == 3'd7);

    // Keep the copies behind a gate opened by each pop
    langur_clock_gate u_copy_gate (
        .clk      (clk),
        .enable   (pop | ~reset_n),
        .test_mode(test_mode),
        .gated_clk(copy_clk)
    );

    always @(posedge copy_clk) begin
        if (!reset_n) begin
            stripe_enable <= 4'hF;
            frame_rows    <= 8'd192;
            pose_cos      <= 16'h4000;
            pose_sin      <= 16'h0000;
            pose_tx       <= 16'h0000;
            pose_ty       <= 16'h0000;
            weight_word   <= 9'd0;
            weight_part   <= 3'd0;
        end else if (pop) begin
            case (code)
                3'd0: begin
                    stripe_enable <= value[3:0];
                    frame_rows    <= value[15:8];
                end
                3'd2: pose_cos <= value[15:0];
                3'd3: pose_sin <= value[15:0];
                3'd4: pose_tx  <= value[15:0];
                3'd5: pose_ty  <= value[15:0];
                3'd6: begin
                    weight_word <= value[11:3];
                    weight_part <= value[2:0];
                end
                3'd7: begin
                    if (weight_part >= 3'd5) begin
                        weight_word <= weight_word + 9'd1;
                        weight_part <= 3'd0;
                    end else begin
                        weight_part <= weight_part + 3'd1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Pair the two halves of a 64-bit weight write
    always @(posedge copy_clk) begin
        if (pop_weight && !weight_part[0] && weight_part != 3'd6) begin
            weight_even <= value;
        end
    end

    always @(posedge copy_clk) begin
        if (pop_weight) begin
            weight_bank    <= weight_word[0];
            weight_sram    <= weight_part[2:1];
            weight_address <= weight_word[8:1];
            weight_data    <= {value, weight_even};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            weight_write <= 1'b0;
        end else begin
            weight_write <= pop_weight & weight_part[0] & (weight_part != 3'd7);
        end
    end

    // Keep a taken command at the FIFO head until its hold ends
    always @(posedge clk) begin
        if (!reset_n) begin
            command_held <= 1'b0;
            hold_count   <= 4'd0;
        end else if (take) begin
            command_held <= 1'b1;
            hold_count   <= 4'd0;
        end else if (hold_done) begin
            command_held <= 1'b0;
            hold_count   <= 4'd0;
        end else if (command_held) begin
            hold_count <= hold_count + 4'd1;
        end
    end

    // Hold commands until the sequencer or BIST takes them
    always @(posedge clk) begin
        if (!reset_n) begin
            start_pending <= 1'b0;
            bist_pending  <= 1'b0;
        end else begin
            if (take && value[0]) begin
                start_pending <= 1'b1;
            end else if (start_ack) begin
                start_pending <= 1'b0;
            end
            if (take && value[1]) begin
                bist_pending <= 1'b1;
            end else if (bist_ack) begin
                bist_pending <= 1'b0;
            end
        end
    end

    // Register the status bits ahead of their synchronizers
    always @(posedge clk) begin
        if (!reset_n) begin
            status <= 9'd0;
        end else begin
            status <= {stream_framing, stripe_overrun & stripe_active, bist_done,
                       bist_pending | bist_active, start_pending | frame_busy};
        end
    end

endmodule
