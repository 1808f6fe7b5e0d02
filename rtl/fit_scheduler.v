// Slot rotation of the fit loop and the context of each loop stage.
module fit_scheduler #(
    parameter EVALUATORS = 2,
    parameter INDEX_BITS = 3,
    parameter STEP_BITS = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    output reg  [4:0]            loop_cycle,
    output wire [STEP_BITS-1:0]  slot_cycle,
    output wire                  odd_cycle,
    output wire                  issue_load,
    output wire [INDEX_BITS-1:0] issue_index,
    output wire                  accumulate_first,
    output wire                  hold_w1,
    output wire                  hold_w2,
    output wire                  hold_k1,
    output wire                  hold_k2,
    output wire                  hold_rho,
    output wire [INDEX_BITS-1:0] late_index,
    output wire [INDEX_BITS-1:0] back_index,
    output wire                  back_active
);

    localparam CYCLES = 8 / EVALUATORS;

    // LOOP COUNTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_cycle <= 5'd0;
        end else if (loop_cycle == 5'd23) begin
            loop_cycle <= 5'd0;
        end else begin
            loop_cycle <= loop_cycle + 5'd1;
        end
    end

    // Context whose iteration is at cycle `delay` now, and whether that cycle is `delay` exactly.
    function automatic [INDEX_BITS-1:0] context_at(input [4:0] cycle, input integer delay);
        integer start;
        begin
            start = (cycle + 48 - delay) % 24;
            context_at = start / CYCLES;
        end
    endfunction

    function automatic at_cycle(input [4:0] cycle, input integer delay);
        integer start;
        begin
            start = (cycle + 48 - delay) % 24;
            at_cycle = (start % CYCLES) == 0;
        end
    endfunction

    assign slot_cycle = loop_cycle % CYCLES;
    assign odd_cycle = loop_cycle[0];

    // STAGE STROBES
    assign issue_load = at_cycle(loop_cycle, -1);
    assign issue_index = context_at(loop_cycle, -1);
    assign accumulate_first = at_cycle(loop_cycle, 3);
    assign hold_w1 = at_cycle(loop_cycle, 4);
    assign hold_w2 = at_cycle(loop_cycle, 5);
    assign hold_k1 = at_cycle(loop_cycle, 6);
    assign hold_k2 = at_cycle(loop_cycle, 7);
    assign hold_rho = at_cycle(loop_cycle, CYCLES + 4);
    assign late_index = context_at(loop_cycle, CYCLES + 2);
    assign back_index = context_at(loop_cycle, CYCLES + 9);
    assign back_active = at_cycle(loop_cycle, CYCLES + 10);

endmodule
