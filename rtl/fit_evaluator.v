// One sample evaluator: table entry times sample, accumulated over the slot.
module fit_evaluator #(
    parameter MERGED = 1
) (
    input  wire               clk,
    input  wire [31:0]        entry,          // {slope, value}
    input  wire signed [12:0] sample,         // less the pixel's sample mean, rounded down
    input  wire               first,          // product of slot cycle 0 reaches the accumulator
    output reg  signed [30:0] sum_value,
    output reg  signed [30:0] sum_slope
);

    // READ REGISTER
    reg signed [15:0] value;
    reg signed [15:0] slope;
    reg signed [12:0] x;

    always @(posedge clk) begin
        value <= entry[15:0];
        slope <= entry[31:16];
        x <= sample;
    end

    // PRODUCTS AND ACCUMULATORS
    // With slots of four cycles or more the two partial products go straight into the accumulators,
    // so the sums complete one cycle earlier. A two-cycle slot needs that cycle elsewhere and keeps the
    // product register.
    generate
        if (MERGED) begin : g_merged
            wire signed [6:0]  x_low = {1'b0, x[5:0]};
            wire signed [6:0]  x_high = x[12:6];
            reg  signed [22:0] value_low;
            reg  signed [22:0] value_high;
            reg  signed [22:0] slope_low;
            reg  signed [22:0] slope_high;

            always @(posedge clk) begin
                value_low <= value * x_low;
                value_high <= value * x_high;
                slope_low <= slope * x_low;
                slope_high <= slope * x_high;
            end

            always @(posedge clk) begin
                sum_value <= (first ? 31'sd0 : sum_value) + 31'(value_low) + (31'(value_high) <<< 6);
                sum_slope <= (first ? 31'sd0 : sum_slope) + 31'(slope_low) + (31'(slope_high) <<< 6);
            end
        end else begin : g_staged
            wire signed [27:0] product_value;
            wire signed [27:0] product_slope;

            fit_multiply #(
                .A_WIDTH   (16),
                .B_WIDTH   (13),
                .SPLIT     (6),
                .DROP      (0),
                .OUT_WIDTH (28)
            ) u_value (
                .clk     (clk),
                .a       (value),
                .b       (x),
                .product (product_value)
            );

            fit_multiply #(
                .A_WIDTH   (16),
                .B_WIDTH   (13),
                .SPLIT     (6),
                .DROP      (0),
                .OUT_WIDTH (28)
            ) u_slope (
                .clk     (clk),
                .a       (slope),
                .b       (x),
                .product (product_slope)
            );

            always @(posedge clk) begin
                sum_value <= (first ? 31'sd0 : sum_value) + 31'(product_value);
                sum_slope <= (first ? 31'sd0 : sum_slope) + 31'(product_slope);
            end
        end
    endgenerate

endmodule
