// March C- memory test

module langur_mbist_march #(
    parameter ADDR_BITS = 8,
    parameter DATA_BITS = 64,
    parameter WORDS     = 256
) (
    input                  clk,
    input                  rst_n,
    input                  start,
    output                 busy,
    output                 done,
    output                 fail,
    output                 sram_en,
    output                 sram_we,
    output [ADDR_BITS-1:0] sram_addr,
    output [DATA_BITS-1:0] sram_wdata,
    input  [DATA_BITS-1:0] sram_rdata
);

    localparam integer LAST_WORD = WORDS - 1;
    localparam [ADDR_BITS-1:0] LAST_ADDRESS = LAST_WORD[ADDR_BITS-1:0];

    reg                 busy_q;
    reg                 done_q;
    reg                 fail_q;
    reg                 finish_q;
    reg [2:0]           element;
    reg                 second_op;
    reg [ADDR_BITS-1:0] address;
    reg                 check_q;
    reg                 expect_q;

    wire is_read;
    wire read_value;
    wire write_value;
    wire down;
    wire next_down;
    wire last_op;
    wire [ADDR_BITS-1:0] end_address;

    // Decode the current march element
    assign is_read = (element != 3'd0) & ~second_op;
    assign read_value = (element == 3'd2) | (element == 3'd4);
    assign write_value = (element == 3'd1) | (element == 3'd3);
    assign down = (element == 3'd3) | (element == 3'd4);
    assign next_down = (element == 3'd2) | (element == 3'd3);
    assign last_op = (element == 3'd0) | (element == 3'd5) | second_op;
    assign end_address = down ? {ADDR_BITS{1'b0}} : LAST_ADDRESS;

    // Step through elements and addresses
    always @(posedge clk) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            finish_q <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= {ADDR_BITS{1'b0}};
        end else if (start) begin
            busy_q <= 1'b1;
            finish_q <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= {ADDR_BITS{1'b0}};
        end else begin
            finish_q <= 1'b0;
            if (busy_q) begin
                if (!last_op) begin
                    second_op <= 1'b1;
                end else begin
                    second_op <= 1'b0;
                    if (address != end_address) begin
                        address <= down ? address - 1'b1 : address + 1'b1;
                    end else if (element == 3'd5) begin
                        busy_q <= 1'b0;
                        finish_q <= 1'b1;
                    end else begin
                        element <= element + 3'd1;
                        address <= next_down ? LAST_ADDRESS : {ADDR_BITS{1'b0}};
                    end
                end
            end
        end
    end

    // Compare read data one cycle after each read
    always @(posedge clk) begin
        if (!rst_n) begin
            check_q <= 1'b0;
            expect_q <= 1'b0;
            done_q <= 1'b0;
            fail_q <= 1'b0;
        end else if (start) begin
            check_q <= 1'b0;
            done_q <= 1'b0;
            fail_q <= 1'b0;
        end else begin
            check_q <= busy_q & is_read;
            expect_q <= read_value;
            if (check_q && (expect_q ? ~&sram_rdata : |sram_rdata)) begin
                fail_q <= 1'b1;
            end
            if (finish_q) begin
                done_q <= 1'b1;
            end
        end
    end

    assign busy = busy_q;
    assign done = done_q;
    assign fail = fail_q;
    assign sram_en = busy_q;
    assign sram_we = ~is_read;
    assign sram_addr = address;
    assign sram_wdata = {DATA_BITS{second_op ? write_value : 1'b0}};

endmodule
