// Pixel contexts of the fit loop, each behind its own clock gates.
module fit_context #(
    parameter CONTEXTS = 6,
    parameter INDEX_BITS = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // new pixel from the intake
    input  wire                  take,
    input  wire [INDEX_BITS-1:0] take_index,
    input  wire [95:0]           take_samples,
    input  wire [63:0]           take_cal,
    input  wire [9:0]            take_pixel,
    input  wire [14:0]           take_sum,
    input  wire [15:0]           take_phase,
    input  wire [15:0]           take_amplitude,

    // write-back of iterations one to three
    input  wire                  update,
    input  wire                  retire,
    input  wire [INDEX_BITS-1:0] update_index,
    input  wire [15:0]           update_phase,
    input  wire [15:0]           update_amplitude,
    input  wire [1:0]            update_iteration,

    // issue read, and the samples of the context in its slot
    input  wire [INDEX_BITS-1:0] issue_index,
    input  wire [INDEX_BITS-1:0] slot_index,
    output wire [95:0]           issue_samples,
    output wire [14:0]           issue_sum,
    output wire [15:0]           issue_phase,
    output wire [15:0]           issue_amplitude,

    // write-back reads, the cycle before the write-back and in it
    input  wire [INDEX_BITS-1:0] back_index,
    output wire                  back_valid,
    output wire [15:0]           back_phase,
    output wire [15:0]           back_amplitude,
    output wire [1:0]            back_iteration,
    output wire [63:0]           finish_cal,
    output wire [9:0]            finish_pixel
);

    localparam SLOTS = 1 << INDEX_BITS;

    // Job word: {sum, pixel, cal, samples}. State word: {iteration, amplitude, phase}.
    // Read ports cover every index value, so unused indexes read zero.
    wire [184:0]        job_word [0:SLOTS-1];
    wire [33:0]         state_word [0:SLOTS-1];
    reg  [CONTEXTS-1:0] valid;
    wire [SLOTS-1:0]    valid_word = SLOTS'(valid);

    genvar n;
    generate
        for (n = 0; n < CONTEXTS; n = n + 1) begin : g_context
            wire         taken = take && take_index == n;
            wire         updated = update && update_index == n;
            wire         job_clk;
            wire         state_clk;
            reg  [184:0] job;
            reg  [33:0]  state;

            itof_clock_gate u_job_gate (
                .clk         (clk),
                .enable      (taken),
                .test_enable (scan_en),
                .gated_clk   (job_clk)
            );

            itof_clock_gate u_state_gate (
                .clk         (clk),
                .enable      (taken || updated),
                .test_enable (scan_en),
                .gated_clk   (state_clk)
            );

            always @(posedge job_clk) begin
                job <= {take_sum, take_pixel, take_cal, take_samples};
            end

            always @(posedge state_clk) begin
                state <= taken ? {2'd0, take_amplitude, take_phase}
                               : {update_iteration, update_amplitude, update_phase};
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid[n] <= 1'b0;
                end else if (taken) begin
                    valid[n] <= 1'b1;
                end else if (retire && update_index == n) begin
                    valid[n] <= 1'b0;
                end
            end

            assign job_word[n] = job;
            assign state_word[n] = state;
        end

        for (n = CONTEXTS; n < SLOTS; n = n + 1) begin : g_unused
            assign job_word[n] = 185'd0;
            assign state_word[n] = 34'd0;
        end
    endgenerate

    // READ PORTS
    assign issue_samples = job_word[slot_index][95:0];
    assign issue_sum = job_word[slot_index][184:170];
    assign issue_phase = state_word[issue_index][15:0];
    assign issue_amplitude = state_word[issue_index][31:16];


    assign back_valid = valid_word[back_index];
    assign back_iteration = state_word[back_index][33:32];
    assign back_phase = state_word[update_index][15:0];
    assign back_amplitude = state_word[update_index][31:16];

    assign finish_cal = job_word[back_index][159:96];
    assign finish_pixel = job_word[back_index][169:160];

endmodule
