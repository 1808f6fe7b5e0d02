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
    wire third_step = stage_valid[2];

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
    // The calibration is loaded one cycle ahead of its fin_valid and is read up to the cycle after it.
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

    // MULTIPLIER OPERANDS
    // Each operand is selected a cycle ahead into its own register, so no select or table lookup sits in
    // front of a multiplier. The sine weight is kept because the next fin_load can replace the calibration.
    // 8 x phase modulo one turn is phase[12:7], so that is the table index.
    wire signed [15:0] table_cosine;
    wire signed [15:0] table_sine;

    fit_sincos u_harmonic8 (
        .angle  (phase[12:7]),
        .cosine (table_cosine),
        .sine   (table_sine)
    );

    reg signed [15:0] sine_weight_held;
    reg signed [15:0] weight_operand;
    reg signed [15:0] harmonic_operand;
    reg        [7:0]  gain_operand;
    reg        [9:0]  pixel_held;

    always @(posedge clk) begin
        if (fin_valid) begin
            gain_operand <= gain[7:0];
        end
        if (first_step) begin
            sine_weight_held <= sine_weight;
            weight_operand <= cosine_weight;
            harmonic_operand <= table_cosine;
            gain_operand <= gain[15:8];
            pixel_held <= pixel;
        end
        if (second_step) begin
            weight_operand <= sine_weight_held;
            harmonic_operand <= table_sine;
        end
    end

    // GAIN, TWO STEPS ON ONE MULTIPLIER
    reg [23:6] gain_sum;

    wire [23:0] gain_product = amplitude * gain_operand;
    wire [23:0] gain_base = second_step ? {8'd0, gain_sum[23:8]} : 24'd0;
    wire [17:0] gain_total = 18'((gain_base + gain_product) >> 6);

    always @(posedge clk) begin
        if (first_step | second_step) begin
            gain_sum <= gain_total;
        end
    end

    // CORRECTION, ONE PRODUCT IN EACH OF THE NEXT TWO CYCLES
    // The phase and offset enter above bit 14 of the correction sum, which wraps with the phase.
    reg [29:0] correction;

    wire signed [29:0] correction_product = 30'(weight_operand * harmonic_operand);
    wire        [29:0] correction_total = correction + correction_product;

    always @(posedge clk) begin
        if (first_step) begin
            correction <= {16'(phase + phase_offset), 14'd0};
        end
        if (second_step) begin
            correction <= correction_total;
        end
    end

    // OUTPUT
    always @(posedge clk) begin
        if (third_step) begin
            out_phase <= correction_total[29:14];
            out_amplitude <= (|gain_sum[23:22]) ? 16'hFFFF : gain_sum[21:6];
            out_pixel <= pixel_held;
        end
    end

endmodule
