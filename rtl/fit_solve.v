// Template terms, residual correlations and the 2x2 step of one iteration.
module fit_solve #(
    parameter EVALUATORS = 2,
    parameter INDEX_BITS = 3
) (
    input  wire                          clk,
    input  wire                          odd_cycle,       // loop_cycle[0]
    input  wire                          hold_w1,         // iteration cycle 4
    input  wire                          hold_w2,         // iteration cycle 5
    input  wire                          hold_k1,         // iteration cycle 6
    input  wire                          hold_k2,         // iteration cycle 7
    input  wire                          hold_rho,        // residual correlations ready
    input  wire                          hold_tail,       // phase numerator ready
    input  wire                          tag_write,       // shift amounts ready
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [INDEX_BITS-1:0]         tag_context,     // context index at each stage, low bits used
    input  wire [INDEX_BITS-1:0]         phase_context,
    input  wire [INDEX_BITS-1:0]         amplitude_context,
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                          second_pair,     // loop_cycle[1], shared form only
    input  wire                          solve_phase,     // iteration cycles CYCLES+3 and CYCLES+4, shared form only
    /* verilator lint_on UNUSEDSIGNAL */

    // issue register, iteration cycles 0 to CYCLES-1
    input  wire [9:0]                    fraction,
    input  wire [15:0]                   amplitude,
    input  wire [2:0]                    sum_remainder,   // sample sum modulo 8
    input  wire signed [18:0]            sum_value,
    input  wire signed [18:0]            sum_slope,
    input  wire signed [24:0]            p,
    input  wire signed [24:0]            q,
    input  wire signed [24:0]            r,
    input  wire signed [16:0]            m11,
    input  wire signed [16:0]            m12,
    input  wire signed [16:0]            m22,

    // evaluator sums, iteration cycle CYCLES+2 (CYCLES+3 at two cycles a slot)
    input  wire [31*EVALUATORS-1:0]      eval_value,
    input  wire [31*EVALUATORS-1:0]      eval_slope,

    // context read, iteration cycle CYCLES+1 (CYCLES+2 at two cycles a slot)
    input  wire [15:0]                   late_amplitude,
    input  wire [2:0]                    late_index,
    output wire [2:0]                    tag_column,
    input  wire [4:0]                    tag_exponent,
    output wire [2:0]                    late_column,
    input  wire signed [16:0]            late_m11,
    input  wire signed [16:0]            late_m12,

    // steps at the write-back
    output reg  signed [12:0]            phase_step,
    output reg  signed [18:0]            amplitude_tail
);

    localparam CYCLES = 8 / EVALUATORS;
    localparam SHARED = CYCLES >= 4;
    localparam TAG_ENTRIES = (CYCLES == 8) ? 1 : (CYCLES == 4) ? 2 : 4;
    localparam ENTRY_BITS = (TAG_ENTRIES == 4) ? 2 : 1;
    localparam COLUMN_DELAY = SHARED ? 3 : 2;
    localparam signed [14:0] STEP_LIMIT = 15'sd2048;

    // TEMPLATE TERMS, ITERATION CYCLES 0 TO 3
    // A slot of four cycles or more runs H1, H2, J1 and J2 through one multiplier; at two it takes two.
    wire signed [25:0] gram_value;
    wire signed [17:0] gain;
    wire [15:0]        amplitude_inverse;
    wire signed [24:0] gram_a;
    wire signed [34:0] gram_addend;

    generate
        if (SHARED) begin : g_gram_shared
            wire signed [16:0] inverse_a = odd_cycle ? m11 : m12;
            wire signed [16:0] inverse_addend = odd_cycle ? m12 : m22;

            assign gram_a = second_pair ? 25'(inverse_a) : (odd_cycle ? r : q);
            assign gram_addend = second_pair ? {{8{inverse_addend[16]}}, inverse_addend, 10'd0}
                                             : (odd_cycle ? {q, 10'd0} : {p, 10'd0});
        end else begin : g_gram_split
            wire signed [17:0] inverse_product;
            reg  signed [17:0] inverse_early;
            reg  signed [17:0] inverse_delayed;

            assign gram_a = odd_cycle ? r : q;
            assign gram_addend = odd_cycle ? {q, 10'd0} : {p, 10'd0};

            fit_multiply_add #(
                .A_WIDTH   (17),
                .B_WIDTH   (11),
                .SPLIT     (5),
                .ADD_WIDTH (27),
                .DROP      (10),
                .OUT_WIDTH (18)
            ) u_inverse (
                .clk     (clk),
                .a       (odd_cycle ? m11 : m12),
                .b       ({1'b0, fraction}),
                .addend  (odd_cycle ? {m12, 10'd0} : {m22, 10'd0}),
                .product (inverse_product)
            );

            always @(posedge clk) begin
                inverse_early <= inverse_product;
                inverse_delayed <= inverse_early;
            end

            fit_multiply #(
                .A_WIDTH   (18),
                .B_WIDTH   (17),
                .SPLIT     (8),
                .DROP      (15),
                .OUT_WIDTH (18)
            ) u_gain (
                .clk     (clk),
                .a       (inverse_delayed),
                .b       ({1'b0, amplitude_inverse}),
                .product (gain)
            );
        end
    endgenerate

    fit_multiply_add #(
        .A_WIDTH   (25),
        .B_WIDTH   (11),
        .SPLIT     (5),
        .ADD_WIDTH (35),
        .DROP      (10),
        .OUT_WIDTH (26)
    ) u_gram (
        .clk     (clk),
        .a       (gram_a),
        .b       ({1'b0, fraction}),
        .addend  (gram_addend),
        .product (gram_value)
    );

    // AMPLITUDE RECIPROCAL
    wire [15:0] amplitude_floor = (amplitude < 16'd32) ? 16'd32 : amplitude;
    reg  [15:0] amplitude_normalized;
    integer     i;

    always @(*) begin
        amplitude_normalized = amplitude_floor;
        for (i = 0; i < 10; i = i + 1) begin
            if (!amplitude_normalized[15]) begin
                amplitude_normalized = amplitude_normalized << 1;
            end
        end
    end

    reg  [14:0] normalized_held;

    always @(posedge clk) begin
        normalized_held <= amplitude_normalized[14:0];
    end

    // The shared form reads mA in cycles 4 and 5 of an iteration and its input holds for four cycles,
    // so the reciprocal can be visible a cycle early and save a stage.
    fit_recip #(
        .STAGES (SHARED ? 2 : 3)
    ) u_recip (
        .clk        (clk),
        .normalized (normalized_held),
        .inverse    (amplitude_inverse)
    );

    // MODEL SUMS
    // The evaluators see the samples less floor(sum/8), so the model sums keep only the remainder's
    // share of the column sums: floor(sum*S/8) = floor(sum/8)*S + floor((sum mod 8)*S/8).
    wire [15:0]        model_amplitude;
    wire signed [19:0] model_offset;
    wire signed [33:0] model_sum;
    reg  [3:0]         model_scale;

    wire [15:0] model_floor = (model_amplitude < 16'd32) ? 16'd32 : model_amplitude;

    always @(*) begin
        model_scale = 4'd0;
        for (i = 8; i < 16; i = i + 1) begin
            if (model_floor[i]) begin
                model_scale = i[3:0] - 4'd7;
            end
        end
    end

    wire [7:0]         half = (model_scale == 4'd0) ? 8'd0 : 8'd1 << (model_scale - 4'd1);
    wire signed [18:0] column_sum = odd_cycle ? sum_slope : sum_value;
    wire signed [22:0] remainder_product = column_sum * $signed({1'b0, sum_remainder});

    generate
        if (SHARED) begin : g_model_shared
            // Iteration cycles 2 and 3 give W1 and W2; cycles 4 and 5 give K1 and K2 from J1, J2 and the
            // amplitude's reciprocal, which appear together in those cycles.
            wire signed [22:0] offset_full = remainder_product - $signed({12'd0, half, 3'b000});

            assign model_amplitude = amplitude;
            assign model_offset = 20'(offset_full >>> 3);
            assign gain = 18'(model_sum >>> 5);

            fit_multiply_add #(
                .A_WIDTH   (26),
                .B_WIDTH   (17),
                .SPLIT     (8),
                .ADD_WIDTH (30),
                .DROP      (10),
                .OUT_WIDTH (34)
            ) u_model (
                .clk     (clk),
                .a       (gram_value),
                .b       (second_pair ? {1'b0, amplitude} : {1'b0, amplitude_inverse}),
                .addend  (second_pair ? {model_offset, 10'd0} : 30'sd0),
                .product (model_sum)
            );
        end else begin : g_model_split
            reg  [15:0]        amplitude_early;
            reg  [15:0]        amplitude_delayed;
            reg  signed [19:0] offset_early;
            reg  signed [19:0] offset_delayed;

            always @(posedge clk) begin
                amplitude_early <= amplitude;
                amplitude_delayed <= amplitude_early;
                offset_early <= 20'(remainder_product >>> 3);
                offset_delayed <= offset_early;
            end

            assign model_amplitude = amplitude_delayed;
            assign model_offset = offset_delayed - $signed({12'd0, half});

            fit_multiply_add #(
                .A_WIDTH   (26),
                .B_WIDTH   (17),
                .SPLIT     (8),
                .ADD_WIDTH (30),
                .DROP      (10),
                .OUT_WIDTH (34)
            ) u_model (
                .clk     (clk),
                .a       (gram_value),
                .b       ({1'b0, amplitude_delayed}),
                .addend  ({model_offset, 10'd0}),
                .product (model_sum)
            );
        end
    endgenerate

    reg signed [33:0] model_first;
    reg signed [33:0] model_second;

    always @(posedge clk) begin
        if (hold_w1) begin
            model_first <= model_sum;
        end
        if (hold_w2) begin
            model_second <= model_sum;
        end
    end

    // A slot of two cycles consumes the second model sum in the cycle it appears.
    wire signed [33:0] model_second_now = (CYCLES == 2) ? model_sum : model_second;

    reg signed [17:0] gain_first;
    reg signed [17:0] gain_second;

    always @(posedge clk) begin
        if (hold_k1) begin
            gain_first <= gain;
        end
        if (hold_k2) begin
            gain_second <= gain;
        end
    end

    // A slot of two cycles consumes the second gain in the cycle it appears.
    wire signed [17:0] gain_second_now = (CYCLES == 2) ? gain : gain_second;

    // LATE TAG
    wire [15:0] late_floor = (late_amplitude < 16'd32) ? 16'd32 : late_amplitude;
    reg  [4:0]  late_length;

    always @(*) begin
        late_length = 5'd6;
        for (i = 6; i < 16; i = i + 1) begin
            if (late_floor[i]) begin
                late_length = i[4:0] + 5'd1;
            end
        end
    end

    reg [4:0] tag_length;
    reg       tag_dark;
    reg [2:0] tag_index;

    always @(posedge clk) begin
        tag_length <= late_length;
        tag_dark <= late_amplitude < 16'd32;
        tag_index <= late_index;
    end

    assign tag_column = tag_index;

    wire [3:0] tag_scale = (tag_length > 5'd8) ? 4'(tag_length - 5'd8) : 4'd0;
    wire [5:0] tag_phase_shift = {1'b0, tag_exponent} + {1'b0, tag_length} - {2'b00, tag_scale} - 6'd2;
    wire [5:0] tag_amplitude_shift = {1'b0, tag_exponent} + 6'd9 - {2'b00, tag_scale};

    reg [2:0] column [1:COLUMN_DELAY];
    integer   k;

    always @(posedge clk) begin
        column[1] <= tag_index;
        for (k = 2; k <= COLUMN_DELAY; k = k + 1) begin
            column[k] <= column[k-1];
        end
    end

    // The shift amounts live from the tag to the amplitude tail, less than 8 cycles, so one entry per
    // context in flight holds them, picked by the low bits of the context index.
    reg [5:0] phase_shift [0:TAG_ENTRIES-1];
    reg [5:0] amplitude_shift [0:TAG_ENTRIES-1];
    reg       dark [0:TAG_ENTRIES-1];

    wire [ENTRY_BITS-1:0] entry_mask = ENTRY_BITS'(TAG_ENTRIES - 1);
    wire [ENTRY_BITS-1:0] tag_entry = tag_context[ENTRY_BITS-1:0] & entry_mask;
    wire [ENTRY_BITS-1:0] phase_entry = phase_context[ENTRY_BITS-1:0] & entry_mask;
    wire [ENTRY_BITS-1:0] amplitude_entry = amplitude_context[ENTRY_BITS-1:0] & entry_mask;

    always @(posedge clk) begin
        if (tag_write) begin
            phase_shift[tag_entry] <= tag_phase_shift;
            amplitude_shift[tag_entry] <= tag_amplitude_shift;
            dark[tag_entry] <= tag_dark;
        end
    end

    // RESIDUAL CORRELATIONS, ITERATION CYCLE CYCLES+3
    reg signed [33:0] correlation_value;
    reg signed [33:0] correlation_slope;
    integer e;

    always @(*) begin
        correlation_value = -model_first;
        correlation_slope = -model_second_now;
        for (e = 0; e < EVALUATORS; e = e + 1) begin
            correlation_value = correlation_value + {{3{eval_value[31*e+30]}}, eval_value[31*e +: 31]};
            correlation_slope = correlation_slope + {{3{eval_slope[31*e+30]}}, eval_slope[31*e +: 31]};
        end
    end

    function automatic signed [24:0] saturate25(input signed [33:0] value);
        if (value > 34'sd16777215) begin
            saturate25 = 25'sd16777215;
        end else if (value < -34'sd16777216) begin
            saturate25 = -25'sd16777216;
        end else begin
            saturate25 = value[24:0];
        end
    endfunction

    reg signed [24:0] rho_value;
    reg signed [24:0] rho_slope;
    reg signed [43:0] numerator;

    // 2X2 SOLVE
    // The products K1*rho2 and K2*rho0 give the phase numerator, m11*rho0 and m12*rho2 the amplitude's.
    generate
        if (SHARED) begin : g_solve_shared
            // Scaled and saturated in the cycle the sums appear (CYCLES+2). One multiplier takes the four
            // products in iteration cycles CYCLES+3 to CYCLES+6; the numerator register loads the first of
            // each pair and subtracts the second, so the phase numerator is visible in CYCLES+7 and the
            // amplitude numerator in CYCLES+9.
            reg  signed [16:0] late_m;
            wire signed [42:0] product;

            always @(posedge clk) begin
                if (hold_rho) begin
                    rho_value <= saturate25(correlation_value >>> tag_scale);
                    rho_slope <= saturate25(correlation_slope >>> tag_scale);
                end
            end

            assign late_column = odd_cycle ? column[COLUMN_DELAY] : column[2];

            always @(posedge clk) begin
                late_m <= odd_cycle ? late_m12 : late_m11;
            end

            fit_multiply #(
                .A_WIDTH   (18),
                .B_WIDTH   (25),
                .SPLIT     (12),
                .DROP      (0),
                .OUT_WIDTH (43)
            ) u_cross (
                .clk     (clk),
                .a       (solve_phase ? (odd_cycle ? gain_first : gain_second_now) : 18'(late_m)),
                .b       ((solve_phase == odd_cycle) ? rho_slope : rho_value),
                .product (product)
            );

            always @(posedge clk) begin
                numerator <= odd_cycle ? 44'(product) : numerator - 44'(product);
            end
        end else begin : g_solve_split
            reg  signed [33:0] rho_value_full;
            reg  signed [33:0] rho_slope_full;
            reg  [3:0]         scale_held;
            reg  signed [16:0] late_m11_held;
            reg  signed [16:0] late_m12_held;
            wire signed [42:0] cross_product;
            wire signed [42:0] direct_product;

            always @(posedge clk) begin
                rho_value_full <= correlation_value;
                rho_slope_full <= correlation_slope;
                scale_held <= tag_scale;
            end

            always @(posedge clk) begin
                if (hold_rho) begin
                    rho_value <= saturate25(rho_value_full >>> scale_held);
                    rho_slope <= saturate25(rho_slope_full >>> scale_held);
                end
            end

            assign late_column = column[2];

            always @(posedge clk) begin
                late_m11_held <= late_m11;
                late_m12_held <= late_m12;
            end

            fit_multiply #(
                .A_WIDTH   (18),
                .B_WIDTH   (25),
                .SPLIT     (12),
                .DROP      (0),
                .OUT_WIDTH (43)
            ) u_cross (
                .clk     (clk),
                .a       (odd_cycle ? gain_first : 18'(late_m11_held)),
                .b       (odd_cycle ? rho_slope : rho_value),
                .product (cross_product)
            );

            fit_multiply #(
                .A_WIDTH   (18),
                .B_WIDTH   (25),
                .SPLIT     (12),
                .DROP      (0),
                .OUT_WIDTH (43)
            ) u_direct (
                .clk     (clk),
                .a       (odd_cycle ? gain_second_now : 18'(late_m12_held)),
                .b       (odd_cycle ? rho_value : rho_slope),
                .product (direct_product)
            );

            always @(posedge clk) begin
                numerator <= 44'(cross_product) - 44'(direct_product);
            end
        end
    endgenerate

    // SCALING AND ROUNDING
    function automatic signed [13:0] saturate14(input signed [43:0] value);
        if (value > 44'sd8191) begin
            saturate14 = 14'sd8191;
        end else if (value < -44'sd8192) begin
            saturate14 = -14'sd8192;
        end else begin
            saturate14 = value[13:0];
        end
    endfunction

    function automatic signed [18:0] saturate19(input signed [43:0] value);
        if (value > 44'sd262143) begin
            saturate19 = 19'sd262143;
        end else if (value < -44'sd262144) begin
            saturate19 = -19'sd262144;
        end else begin
            saturate19 = value[18:0];
        end
    endfunction

    reg  signed [13:0] phase_tail;
    wire signed [14:0] phase_rounded = ($signed({phase_tail[13], phase_tail}) + 15'sd1) >>> 1;

    // The phase and amplitude numerators are visible in different cycles and share one shifter.
    wire [5:0]         tail_shift = hold_tail ? phase_shift[phase_entry] : amplitude_shift[amplitude_entry];
    wire signed [43:0] numerator_shifted = numerator >>> tail_shift;

    always @(posedge clk) begin
        if (hold_tail) begin
            phase_tail <= saturate14(numerator_shifted);
        end
        amplitude_tail <= saturate19(numerator_shifted);
        if (dark[amplitude_entry]) begin
            phase_step <= 13'sd0;
        end else if (phase_rounded > STEP_LIMIT) begin
            phase_step <= 13'sd2048;
        end else if (phase_rounded < -STEP_LIMIT) begin
            phase_step <= -13'sd2048;
        end else begin
            phase_step <= phase_rounded[12:0];
        end
    end

endmodule
