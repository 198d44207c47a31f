// Source point rounding and clamp

module bev_pose_clamp (
    input  wire signed [25:0] sum,
    input  wire signed [15:0] offset,
    output wire        [17:0] point
);

    wire signed [19:0] scaled;
    wire signed [21:0] shifted;

    // Shift, recentre on cell 96 and add the offset
    assign scaled = sum[25:6];

    assign shifted = {{2{scaled[19]}}, scaled} + 22'sd24576 + {{6{offset[15]}}, offset};

    // Clamp to the signed 18-bit range
    assign point = (shifted > 22'sd131071)  ? 18'h1FFFF :
                   (shifted < -22'sd131072) ? 18'h20000 :
                   shifted[17:0];

endmodule
