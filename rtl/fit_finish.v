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

    // TABLE LOOKUP AND GAIN HALVES
    // 8 x phase modulo one turn is phase[12:0], so the table index is phase[12:7].
    wire signed [15:0] table_cosine;
    wire signed [15:0] table_sine;

    fit_sincos u_harmonic8 (
        .angle  (phase[12:7]),
        .cosine (table_cosine),
        .sine   (table_sine)
    );

    reg signed [15:0] cosine;
    reg signed [15:0] sine;
    reg        [15:0] phase_base;
    reg        [23:0] gain_low_product;
    reg        [23:0] gain_high_product;
    reg signed [15:0] cosine_weight_2;
    reg signed [15:0] sine_weight_2;
    reg        [9:0]  pixel_2;

    always @(posedge clk) begin
        cosine <= table_cosine;
        sine <= table_sine;
        phase_base <= phase + phase_offset;
        gain_low_product <= amplitude * gain[7:0];
        gain_high_product <= amplitude * gain[15:8];
        cosine_weight_2 <= cosine_weight;
        sine_weight_2 <= sine_weight;
        pixel_2 <= pixel;
    end

    // CORRECTION HALVES AND AMPLITUDE
    wire signed [8:0]  cosine_low = {1'b0, cosine[7:0]};
    wire signed [7:0]  cosine_high = cosine[15:8];
    wire signed [8:0]  sine_low = {1'b0, sine[7:0]};
    wire signed [7:0]  sine_high = sine[15:8];
    wire        [17:0] gain_scaled = 18'(({gain_high_product, 8'd0} + {8'd0, gain_low_product}) >> 14);

    reg signed [24:0] cosine_low_product;
    reg signed [23:0] cosine_high_product;
    reg signed [24:0] sine_low_product;
    reg signed [23:0] sine_high_product;
    reg        [15:0] amplitude_3;
    reg        [15:0] phase_base_3;
    reg        [9:0]  pixel_3;

    always @(posedge clk) begin
        cosine_low_product <= cosine_weight_2 * cosine_low;
        cosine_high_product <= cosine_weight_2 * cosine_high;
        sine_low_product <= sine_weight_2 * sine_low;
        sine_high_product <= sine_weight_2 * sine_high;
        amplitude_3 <= (|gain_scaled[17:16]) ? 16'hFFFF : gain_scaled[15:0];
        phase_base_3 <= phase_base;
        pixel_3 <= pixel_2;
    end

    // CORRECTION SUM
    // The shifted sum is taken modulo 2^16, which the phase addition wraps anyway.
    wire [31:0] cosine_term = {cosine_high_product, 8'd0} + 32'(cosine_low_product);
    wire [31:0] sine_term = {sine_high_product, 8'd0} + 32'(sine_low_product);
    wire [15:0] correction_sum = 16'((cosine_term + sine_term) >> 14);

    reg [15:0] correction;
    reg [15:0] amplitude_4;
    reg [15:0] phase_base_4;
    reg [9:0]  pixel_4;

    always @(posedge clk) begin
        correction <= correction_sum;
        amplitude_4 <= amplitude_3;
        phase_base_4 <= phase_base_3;
        pixel_4 <= pixel_3;
    end

    // OUTPUT
    always @(posedge clk) begin
        out_phase <= phase_base_4 + correction;
        out_amplitude <= amplitude_4;
        out_pixel <= pixel_4;
    end

endmodule
