// Reciprocal of a normalized 16-bit value by a 32-segment chord table.
module fit_recip #(
    parameter STAGES = 3                // 2 joins the chord product and the subtraction
) (
    input  wire        clk,
    input  wire [14:0] normalized,     // below the leading one
    output reg  [15:0] inverse         // about 2**30 / normalized, STAGES cycles later
);

    // SEGMENT TABLE
    reg [15:0] base_next;
    reg [9:0]  slope_next;

    always @(*) begin
        case (normalized[14:10])
            5'd0: begin base_next = 16'd32768; slope_next = 10'd993; end
            5'd1: begin base_next = 16'd31775; slope_next = 10'd935; end
            5'd2: begin base_next = 16'd30840; slope_next = 10'd881; end
            5'd3: begin base_next = 16'd29959; slope_next = 10'd832; end
            5'd4: begin base_next = 16'd29127; slope_next = 10'd787; end
            5'd5: begin base_next = 16'd28340; slope_next = 10'd746; end
            5'd6: begin base_next = 16'd27594; slope_next = 10'd707; end
            5'd7: begin base_next = 16'd26887; slope_next = 10'd673; end
            5'd8: begin base_next = 16'd26214; slope_next = 10'd639; end
            5'd9: begin base_next = 16'd25575; slope_next = 10'd609; end
            5'd10: begin base_next = 16'd24966; slope_next = 10'd581; end
            5'd11: begin base_next = 16'd24385; slope_next = 10'd554; end
            5'd12: begin base_next = 16'd23831; slope_next = 10'd529; end
            5'd13: begin base_next = 16'd23302; slope_next = 10'd507; end
            5'd14: begin base_next = 16'd22795; slope_next = 10'd485; end
            5'd15: begin base_next = 16'd22310; slope_next = 10'd465; end
            5'd16: begin base_next = 16'd21845; slope_next = 10'd445; end
            5'd17: begin base_next = 16'd21400; slope_next = 10'd428; end
            5'd18: begin base_next = 16'd20972; slope_next = 10'd412; end
            5'd19: begin base_next = 16'd20560; slope_next = 10'd395; end
            5'd20: begin base_next = 16'd20165; slope_next = 10'd381; end
            5'd21: begin base_next = 16'd19784; slope_next = 10'd366; end
            5'd22: begin base_next = 16'd19418; slope_next = 10'd353; end
            5'd23: begin base_next = 16'd19065; slope_next = 10'd340; end
            5'd24: begin base_next = 16'd18725; slope_next = 10'd329; end
            5'd25: begin base_next = 16'd18396; slope_next = 10'd317; end
            5'd26: begin base_next = 16'd18079; slope_next = 10'd307; end
            5'd27: begin base_next = 16'd17772; slope_next = 10'd296; end
            5'd28: begin base_next = 16'd17476; slope_next = 10'd286; end
            5'd29: begin base_next = 16'd17190; slope_next = 10'd277; end
            5'd30: begin base_next = 16'd16913; slope_next = 10'd269; end
            default: begin base_next = 16'd16644; slope_next = 10'd260; end
        endcase
    end

    reg [15:0] base;
    reg [9:0]  slope;
    reg [9:0]  remainder;

    always @(posedge clk) begin
        base <= base_next;
        slope <= slope_next;
        remainder <= normalized[9:0];
    end

    // CHORD STEP
    wire [9:0] drop_next = 10'(({10'd0, slope} * {10'd0, remainder}) >> 10);

    generate
        if (STAGES == 2) begin : g_joined
            always @(posedge clk) begin
                inverse <= base - {6'd0, drop_next};
            end
        end else begin : g_staged
            reg [15:0] base_held;
            reg [9:0]  drop;

            always @(posedge clk) begin
                base_held <= base;
                drop <= drop_next;
            end

            always @(posedge clk) begin
                inverse <= base_held - {6'd0, drop};
            end
        end
    endgenerate

endmodule
