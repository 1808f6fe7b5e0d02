// Slot rotation of the fit loop and the context of each loop stage.
module fit_scheduler #(
    parameter EVALUATORS = 2,
    parameter INDEX_BITS = 3,
    parameter STEP_BITS = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    output wire [STEP_BITS-1:0]  slot_cycle,
    output wire                  odd_cycle,
    output wire                  second_pair,
    output wire                  issue_load,
    output wire [INDEX_BITS-1:0] issue_index,
    output wire                  accumulate_first,
    output wire                  hold_w1,
    output wire                  hold_w2,
    output wire                  hold_k1,
    output wire                  hold_k2,
    output wire                  hold_rho,
    output wire                  solve_phase,
    output wire                  hold_tail,
    output wire                  tag_write,
    output wire [INDEX_BITS-1:0] tag_context,
    output wire [INDEX_BITS-1:0] phase_context,
    output wire [INDEX_BITS-1:0] amplitude_context,
    output wire [INDEX_BITS-1:0] late_index,
    output wire [INDEX_BITS-1:0] back_index,
    output wire                  back_early,
    output wire                  back_active
);

    localparam CYCLES = 8 / EVALUATORS;
    localparam SHARED = CYCLES >= 4;
    localparam BACK = CYCLES + 10;

    // LOOP COUNTER
    reg [4:0] loop_cycle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_cycle <= 5'd0;
        end else if (loop_cycle == 5'd23) begin
            loop_cycle <= 5'd0;
        end else begin
            loop_cycle <= loop_cycle + 5'd1;
        end
    end

    assign slot_cycle = loop_cycle[STEP_BITS-1:0];
    assign odd_cycle = loop_cycle[0];
    assign second_pair = loop_cycle[1];

    // The iteration now in cycle `delay` began `delay` cycles ago, modulo the 24-cycle loop.
    function automatic [4:0] start_of(input [4:0] cycle, input integer delay);
        reg [5:0] sum;
        begin
            sum = {1'b0, cycle} + 6'((48 - delay) % 24);
            start_of = (sum >= 6'd24) ? 5'(sum - 6'd24) : sum[4:0];
        end
    endfunction

    function automatic at_stage(input [4:0] cycle, input integer delay);
        reg [4:0] start;
        begin
            start = start_of(cycle, delay);
            at_stage = (start & 5'(CYCLES - 1)) == 5'd0;
        end
    endfunction

    function automatic [INDEX_BITS-1:0] context_of(input [4:0] cycle, input integer delay);
        reg [4:0] start;
        begin
            start = start_of(cycle, delay);
            context_of = INDEX_BITS'(start / CYCLES);
        end
    endfunction

    // STAGE STROBES
    assign issue_load = at_stage(loop_cycle, -1);
    assign issue_index = context_of(loop_cycle, -1);
    assign accumulate_first = at_stage(loop_cycle, SHARED ? 2 : 3);
    assign hold_w1 = at_stage(loop_cycle, 4);
    assign hold_w2 = at_stage(loop_cycle, 5);
    assign hold_k1 = at_stage(loop_cycle, 6);
    assign hold_k2 = at_stage(loop_cycle, 7);
    assign hold_rho = at_stage(loop_cycle, SHARED ? CYCLES + 2 : CYCLES + 4);
    assign solve_phase = at_stage(loop_cycle, CYCLES + 3) || at_stage(loop_cycle, CYCLES + 4);
    assign hold_tail = at_stage(loop_cycle, SHARED ? CYCLES + 7 : CYCLES + 8);
    assign late_index = context_of(loop_cycle, SHARED ? CYCLES + 1 : CYCLES + 2);
    assign tag_write = at_stage(loop_cycle, SHARED ? CYCLES + 2 : CYCLES + 3);
    assign tag_context = context_of(loop_cycle, SHARED ? CYCLES + 2 : CYCLES + 3);
    assign phase_context = context_of(loop_cycle, SHARED ? CYCLES + 7 : CYCLES + 8);
    assign amplitude_context = context_of(loop_cycle, CYCLES + 9);
    assign back_index = context_of(loop_cycle, BACK - 1);
    assign back_early = at_stage(loop_cycle, BACK - 1);
    assign back_active = at_stage(loop_cycle, BACK);

endmodule
