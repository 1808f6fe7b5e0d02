// Two staging entries that hold jobs in arrival order and compute their starting estimates.
module fit_intake (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        job_accept,
    input  wire [95:0] job_samples,
    input  wire [63:0] job_cal,
    input  wire [9:0]  job_pixel,
    input  wire [15:0] tpl_phase,
    input  wire [15:0] tpl_gain,
    input  wire        stage_take,
    output reg  [1:0]  entries_free,
    output reg         stage_valid,
    output wire [95:0] stage_samples,
    output wire [63:0] stage_cal,
    output wire [9:0]  stage_pixel,
    output wire [14:0] stage_sum,
    output wire [15:0] stage_phase,
    output wire [15:0] stage_amplitude
);

    // ENTRY STORAGE
    reg [95:0] samples   [0:1];
    reg [63:0] cal       [0:1];
    reg [9:0]  pixel     [0:1];
    reg [14:0] sum       [0:1];
    reg [15:0] amplitude [0:1];

    // ENTRY ORDER
    reg       write_pointer;
    reg       read_pointer;
    reg [1:0] occupied;
    reg [1:0] finished;

    wire [1:0] entry_done;
    wire [1:0] write_select = {job_accept & write_pointer, job_accept & ~write_pointer};
    wire [1:0] take_select = {stage_take & read_pointer, stage_take & ~read_pointer};
    wire [1:0] occupied_next = (occupied & ~take_select) | write_select;
    wire [1:0] finished_next = (finished & ~take_select & ~write_select) | entry_done;
    wire       read_pointer_next = read_pointer ^ stage_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            occupied <= 2'b00;
            finished <= 2'b00;
            entries_free <= 2'd2;
            stage_valid <= 1'b0;
        end else begin
            write_pointer <= write_pointer ^ job_accept;
            read_pointer <= read_pointer_next;
            occupied <= occupied_next;
            finished <= finished_next;
            entries_free <= {~|occupied_next, ^occupied_next};
            stage_valid <= finished_next[read_pointer_next];
        end
    end

    always @(posedge clk) begin
        if (job_accept) begin
            samples[write_pointer] <= job_samples;
            cal[write_pointer] <= job_cal;
            pixel[write_pointer] <= job_pixel;
        end
    end

    // ENTRY PIPELINE
    // The entry waits a cycle before its odd-sample sums are formed, which keeps the latency at 18.
    reg front_valid;
    reg front_entry;
    reg harmonic_valid;
    reg harmonic_entry;
    reg cordic_valid;
    reg cordic_entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_valid <= 1'b0;
            harmonic_valid <= 1'b0;
            cordic_valid <= 1'b0;
        end else begin
            front_valid <= job_accept;
            harmonic_valid <= front_valid;
            cordic_valid <= harmonic_valid;
        end
    end

    always @(posedge clk) begin
        front_entry <= write_pointer;
        harmonic_entry <= front_entry;
        cordic_entry <= harmonic_entry;
    end

    // ODD-SAMPLE SUMS AND SAMPLE SUM
    wire [95:0] harmonic_samples = samples[harmonic_entry];
    wire [14:0] x0 = {3'b000, harmonic_samples[11:0]};
    wire [14:0] x1 = {3'b000, harmonic_samples[23:12]};
    wire [14:0] x2 = {3'b000, harmonic_samples[35:24]};
    wire [14:0] x3 = {3'b000, harmonic_samples[47:36]};
    wire [14:0] x4 = {3'b000, harmonic_samples[59:48]};
    wire [14:0] x5 = {3'b000, harmonic_samples[71:60]};
    wire [14:0] x6 = {3'b000, harmonic_samples[83:72]};
    wire [14:0] x7 = {3'b000, harmonic_samples[95:84]};

    reg signed [13:0] odd_real;
    reg signed [13:0] odd_imaginary;

    always @(posedge clk) begin
        odd_real <= 14'(x1 - x3 - x5 + x7);
        odd_imaginary <= 14'(x1 + x3 - x5 - x7);
        if (harmonic_valid) begin
            sum[harmonic_entry] <= x0 + x1 + x2 + x3 + x4 + x5 + x6 + x7;
        end
    end

    // FIRST HARMONIC IN 1/16 SAMPLE LSB
    // It is finished in the CORDIC's start cycle, which has time to spare, to keep the sums above short.
    // The even samples are read again from the entry, which holds them until it is taken.
    wire [12:0] sample0 = {1'b0, samples[cordic_entry][11:0]};
    wire [12:0] sample2 = {1'b0, samples[cordic_entry][35:24]};
    wire [12:0] sample4 = {1'b0, samples[cordic_entry][59:48]};
    wire [12:0] sample6 = {1'b0, samples[cordic_entry][83:72]};

    wire signed [12:0] even_real = sample0 - sample4;
    wire signed [12:0] even_imaginary = sample2 - sample6;

    // The odd samples are weighted by 181/256 for the 45 degree twiddles.
    wire signed [22:0] even_real_wide = {{10{even_real[12]}}, even_real};
    wire signed [22:0] even_imaginary_wide = {{10{even_imaginary[12]}}, even_imaginary};
    wire signed [22:0] odd_real_wide = {{9{odd_real[13]}}, odd_real};
    wire signed [22:0] odd_imaginary_wide = {{9{odd_imaginary[13]}}, odd_imaginary};
    wire signed [22:0] real_scaled = (even_real_wide <<< 8) + odd_real_wide * 23'sd181;
    wire signed [22:0] imaginary_scaled = 23'sd0 - (even_imaginary_wide <<< 8) - odd_imaginary_wide * 23'sd181;
    wire signed [19:0] harmonic_real = 20'(real_scaled >>> 4);
    wire signed [19:0] harmonic_imaginary = 20'(imaginary_scaled >>> 4);

    // PHASE AND MAGNITUDE, ONE CORDIC AN ENTRY
    // The angle starts at minus the template phase, plus half an LSB for rounding.
    wire [15:0] phase_start = 16'd0 - tpl_phase;
    wire [17:0] angle_start = {phase_start, 2'b10};
    wire [1:0]  magnitude_valid;
    wire [18:0] magnitude0;
    wire [18:0] magnitude1;
    wire [15:0] angle0;
    wire [15:0] angle1;

    fit_cordic u_cordic0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (cordic_valid & ~cordic_entry),
        .start_x         (harmonic_real),
        .start_y         (harmonic_imaginary),
        .start_angle     (angle_start),
        .magnitude_valid (magnitude_valid[0]),
        .magnitude       (magnitude0),
        .angle           (angle0)
    );

    fit_cordic u_cordic1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (cordic_valid & cordic_entry),
        .start_x         (harmonic_real),
        .start_y         (harmonic_imaginary),
        .start_angle     (angle_start),
        .magnitude_valid (magnitude_valid[1]),
        .magnitude       (magnitude1),
        .angle           (angle1)
    );

    // AMPLITUDE PIPELINE
    // The two entries start at least a cycle apart, so they never meet in this pipeline.
    reg [1:0] post_valid;
    reg [1:0] post_entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_valid <= 2'd0;
        end else begin
            post_valid <= {post_valid[0], |magnitude_valid};
        end
    end

    always @(posedge clk) begin
        post_entry <= {post_entry[0], magnitude_valid[1]};
    end

    // magnitude times gain mantissa, then the shift and saturation
    wire [18:0] magnitude_pick = magnitude_valid[1] ? magnitude1 : magnitude0;
    wire [4:0]  gain_shift = tpl_gain[15:11];
    wire [11:0] gain_mantissa = {|gain_shift, tpl_gain[10:0]};

    reg [30:0] gain_product;

    wire [31:0] gain_shifted = {gain_product, 1'b0} >> gain_shift;

    always @(posedge clk) begin
        gain_product <= magnitude_pick * gain_mantissa;
        if (post_valid[0]) begin
            amplitude[post_entry[0]] <= |gain_shifted[31:16] ? 16'hFFFF : gain_shifted[15:0];
        end
    end

    // An entry is finished in the cycle of its CORDIC's last iteration, a cycle after its amplitude.
    assign entry_done = {post_valid[1] & post_entry[1], post_valid[1] & ~post_entry[1]};

    // OLDEST ENTRY
    assign stage_samples = samples[read_pointer];
    assign stage_cal = cal[read_pointer];
    assign stage_pixel = pixel[read_pointer];
    assign stage_sum = sum[read_pointer];
    assign stage_phase = read_pointer ? angle1 : angle0;
    assign stage_amplitude = amplitude[read_pointer];

endmodule
