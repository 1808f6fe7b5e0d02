// Iterative vectoring CORDIC, one iteration a cycle, giving the angle and scaled magnitude of a vector.
module fit_cordic (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               start,
    input  wire signed [19:0] start_x,
    input  wire signed [19:0] start_y,
    input  wire        [17:0] start_angle,      // 2^18 a turn
    output reg                magnitude_valid,  // x after eleven iterations
    output wire        [18:0] magnitude,
    output wire        [15:0] angle
);

    reg               running;
    reg        [3:0]  step;
    reg signed [19:0] x;
    reg signed [19:0] y;
    reg        [17:0] z;

    // ARCTANGENT TABLE
    function [17:0] arctangent;
        input [3:0] index;
        case (index)
            4'd0:    arctangent = 18'd32768;
            4'd1:    arctangent = 18'd19344;
            4'd2:    arctangent = 18'd10221;
            4'd3:    arctangent = 18'd5188;
            4'd4:    arctangent = 18'd2604;
            4'd5:    arctangent = 18'd1303;
            4'd6:    arctangent = 18'd652;
            4'd7:    arctangent = 18'd326;
            4'd8:    arctangent = 18'd163;
            4'd9:    arctangent = 18'd81;
            4'd10:   arctangent = 18'd41;
            4'd11:   arctangent = 18'd20;
            4'd12:   arctangent = 18'd10;
            default: arctangent = 18'd5;
        endcase
    endfunction

    // ITERATION
    wire signed [19:0] x_shifted = x >>> step;
    wire signed [19:0] y_shifted = y >>> step;
    wire               clockwise = ~y[19];
    wire signed [19:0] x_next = clockwise ? x + y_shifted : x - y_shifted;
    wire signed [19:0] y_next = clockwise ? y - x_shifted : y + x_shifted;
    wire               last_step = running & (step == 4'd13);
    wire        [17:0] z_next = clockwise ? z + arctangent(step) : z - arctangent(step);

    // A vector in the left half-plane is turned by half a turn with a ones' complement.
    // The one-LSB offset this leaves is far below the sample resolution.
    wire               fold = start_x[19];

    assign magnitude = x[18:0];
    assign angle = z[17:2];

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 4'd0;
            magnitude_valid <= 1'b0;
        end else begin
            magnitude_valid <= running & (step == 4'd10);
            if (start) begin
                running <= 1'b1;
                step <= 4'd0;
            end else if (running) begin
                running <= ~last_step;
                step <= step + 4'd1;
            end
        end
    end

    // DATAPATH
    always @(posedge clk) begin
        if (start) begin
            x <= start_x ^ {20{fold}};
            y <= start_y ^ {20{fold}};
            z <= start_angle ^ {fold, 17'd0};
        end else if (running) begin
            x <= x_next;
            y <= y_next;
            z <= z_next;
        end
    end

endmodule
