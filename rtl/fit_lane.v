// One fit lane: intake, template table, evaluators, solve loop, contexts, finish and result buffer.
module fit_lane #(
    parameter EVALUATORS = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        job_valid,
    output wire        job_ready,
    input  wire [95:0] job_samples,
    input  wire [63:0] job_cal,
    input  wire [9:0]  job_pixel,

    input  wire        tpl_write,
    input  wire        tpl_commit,
    input  wire [5:0]  tpl_addr,
    input  wire [31:0] tpl_data,
    output reg         tpl_busy,

    output wire        res_valid,
    input  wire        res_ready,
    output wire [15:0] res_phase,
    output wire [15:0] res_amplitude,
    output wire [9:0]  res_pixel,

    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out
);

    localparam CYCLES = 8 / EVALUATORS;
    localparam CONTEXTS = 3 * EVALUATORS;
    localparam INDEX_BITS = (CONTEXTS > 8) ? 4 : (CONTEXTS > 4) ? 3 : 2;
    localparam STEP_BITS = (CYCLES > 4) ? 3 : (CYCLES > 2) ? 2 : 1;
    localparam RESULT_DEPTH = 4 * EVALUATORS;
    localparam POINTER_BITS = (EVALUATORS == 4) ? 4 : (EVALUATORS == 2) ? 3 : 2;

    // Only 1, 2 and 4 evaluators divide the eight samples and the 24-cycle loop evenly.
    generate
        if (EVALUATORS != 1 && EVALUATORS != 2 && EVALUATORS != 4) begin : g_reject
            fit_lane_evaluators_must_be_1_2_or_4 u_reject ();
        end
    endgenerate

    // Chains are stitched in layout.
    assign scan_out = 4'b0000;

    // SCHEDULER
    wire [STEP_BITS-1:0]  slot_cycle;
    wire                  odd_cycle;
    wire                  second_pair;
    wire                  issue_load;
    wire [INDEX_BITS-1:0] issue_index;
    wire                  accumulate_first;
    wire                  hold_w1;
    wire                  hold_w2;
    wire                  hold_k1;
    wire                  hold_k2;
    wire                  hold_rho;
    wire                  solve_phase;
    wire                  hold_tail;
    wire                  tag_write;
    wire [INDEX_BITS-1:0] tag_context;
    wire [INDEX_BITS-1:0] phase_context;
    wire [INDEX_BITS-1:0] amplitude_context;
    wire [INDEX_BITS-1:0] late_index;
    wire [INDEX_BITS-1:0] back_index;
    wire                  back_early;
    wire                  back_active;

    fit_scheduler #(
        .EVALUATORS (EVALUATORS),
        .INDEX_BITS (INDEX_BITS),
        .STEP_BITS  (STEP_BITS)
    ) u_scheduler (
        .clk              (clk),
        .rst_n            (rst_n),
        .slot_cycle       (slot_cycle),
        .odd_cycle        (odd_cycle),
        .second_pair      (second_pair),
        .issue_load       (issue_load),
        .issue_index      (issue_index),
        .accumulate_first (accumulate_first),
        .hold_w1          (hold_w1),
        .hold_w2          (hold_w2),
        .hold_k1          (hold_k1),
        .hold_k2          (hold_k2),
        .hold_rho         (hold_rho),
        .solve_phase      (solve_phase),
        .hold_tail        (hold_tail),
        .tag_write        (tag_write),
        .tag_context      (tag_context),
        .phase_context    (phase_context),
        .amplitude_context (amplitude_context),
        .late_index       (late_index),
        .back_index       (back_index),
        .back_early       (back_early),
        .back_active      (back_active)
    );

    // INTAKE
    wire        job_accept;
    wire        stage_take;
    wire [1:0]  entries_free;
    wire        stage_valid;
    wire [95:0] stage_samples;
    wire [63:0] stage_cal;
    wire [9:0]  stage_pixel;
    wire [14:0] stage_sum;
    wire [15:0] stage_phase;
    wire [15:0] stage_amplitude;
    wire [15:0] tpl_phase;
    wire [15:0] tpl_gain;

    fit_intake u_intake (
        .clk             (clk),
        .rst_n           (rst_n),
        .job_accept      (job_accept),
        .job_samples     (job_samples),
        .job_cal         (job_cal),
        .job_pixel       (job_pixel),
        .tpl_phase       (tpl_phase),
        .tpl_gain        (tpl_gain),
        .stage_take      (stage_take),
        .entries_free    (entries_free),
        .stage_valid     (stage_valid),
        .stage_samples   (stage_samples),
        .stage_cal       (stage_cal),
        .stage_pixel     (stage_pixel),
        .stage_sum       (stage_sum),
        .stage_phase     (stage_phase),
        .stage_amplitude (stage_amplitude)
    );

    // TEMPLATE TABLE AND COMMIT PASS
    wire                     commit_busy;
    wire [5:0]               commit_read;
    wire [32*EVALUATORS-1:0] table_entries;
    wire                     commit_valid;
    wire [5:0]               commit_index;
    wire [15:0]              commit_value;
    wire                     harmonic_busy;
    reg  [15:0]              issue_phase;
    reg  [INDEX_BITS-1:0]    issue_slot;

    wire [2:0]           commit_row = commit_read[5:3];
    wire [2:0]           table_column = commit_busy ? commit_read[2:0] : issue_phase[12:10];
    wire [STEP_BITS-1:0] table_step = commit_busy ? commit_row[STEP_BITS-1:0] : slot_cycle;
    wire [2:0]           commit_port = commit_row >> STEP_BITS;
    wire [255:0]         commit_choices = 256'(table_entries);
    wire [31:0]          commit_entry = commit_choices[32*commit_port +: 32];

    fit_table #(
        .EVALUATORS (EVALUATORS),
        .STEP_BITS  (STEP_BITS)
    ) u_table (
        .clk       (clk),
        .scan_en   (scan_en),
        .tpl_write (tpl_write),
        .tpl_addr  (tpl_addr),
        .tpl_data  (tpl_data),
        .column    (table_column),
        .step      (table_step),
        .entries   (table_entries)
    );

    wire [2:0]         issue_column;
    wire signed [18:0] column_sum_value;
    wire signed [18:0] column_sum_slope;
    wire signed [24:0] column_p;
    wire signed [24:0] column_q;
    wire signed [24:0] column_r;
    wire signed [16:0] column_m11;
    wire signed [16:0] column_m12;
    wire signed [16:0] column_m22;
    wire [2:0]         late_column;
    wire signed [16:0] late_m11;
    wire signed [16:0] late_m12;
    wire [2:0]         tag_column;
    wire [4:0]         tag_exponent;

    fit_commit u_commit (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .tpl_commit      (tpl_commit),
        .busy            (commit_busy),
        .read_index      (commit_read),
        .read_entry      (commit_entry),
        .commit_valid    (commit_valid),
        .commit_index    (commit_index),
        .commit_value    (commit_value),
        .issue_column    (issue_column),
        .issue_sum_value (column_sum_value),
        .issue_sum_slope (column_sum_slope),
        .issue_p         (column_p),
        .issue_q         (column_q),
        .issue_r         (column_r),
        .issue_m11       (column_m11),
        .issue_m12       (column_m12),
        .issue_m22       (column_m22),
        .late_column     (late_column),
        .late_m11        (late_m11),
        .late_m12        (late_m12),
        .tag_column      (tag_column),
        .tag_exponent    (tag_exponent)
    );

    fit_template_harmonic u_harmonic (
        .clk           (clk),
        .rst_n         (rst_n),
        .commit_valid  (commit_valid),
        .commit_index  (commit_index),
        .commit_value  (commit_value),
        .tpl_phase     (tpl_phase),
        .tpl_gain      (tpl_gain),
        .harmonic_busy (harmonic_busy)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tpl_busy <= 1'b0;
        end else begin
            tpl_busy <= tpl_commit || commit_busy || harmonic_busy;
        end
    end

    // CONTEXTS
    wire                  take;
    wire                  update;
    wire                  retire;
    reg  [INDEX_BITS-1:0] back_index_held;
    wire [15:0]           update_phase;
    wire [15:0]           update_amplitude;
    reg  [1:0]            back_iteration_held;
    wire [95:0]           context_samples;
    wire [14:0]           context_sum;
    wire [15:0]           context_phase;
    wire [15:0]           context_amplitude;
    // The issue read (last cycle of a slot) and the late read (CYCLES+2) never meet, so they share one port.
    wire [INDEX_BITS-1:0] state_index = issue_load ? issue_index : late_index;
    wire                  back_valid;
    wire [15:0]           back_phase;
    wire [15:0]           back_amplitude;
    wire [1:0]            back_iteration;
    wire [63:0]           finish_cal;
    wire [9:0]            finish_pixel;

    fit_context #(
        .CONTEXTS   (CONTEXTS),
        .INDEX_BITS (INDEX_BITS)
    ) u_context (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .take             (take),
        .take_index       (back_index_held),
        .take_samples     (stage_samples),
        .take_cal         (stage_cal),
        .take_pixel       (stage_pixel),
        .take_sum         (stage_sum),
        .take_phase       (stage_phase),
        .take_amplitude   (stage_amplitude),
        .update           (update),
        .retire           (retire),
        .update_index     (back_index_held),
        .update_phase     (update_phase),
        .update_amplitude (update_amplitude),
        .update_iteration (back_iteration_held + 2'd1),
        .issue_index      (state_index),
        .slot_index       (issue_slot),
        .issue_samples    (context_samples),
        .issue_sum        (context_sum),
        .issue_phase      (context_phase),
        .issue_amplitude  (context_amplitude),
        .back_index       (back_index),
        .back_valid       (back_valid),
        .back_phase       (back_phase),
        .back_amplitude   (back_amplitude),
        .back_iteration   (back_iteration),
        .finish_cal       (finish_cal),
        .finish_pixel     (finish_pixel)
    );

    // ISSUE REGISTER
    // Loaded in the last cycle of the previous slot and held for the whole slot. The samples, the sum
    // and the column constants are read where they are stored, through the slot's context and column.
    wire       issue_clk;
    reg [15:0] issue_amplitude;

    itof_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_load),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        issue_slot <= issue_index;
        issue_phase <= context_phase;
        issue_amplitude <= context_amplitude;
    end

    assign issue_column = issue_phase[12:10];

    // EVALUATORS
    // Evaluator e reads column entry e*CYCLES + slot_cycle; the sample that lands there is rotated by the phase.
    wire [31*EVALUATORS-1:0] eval_value;
    wire [31*EVALUATORS-1:0] eval_slope;

    genvar e;
    generate
        for (e = 0; e < EVALUATORS; e = e + 1) begin : g_evaluator
            wire [2:0]  entry_row = 3'(e * CYCLES) + 3'(slot_cycle);
            wire [2:0]  sample_index = entry_row - issue_phase[15:13];
            wire [11:0] sample = context_samples[12*sample_index +: 12];
            wire [12:0] sample_centred = {1'b0, sample} - {1'b0, context_sum[14:3]};

            fit_evaluator #(
                .MERGED (CYCLES >= 4)
            ) u_evaluator (
                .clk       (clk),
                .entry     (table_entries[32*e +: 32]),
                .sample    (sample_centred),
                .first     (accumulate_first),
                .sum_value (eval_value[31*e +: 31]),
                .sum_slope (eval_slope[31*e +: 31])
            );
        end
    endgenerate

    // SOLVE
    wire signed [12:0] phase_step;
    wire signed [18:0] amplitude_tail;

    fit_solve #(
        .EVALUATORS (EVALUATORS),
        .INDEX_BITS (INDEX_BITS)
    ) u_solve (
        .clk            (clk),
        .odd_cycle      (odd_cycle),
        .second_pair    (second_pair),
        .hold_w1        (hold_w1),
        .hold_w2        (hold_w2),
        .hold_k1        (hold_k1),
        .hold_k2        (hold_k2),
        .hold_rho       (hold_rho),
        .solve_phase    (solve_phase),
        .hold_tail      (hold_tail),
        .tag_write      (tag_write),
        .tag_context    (tag_context),
        .phase_context  (phase_context),
        .amplitude_context (amplitude_context),
        .fraction       (issue_phase[9:0]),
        .amplitude      (issue_amplitude),
        .sum_remainder  (context_sum[2:0]),
        .sum_value      (column_sum_value),
        .sum_slope      (column_sum_slope),
        .p              (column_p),
        .q              (column_q),
        .r              (column_r),
        .m11            (column_m11),
        .m12            (column_m12),
        .m22            (column_m22),
        .eval_value     (eval_value),
        .eval_slope     (eval_slope),
        .late_amplitude (context_amplitude),
        .late_index     (context_phase[12:10]),
        .tag_column     (tag_column),
        .tag_exponent   (tag_exponent),
        .late_column    (late_column),
        .late_m11       (late_m11),
        .late_m12       (late_m12),
        .phase_step     (phase_step),
        .amplitude_tail (amplitude_tail)
    );

    // WRITE-BACK
    // Phase and amplitude are read in the write-back cycle itself; the finish takes the fourth update
    // straight from the adders, with its calibration loaded the cycle before.
    reg back_valid_held;

    always @(posedge clk) begin
        back_index_held <= back_index;
        back_valid_held <= back_valid;
        back_iteration_held <= back_iteration;
    end

    wire signed [18:0] amplitude_sum = $signed({3'b000, back_amplitude})
                                       + $signed({amplitude_tail[18], amplitude_tail[18:1]})
                                       + $signed({18'd0, amplitude_tail[0]});

    assign update_phase = back_phase + {{3{phase_step[12]}}, phase_step};
    assign update_amplitude = amplitude_sum[18] ? 16'd0 : (amplitude_sum[17:16] != 2'b00) ? 16'hFFFF : amplitude_sum[15:0];

    wire last_iteration = back_iteration_held == 2'd3;

    assign take = back_active && stage_valid && (!back_valid_held || last_iteration);
    assign stage_take = take;
    assign update = back_active && back_valid_held && !last_iteration;
    assign retire = back_active && back_valid_held && last_iteration;

    // FINISH
    wire finish_load = back_early && back_valid && back_iteration == 2'd3;

    wire        out_valid;
    wire [15:0] out_phase;
    wire [15:0] out_amplitude;
    wire [9:0]  out_pixel;

    fit_finish u_finish (
        .clk           (clk),
        .rst_n         (rst_n),
        .fin_load      (finish_load),
        .fin_cal       (finish_cal),
        .fin_pixel     (finish_pixel),
        .fin_valid     (retire),
        .fin_phase     (update_phase),
        .fin_amplitude (update_amplitude),
        .out_valid     (out_valid),
        .out_phase     (out_phase),
        .out_amplitude (out_amplitude),
        .out_pixel     (out_pixel)
    );

    // RESULT BUFFER
    fit_result_buffer #(
        .DEPTH        (RESULT_DEPTH),
        .COUNT_BITS   (5),
        .POINTER_BITS (POINTER_BITS)
    ) u_result (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .job_valid      (job_valid),
        .job_ready      (job_ready),
        .job_accept     (job_accept),
        .entries_free   (entries_free),
        .stage_take     (stage_take),
        .push           (out_valid),
        .push_phase     (out_phase),
        .push_amplitude (out_amplitude),
        .push_pixel     (out_pixel),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_phase      (res_phase),
        .res_amplitude  (res_amplitude),
        .res_pixel      (res_pixel)
    );

endmodule
