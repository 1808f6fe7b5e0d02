// Applies each pixel's calibration to its fourth-update phase and amplitude.
module fit_finish (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fin_load,
    input  wire [63:0] fin_cal,
    input  wire [9:0]  fin_pixel,
    input  wire        fin_valid,
    input  wire [15:0] fin_phase,
    input  wire [15:0] fin_amplitude,
    output reg         out_valid,
    output reg  [15:0] out_phase,
    output reg  [15:0] out_amplitude,
    output reg  [9:0]  out_pixel
);

    // VALID PIPELINE
    reg [3:0] stage_valid;

    wire first_step = stage_valid[0];
    wire second_step = stage_valid[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 4'd0;
            out_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[2:0], fin_valid};
            out_valid <= stage_valid[3];
        end
    end

    // CAPTURE
    // The calibration is loaded one cycle ahead of its fin_valid and is read in the cycle after it.
    // The next fin_load comes no earlier than that cycle, so one register set holds it.
    reg        [15:0] phase_offset;
    reg        [15:0] gain;
    reg signed [15:0] cosine_weight;
    reg signed [15:0] sine_weight;
    reg        [9:0]  pixel;
    reg        [15:0] phase;
    reg        [15:0] amplitude;

    always @(posedge clk) begin
        if (fin_load) begin
            phase_offset <= fin_cal[15:0];
            gain <= fin_cal[31:16];
            cosine_weight <= fin_cal[47:32];
            sine_weight <= fin_cal[63:48];
            pixel <= fin_pixel;
        end
        if (fin_valid) begin
            phase <= fin_phase;
            amplitude <= fin_amplitude;
        end
    end

    // SECOND-STEP OPERANDS
    // The next fin_load may replace the calibration during the second step, so its second half is kept here.
    reg signed [15:0] sine_weight_held;
    reg        [7:0]  gain_high_held;
    reg        [9:0]  pixel_held;

    always @(posedge clk) begin
        if (first_step) begin
            sine_weight_held <= sine_weight;
            gain_high_held <= gain[15:8];
            pixel_held <= pixel;
        end
    end

    // CORRECTION AND GAIN, TWO STEPS ON ONE MULTIPLIER EACH
    // 8 x phase modulo one turn is phase[12:7], so that is the table index.
    // The phase and offset enter above bit 14 of the correction sum, which wraps with the phase.
    wire signed [15:0] table_cosine;
    wire signed [15:0] table_sine;

    fit_sincos u_harmonic8 (
        .angle  (phase[12:7]),
        .cosine (table_cosine),
        .sine   (table_sine)
    );

    reg [29:0] correction;
    reg [23:6] gain_sum;

    wire signed [15:0] weight = second_step ? sine_weight_held : cosine_weight;
    wire signed [15:0] harmonic = second_step ? table_sine : table_cosine;
    wire signed [29:0] correction_product = 30'(weight * harmonic);
    wire        [15:0] phase_base = phase + phase_offset;
    wire        [29:0] correction_base = second_step ? correction : {phase_base, 14'd0};
    wire        [7:0]  gain_part = second_step ? gain_high_held : gain[7:0];
    wire        [23:0] gain_product = amplitude * gain_part;
    wire        [23:0] gain_base = second_step ? {8'd0, gain_sum[23:8]} : 24'd0;
    wire        [17:0] gain_total = 18'((gain_base + gain_product) >> 6);

    always @(posedge clk) begin
        if (first_step | second_step) begin
            correction <= correction_base + correction_product;
            gain_sum <= gain_total;
        end
    end

    // OUTPUT
    always @(posedge clk) begin
        if (stage_valid[2]) begin
            out_phase <= correction[29:14];
            out_amplitude <= (|gain_sum[23:22]) ? 16'hFFFF : gain_sum[21:6];
            out_pixel <= pixel_held;
        end
    end

endmodule
