// One sample evaluator: table entry times sample, accumulated over the slot.
module fit_evaluator (
    input  wire               clk,
    input  wire [31:0]        entry,          // {slope, value}
    input  wire [11:0]        sample,
    input  wire               first,          // product of slot cycle 0 reaches the accumulator
    output reg  signed [30:0] sum_value,
    output reg  signed [30:0] sum_slope
);

    // READ REGISTER
    reg signed [15:0] value;
    reg signed [15:0] slope;
    reg        [11:0] x;

    always @(posedge clk) begin
        value <= entry[15:0];
        slope <= entry[31:16];
        x <= sample;
    end

    // PRODUCTS
    wire signed [12:0] x_signed = {1'b0, x};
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
        .b       (x_signed),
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
        .b       (x_signed),
        .product (product_slope)
    );

    // ACCUMULATORS
    always @(posedge clk) begin
        sum_value <= (first ? 31'sd0 : sum_value) + {{3{product_value[27]}}, product_value};
        sum_slope <= (first ? 31'sd0 : sum_slope) + {{3{product_slope[27]}}, product_slope};
    end

endmodule
