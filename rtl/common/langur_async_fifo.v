// Asynchronous FIFO

module langur_async_fifo #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 3
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_empty,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    output wire             rd_valid,
    input  wire             rd_ready,
    input  wire             rd_hold,
    output wire [WIDTH-1:0] rd_data
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam PTR   = DEPTH_LOG2 + 1;

    reg [WIDTH-1:0] storage [0:DEPTH-1];

    reg  [PTR-1:0] write_binary;
    reg  [PTR-1:0] write_gray;
    wire [PTR-1:0] read_gray_synced;
    wire [PTR-1:0] write_binary_next;
    wire           write_full;
    wire           write_push;

    reg  [PTR-1:0] read_binary;
    reg  [PTR-1:0] read_gray_local;
    reg  [PTR-1:0] read_gray;
    wire [PTR-1:0] write_gray_synced;
    wire [PTR-1:0] read_binary_next;
    wire           read_empty;
    wire           read_pop;

    // Cross pointers
    genvar i;
    generate
        for (i = 0; i < PTR; i = i + 1) begin : g_ptr_sync
            langur_sync_bit u_read_to_write (
                .clk  (wr_clk),
                .rst_n(wr_rst_n),
                .d    (read_gray[i]),
                .q    (read_gray_synced[i])
            );

            langur_sync_bit u_write_to_read (
                .clk  (rd_clk),
                .rst_n(rd_rst_n),
                .d    (write_gray[i]),
                .q    (write_gray_synced[i])
            );
        end
    endgenerate

    // Write side
    assign write_full = (write_gray == {~read_gray_synced[PTR-1:PTR-2], read_gray_synced[PTR-3:0]});

    assign wr_ready = wr_rst_n & ~write_full;

    assign wr_empty = (write_gray == read_gray_synced);

    assign write_push = wr_valid & wr_ready;

    assign write_binary_next = write_binary + 1'b1;

    always @(posedge wr_clk) begin
        if (!wr_rst_n) begin
            write_binary <= {PTR{1'b0}};
            write_gray   <= {PTR{1'b0}};
        end else if (write_push) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always @(posedge wr_clk) begin
        if (write_push) begin
            storage[write_binary[DEPTH_LOG2-1:0]] <= wr_data;
        end
    end

    // Read side
    assign read_empty = (read_gray_local == write_gray_synced);

    assign rd_valid = rd_rst_n & ~read_empty;

    assign read_pop = rd_valid & rd_ready;

    assign read_binary_next = read_binary + 1'b1;

    always @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            read_binary     <= {PTR{1'b0}};
            read_gray_local <= {PTR{1'b0}};
        end else if (read_pop) begin
            read_binary     <= read_binary_next;
            read_gray_local <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // Show a pop to the write side one cycle later, or once rd_hold falls
    always @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            read_gray <= {PTR{1'b0}};
        end else if (!rd_hold) begin
            read_gray <= read_gray_local;
        end
    end

    assign rd_data = storage[read_binary[DEPTH_LOG2-1:0]];

endmodule
