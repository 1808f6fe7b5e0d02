// Template terms, residual correlations and the 2x2 step of one iteration.
module fit_solve #(
    parameter EVALUATORS = 2
) (
    input  wire                          clk,
    input  wire                          odd_cycle,       // loop_cycle[0]
    input  wire                          hold_w1,         // iteration cycle 4
    input  wire                          hold_w2,         // iteration cycle 5
    input  wire                          hold_k1,         // iteration cycle 6
    input  wire                          hold_k2,         // iteration cycle 7
    input  wire                          hold_rho,        // iteration cycle CYCLES+4

    // issue register, iteration cycles 0 to CYCLES-1
    input  wire [9:0]                    fraction,
    input  wire [15:0]                   amplitude,
    input  wire [14:0]                   sample_sum,
    input  wire signed [18:0]            sum_value,
    input  wire signed [18:0]            sum_slope,
    input  wire signed [24:0]            p,
    input  wire signed [24:0]            q,
    input  wire signed [24:0]            r,
    input  wire signed [16:0]            m11,
    input  wire signed [16:0]            m12,
    input  wire signed [16:0]            m22,

    // evaluator sums, iteration cycle CYCLES+3
    input  wire [31*EVALUATORS-1:0]      eval_value,
    input  wire [31*EVALUATORS-1:0]      eval_slope,

    // context read, iteration cycle CYCLES+2
    input  wire [15:0]                   late_amplitude,
    input  wire [2:0]                    late_index,
    output wire [2:0]                    tag_column,
    input  wire [4:0]                    tag_exponent,
    output wire [2:0]                    late_column,
    input  wire signed [16:0]            late_m11,
    input  wire signed [16:0]            late_m12,

    // steps, iteration cycle CYCLES+10
    output reg  signed [12:0]            phase_step,
    output reg  signed [18:0]            amplitude_tail
);

    localparam CYCLES = 8 / EVALUATORS;
    localparam signed [14:0] STEP_LIMIT = 15'sd2048;

    // COLUMN PRODUCTS, ITERATION CYCLES 0 AND 1
    wire signed [31:0] model_offset;
    wire signed [25:0] gram_value;
    wire signed [17:0] inverse_value;

    fit_multiply #(
        .A_WIDTH   (19),
        .B_WIDTH   (16),
        .SPLIT     (8),
        .DROP      (3),
        .OUT_WIDTH (32)
    ) u_sum (
        .clk     (clk),
        .a       (odd_cycle ? sum_slope : sum_value),
        .b       ({1'b0, sample_sum}),
        .product (model_offset)
    );

    fit_multiply_add #(
        .A_WIDTH   (25),
        .B_WIDTH   (11),
        .SPLIT     (5),
        .ADD_WIDTH (35),
        .DROP      (10),
        .OUT_WIDTH (26)
    ) u_gram (
        .clk     (clk),
        .a       (odd_cycle ? r : q),
        .b       ({1'b0, fraction}),
        .addend  (odd_cycle ? {q, 10'd0} : {p, 10'd0}),
        .product (gram_value)
    );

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
        .product (inverse_value)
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
    wire [15:0] amplitude_inverse;

    always @(posedge clk) begin
        normalized_held <= amplitude_normalized[14:0];
    end

    fit_recip u_recip (
        .clk        (clk),
        .normalized (normalized_held),
        .inverse    (amplitude_inverse)
    );

    // MODEL SUMS, ITERATION CYCLES 2 AND 3
    reg [15:0] amplitude_delayed;
    reg [15:0] amplitude_early;

    always @(posedge clk) begin
        amplitude_early <= amplitude;
        amplitude_delayed <= amplitude_early;
    end

    wire [15:0] delayed_floor = (amplitude_delayed < 16'd32) ? 16'd32 : amplitude_delayed;
    reg  [3:0]  delayed_scale;

    always @(*) begin
        delayed_scale = 4'd0;
        for (i = 8; i < 16; i = i + 1) begin
            if (delayed_floor[i]) begin
                delayed_scale = i[3:0] - 4'd7;
            end
        end
    end

    wire [7:0]         half = (delayed_scale == 4'd0) ? 8'd0 : 8'd1 << (delayed_scale - 4'd1);
    wire signed [32:0] model_base = 33'(model_offset) - $signed({25'd0, half});
    wire signed [33:0] model_sum;

    fit_multiply_add #(
        .A_WIDTH   (26),
        .B_WIDTH   (17),
        .SPLIT     (8),
        .ADD_WIDTH (43),
        .DROP      (10),
        .OUT_WIDTH (34)
    ) u_model (
        .clk     (clk),
        .a       (gram_value),
        .b       ({1'b0, amplitude_delayed}),
        .addend  ({model_base, 10'd0}),
        .product (model_sum)
    );
    reg  signed [33:0] model_first;
    reg  signed [33:0] model_second;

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

    // STEP GAINS, ITERATION CYCLES 4 AND 5
    reg signed [17:0] inverse_early;
    reg signed [17:0] inverse_delayed;

    always @(posedge clk) begin
        inverse_early <= inverse_value;
        inverse_delayed <= inverse_early;
    end

    wire signed [17:0] gain;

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
    reg  signed [17:0] gain_first;
    reg  signed [17:0] gain_second;

    always @(posedge clk) begin
        if (hold_k1) begin
            gain_first <= gain;
        end
        if (hold_k2) begin
            gain_second <= gain;
        end
    end

    wire signed [17:0] gain_second_now = (CYCLES == 2) ? gain : gain_second;

    // LATE TAG, ITERATION CYCLES CYCLES+3 TO CYCLES+9
    reg  [15:0] tag_amplitude;
    reg  [2:0]  tag_index;

    always @(posedge clk) begin
        tag_amplitude <= late_amplitude;
        tag_index <= late_index;
    end

    assign tag_column = tag_index;

    wire [15:0] tag_floor = (tag_amplitude < 16'd32) ? 16'd32 : tag_amplitude;
    reg  [4:0]  tag_length;

    always @(*) begin
        tag_length = 5'd6;
        for (i = 6; i < 16; i = i + 1) begin
            if (tag_floor[i]) begin
                tag_length = i[4:0] + 5'd1;
            end
        end
    end

    wire [3:0] tag_scale = (tag_length > 5'd8) ? 4'(tag_length - 5'd8) : 4'd0;
    wire [5:0] tag_phase_shift = {1'b0, tag_exponent} + {1'b0, tag_length} - {2'b00, tag_scale} - 6'd2;
    wire [5:0] tag_amplitude_shift = {1'b0, tag_exponent} + 6'd9 - {2'b00, tag_scale};
    wire       tag_dark = tag_amplitude < 16'd32;

    reg [3:0] scale_1;
    reg [2:0] column_1;
    reg [2:0] column_2;
    reg [5:0] phase_shift [1:5];
    reg [5:0] amplitude_shift [1:6];
    reg       dark [1:6];
    integer   k;

    always @(posedge clk) begin
        scale_1 <= tag_scale;
        column_1 <= tag_index;
        column_2 <= column_1;
        phase_shift[1] <= tag_phase_shift;
        amplitude_shift[1] <= tag_amplitude_shift;
        dark[1] <= tag_dark;
        for (k = 2; k <= 5; k = k + 1) begin
            phase_shift[k] <= phase_shift[k-1];
        end
        for (k = 2; k <= 6; k = k + 1) begin
            amplitude_shift[k] <= amplitude_shift[k-1];
            dark[k] <= dark[k-1];
        end
    end

    assign late_column = column_2;

    // RESIDUAL CORRELATIONS, ITERATION CYCLES CYCLES+3 AND CYCLES+4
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

    reg signed [33:0] rho_value_full;
    reg signed [33:0] rho_slope_full;

    always @(posedge clk) begin
        rho_value_full <= correlation_value;
        rho_slope_full <= correlation_slope;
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

    always @(posedge clk) begin
        if (hold_rho) begin
            rho_value <= saturate25(rho_value_full >>> scale_1);
            rho_slope <= saturate25(rho_slope_full >>> scale_1);
        end
    end

    // 2X2 SOLVE, ITERATION CYCLES CYCLES+5 TO CYCLES+8
    // The first pair of products gives the phase, the second the amplitude.
    reg signed [16:0] late_m11_held;
    reg signed [16:0] late_m12_held;

    always @(posedge clk) begin
        late_m11_held <= late_m11;
        late_m12_held <= late_m12;
    end

    wire               solve_first = odd_cycle;
    wire signed [42:0] cross_product;
    wire signed [42:0] direct_product;

    fit_multiply #(
        .A_WIDTH   (18),
        .B_WIDTH   (25),
        .SPLIT     (12),
        .DROP      (0),
        .OUT_WIDTH (43)
    ) u_cross (
        .clk     (clk),
        .a       (solve_first ? gain_first : {late_m11_held[16], late_m11_held}),
        .b       (solve_first ? rho_slope : rho_value),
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
        .a       (solve_first ? gain_second_now : {late_m12_held[16], late_m12_held}),
        .b       (solve_first ? rho_value : rho_slope),
        .product (direct_product)
    );

    // Holds the phase numerator in cycle CYCLES+8 and the amplitude numerator in CYCLES+9.
    reg signed [43:0] numerator;

    always @(posedge clk) begin
        numerator <= {cross_product[42], cross_product} - {direct_product[42], direct_product};
    end

    // SCALING AND ROUNDING, ITERATION CYCLES CYCLES+8 AND CYCLES+9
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

    always @(posedge clk) begin
        phase_tail <= saturate14(numerator >>> phase_shift[5]);
        amplitude_tail <= saturate19(numerator >>> amplitude_shift[6]);
        if (dark[6]) begin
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
