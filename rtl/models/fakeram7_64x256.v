// fakeram7_64x256 simulation model

module fakeram7_64x256 (
    output reg [255:0]  rd_out,
    input      [5:0]    addr_in,
    input               we_in,
    input      [255:0]  wd_in,
    input               clk,
    input               ce_in
);

    reg [255:0] memory [0:63];
    reg [8*256-1:0] fault_target;
    reg [8*256-1:0] own_path;
    reg             fault_active;
    integer         target_bytes;
    integer         i;

    // Arm the read fault when the plusarg names this instance
    initial begin
        fault_active = 1'b0;
        fault_target = 0;
        $sformat(own_path, "%m");
        if ($value$plusargs("sram_fault=%s", fault_target)) begin
            target_bytes = 0;
            for (i = 0; i < 256; i = i + 1) begin
                if (fault_target[8*i +: 8] != 8'd0) begin
                    target_bytes = i + 1;
                end
            end
            fault_active = (target_bytes > 0);
            for (i = 0; i < 256; i = i + 1) begin
                if (i < target_bytes && own_path[8*i +: 8] != fault_target[8*i +: 8]) begin
                    fault_active = 1'b0;
                end
            end
            if (fault_active) begin
                $display("%m: read fault armed on bit 0 of address 5");
            end
        end
    end

    // Access the array
    always @(posedge clk) begin
        if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
            for (i = 0; i < 64; i = i + 1) begin
                memory[i] <= {256{1'bx}};
            end
            rd_out <= {256{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
            memory[addr_in] <= wd_in;
            rd_out <= {256{1'bx}};
        end else if (ce_in === 1'b1) begin
            rd_out <= memory[addr_in];
            if (fault_active && addr_in == 5) begin
                rd_out[0] <= ~memory[addr_in][0];
            end
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
