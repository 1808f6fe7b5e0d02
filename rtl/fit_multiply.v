// Two-stage signed multiply-add, split on the second operand.
module fit_multiply #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16,
    parameter SPLIT = 8,
    parameter ADD_WIDTH = 32,
    parameter OUT_WIDTH = 32
) (
    input  wire                        clk,
    input  wire signed [A_WIDTH-1:0]   a,
    input  wire signed [B_WIDTH-1:0]   b,
    input  wire signed [ADD_WIDTH-1:0] addend,
    output reg  signed [OUT_WIDTH-1:0] product
);

    localparam LOW_WIDTH = A_WIDTH + SPLIT + 1;
    localparam HIGH_WIDTH = A_WIDTH + B_WIDTH - SPLIT;

    wire signed [SPLIT:0]              b_low = {1'b0, b[SPLIT-1:0]};
    wire signed [B_WIDTH-SPLIT-1:0]    b_high = b[B_WIDTH-1:SPLIT];

    // PARTIAL PRODUCTS
    reg signed [LOW_WIDTH-1:0]  low;
    reg signed [HIGH_WIDTH-1:0] high;
    reg signed [ADD_WIDTH-1:0]  addend_held;

    always @(posedge clk) begin
        low <= a * b_low;
        high <= a * b_high;
        addend_held <= addend;
    end

    // FINAL SUM
    wire signed [OUT_WIDTH-1:0] low_wide = low;
    wire signed [OUT_WIDTH-1:0] high_wide = high;
    wire signed [OUT_WIDTH-1:0] addend_wide = addend_held;

    always @(posedge clk) begin
        product <= low_wide + (high_wide <<< SPLIT) + addend_wide;
    end

endmodule
