// Two-stage signed multiply-add, split on the second operand, with a scaled output.
module fit_multiply_add #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16,
    parameter SPLIT = 8,
    parameter ADD_WIDTH = 32,
    parameter DROP = 0,                 // low sum bits dropped
    parameter OUT_WIDTH = 32
) (
    input  wire                        clk,
    input  wire signed [A_WIDTH-1:0]   a,
    input  wire signed [B_WIDTH-1:0]   b,
    input  wire signed [ADD_WIDTH-1:0] addend,
    output reg  signed [OUT_WIDTH-1:0] product
);

    localparam FULL_WIDTH = ((A_WIDTH + B_WIDTH > ADD_WIDTH) ? A_WIDTH + B_WIDTH : ADD_WIDTH) + 1;

    wire signed [SPLIT:0]           b_low = {1'b0, b[SPLIT-1:0]};
    wire signed [B_WIDTH-SPLIT-1:0] b_high = b[B_WIDTH-1:SPLIT];

    // PARTIAL PRODUCTS
    reg signed [A_WIDTH+SPLIT:0]           low;
    reg signed [A_WIDTH+B_WIDTH-SPLIT-1:0] high;
    reg signed [ADD_WIDTH-1:0]             addend_held;

    always @(posedge clk) begin
        low <= a * b_low;
        high <= a * b_high;
        addend_held <= addend;
    end

    // FINAL SUM
    wire signed [FULL_WIDTH-1:0] low_wide = FULL_WIDTH'(low);
    wire signed [FULL_WIDTH-1:0] high_wide = FULL_WIDTH'(high) <<< SPLIT;
    wire signed [FULL_WIDTH-1:0] addend_wide = FULL_WIDTH'(addend_held);
    wire signed [FULL_WIDTH-1:0] sum = low_wide + high_wide + addend_wide;

    always @(posedge clk) begin
        product <= OUT_WIDTH'(sum >>> DROP);
    end

endmodule
