// First harmonic of the committed template, reduced to a phase and an amplitude gain.
module fit_template_harmonic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        commit_valid,
    input  wire [5:0]  commit_index,
    input  wire [15:0] commit_value,
    output reg  [15:0] tpl_phase,
    output reg  [15:0] tpl_gain,
    output reg         harmonic_busy
);

    localparam [2:0] STATE_IDLE      = 3'd0;
    localparam [2:0] STATE_NORMALIZE = 3'd1;
    localparam [2:0] STATE_ROTATE    = 3'd2;
    localparam [2:0] STATE_DIVIDE    = 3'd3;
    localparam [2:0] STATE_FINISH    = 3'd4;

    // TWIDDLE LOOKUP
    wire signed [15:0] twiddle_cosine;
    wire signed [15:0] twiddle_sine;

    fit_sincos u_twiddle (
        .angle  (commit_index),
        .cosine (twiddle_cosine),
        .sine   (twiddle_sine)
    );

    reg               entry_valid;
    reg               entry_first;
    reg               entry_last;
    reg signed [15:0] value;
    reg signed [15:0] cosine;
    reg signed [15:0] sine;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= commit_valid;
        end
    end

    always @(posedge clk) begin
        entry_first <= (commit_index == 6'd0);
        entry_last <= (commit_index == 6'd63);
        value <= commit_value;
        cosine <= twiddle_cosine;
        sine <= twiddle_sine;
    end

    // ACCUMULATORS, ALSO SHIFTED FOR NORMALIZATION
    reg signed [35:0] real_sum;
    reg signed [35:0] imaginary_sum;

    wire signed [31:0] cosine_term = value * cosine;
    wire signed [31:0] sine_term = value * sine;
    wire signed [35:0] real_base = entry_first ? 36'sd0 : real_sum;
    wire signed [35:0] imaginary_base = entry_first ? 36'sd0 : imaginary_sum;

    wire real_fits_18 = (&real_sum[35:17]) | ~(|real_sum[35:17]);
    wire imaginary_fits_18 = (&imaginary_sum[35:17]) | ~(|imaginary_sum[35:17]);
    wire real_fits_17 = (&real_sum[35:16]) | ~(|real_sum[35:16]);
    wire imaginary_fits_17 = (&imaginary_sum[35:16]) | ~(|imaginary_sum[35:16]);
    wire harmonic_zero = ~(|real_sum) & ~(|imaginary_sum);
    wire too_wide = ~(real_fits_18 & imaginary_fits_18);
    wire too_narrow = real_fits_17 & imaginary_fits_17;

    reg        [2:0] state;
    reg signed [5:0] shift;

    wire normalizing = (state == STATE_NORMALIZE) & ~harmonic_zero;

    always @(posedge clk) begin
        if (entry_valid) begin
            real_sum <= real_base + 36'(cosine_term);
            imaginary_sum <= imaginary_base - 36'(sine_term);
            shift <= 6'sd0;
        end else if (normalizing & too_wide) begin
            real_sum <= real_sum >>> 1;
            imaginary_sum <= imaginary_sum >>> 1;
            shift <= shift + 6'sd1;
        end else if (normalizing & too_narrow) begin
            real_sum <= real_sum <<< 1;
            imaginary_sum <= imaginary_sum <<< 1;
            shift <= shift - 6'sd1;
        end
    end

    // PHASE AND MAGNITUDE
    wire        rotate_start = normalizing & ~too_wide & ~too_narrow;
    wire        magnitude_valid;
    wire [18:0] magnitude;
    wire [15:0] angle;

    fit_cordic u_cordic (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (rotate_start),
        .start_x         (real_sum[19:0]),
        .start_y         (imaginary_sum[19:0]),
        .start_angle     (18'd2),
        .magnitude_valid (magnitude_valid),
        .magnitude       (magnitude),
        .angle           (angle)
    );

    // RECIPROCAL OF THE MAGNITUDE, 2^30 / magnitude
    reg [18:0] divisor;
    reg [18:0] remainder;
    reg [13:0] quotient;
    reg [3:0]  divide_step;

    wire [19:0] remainder_doubled = {remainder, 1'b0};
    wire [19:0] difference = {1'b0, remainder_doubled[18:0]} - {1'b0, divisor};
    wire        subtract = remainder_doubled[19] | ~difference[19];

    always @(posedge clk) begin
        if ((state == STATE_ROTATE) & magnitude_valid) begin
            divisor <= magnitude;
            remainder <= 19'h10000;
            divide_step <= 4'd0;
        end else if (state == STATE_DIVIDE) begin
            remainder <= subtract ? difference[18:0] : remainder_doubled[18:0];
            quotient <= {quotient[12:0], subtract};
            divide_step <= divide_step + 4'd1;
        end
    end

    // GAIN CODE
    // A shift code of zero would mean no gain, so a gain too large for the code is held at its largest value.
    wire [1:0]  extra_shift = quotient[13] ? 2'd2 : (quotient[12] ? 2'd1 : 2'd0);
    wire [10:0] fraction = quotient[13] ? quotient[12:2] : (quotient[12] ? quotient[11:1] : quotient[10:0]);
    wire signed [6:0] shift_code = {shift[5], shift} - {5'd0, extra_shift};
    wire [15:0] gain_code = (shift_code > 7'sd0) ? {shift_code[4:0], fraction} : {5'd1, 11'h7FF};

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            harmonic_busy <= 1'b0;
            tpl_phase <= 16'd0;
            tpl_gain <= 16'd0;
        end else begin
            if (commit_valid & (commit_index == 6'd0)) begin
                harmonic_busy <= 1'b1;
            end
            if (entry_valid) begin
                state <= entry_last ? STATE_NORMALIZE : STATE_IDLE;
            end else begin
                case (state)
                    STATE_NORMALIZE: begin
                        if (harmonic_zero) begin
                            state <= STATE_IDLE;
                            harmonic_busy <= 1'b0;
                            tpl_phase <= 16'd0;
                            tpl_gain <= 16'd0;
                        end else if (rotate_start) begin
                            state <= STATE_ROTATE;
                        end
                    end
                    STATE_ROTATE: begin
                        if (magnitude_valid) begin
                            state <= STATE_DIVIDE;
                        end
                    end
                    STATE_DIVIDE: begin
                        if (divide_step == 4'd13) begin
                            state <= STATE_FINISH;
                        end
                    end
                    STATE_FINISH: begin
                        state <= STATE_IDLE;
                        harmonic_busy <= 1'b0;
                        tpl_phase <= angle;
                        tpl_gain <= gain_code;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
