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

    // INPUT REGISTER
    reg        input_valid;
    reg [5:0]  input_index;
    reg [15:0] input_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= commit_valid;
        end
    end

    always @(posedge clk) begin
        input_index <= commit_index;
        input_value <= commit_value;
    end

    // TWIDDLE LOOKUP
    wire signed [15:0] twiddle_cosine;
    wire signed [15:0] twiddle_sine;

    fit_sincos u_twiddle (
        .angle  (input_index),
        .cosine (twiddle_cosine),
        .sine   (twiddle_sine)
    );

    reg               twiddle_valid;
    reg               twiddle_first;
    reg               twiddle_last;
    reg signed [15:0] twiddle_value;
    reg signed [15:0] cosine;
    reg signed [15:0] sine;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_valid <= 1'b0;
        end else begin
            twiddle_valid <= input_valid;
        end
    end

    always @(posedge clk) begin
        twiddle_first <= (input_index == 6'd0);
        twiddle_last <= (input_index == 6'd63);
        twiddle_value <= input_value;
        cosine <= twiddle_cosine;
        sine <= twiddle_sine;
    end

    // PARTIAL PRODUCTS
    wire signed [8:0] cosine_low = {1'b0, cosine[7:0]};
    wire signed [7:0] cosine_high = cosine[15:8];
    wire signed [8:0] sine_low = {1'b0, sine[7:0]};
    wire signed [7:0] sine_high = sine[15:8];

    reg               product_valid;
    reg               product_first;
    reg               product_last;
    reg signed [24:0] cosine_low_product;
    reg signed [23:0] cosine_high_product;
    reg signed [24:0] sine_low_product;
    reg signed [23:0] sine_high_product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= twiddle_valid;
        end
    end

    always @(posedge clk) begin
        product_first <= twiddle_first;
        product_last <= twiddle_last;
        cosine_low_product <= twiddle_value * cosine_low;
        cosine_high_product <= twiddle_value * cosine_high;
        sine_low_product <= twiddle_value * sine_low;
        sine_high_product <= twiddle_value * sine_high;
    end

    // ACCUMULATORS, ALSO SHIFTED FOR NORMALIZATION
    reg signed [35:0] real_sum;
    reg signed [35:0] imaginary_sum;

    wire signed [35:0] cosine_term = {{4{cosine_high_product[23]}}, cosine_high_product, 8'd0} + {{11{cosine_low_product[24]}}, cosine_low_product};
    wire signed [35:0] sine_term = {{4{sine_high_product[23]}}, sine_high_product, 8'd0} + {{11{sine_low_product[24]}}, sine_low_product};
    wire signed [35:0] real_base = product_first ? 36'sd0 : real_sum;
    wire signed [35:0] imaginary_base = product_first ? 36'sd0 : imaginary_sum;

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
        if (product_valid) begin
            real_sum <= real_base + cosine_term;
            imaginary_sum <= imaginary_base - sine_term;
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
            if (product_valid) begin
                state <= product_last ? STATE_NORMALIZE : STATE_IDLE;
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
