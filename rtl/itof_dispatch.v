// Stream intake, row buffer bookkeeping and dealing of joined jobs to the four lanes.
module itof_dispatch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         run_next,
    input  wire         start,            // run rises at the next edge
    input  wire [9:0]   row_last,         // ROW_LENGTH - 1

    input  wire         sample_valid,
    input  wire [95:0]  sample_data,
    output reg          sample_ready,

    input  wire         cal_valid,
    input  wire [63:0]  cal_data,
    output reg          cal_ready,

    output reg  [3:0]   job_valid,
    input  wire [3:0]   job_ready,
    output wire [383:0] job_samples,      // lane i at [96*i +: 96]
    output wire [255:0] job_cal,          // lane i at [64*i +: 64]
    output wire [39:0]  job_pixel,        // lane i at [10*i +: 10]

    output wire         issue,
    output wire         sample_pending
);

    // BUFFER STATE
    reg  [1:0] full;
    reg        fill_buffer;
    reg  [9:0] fill_pixel;
    reg        accept_buffer;
    reg  [9:0] accept_pixel;
    reg        read_buffer;
    reg  [9:0] deal_pixel;

    wire cal_accept = cal_valid & cal_ready;
    wire fill_done = cal_accept & (fill_pixel == row_last);
    wire release_buffer = issue & (deal_pixel == row_last);

    wire [1:0] fill_mask = {fill_buffer, ~fill_buffer};
    wire [1:0] read_mask = {read_buffer, ~read_buffer};
    wire [1:0] full_next = start ? 2'b00 : (full | ({2{fill_done}} & fill_mask)) & ~({2{release_buffer}} & read_mask);

    wire sample_accept = sample_valid & sample_ready;
    wire accept_done = sample_accept & (accept_pixel == row_last);

    wire fill_buffer_next = ~start & (fill_buffer ^ fill_done);
    wire accept_buffer_next = ~start & (accept_buffer ^ accept_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= 2'b00;
            fill_buffer <= 1'b0;
            fill_pixel <= 10'd0;
            accept_buffer <= 1'b0;
            accept_pixel <= 10'd0;
            read_buffer <= 1'b0;
            deal_pixel <= 10'd0;
        end else begin
            full <= full_next;
            fill_buffer <= fill_buffer_next;
            accept_buffer <= accept_buffer_next;

            if (start) begin
                fill_pixel <= 10'd0;
            end else if (cal_accept) begin
                fill_pixel <= fill_done ? 10'd0 : fill_pixel + 10'd1;
            end

            if (start) begin
                accept_pixel <= 10'd0;
            end else if (sample_accept) begin
                accept_pixel <= accept_done ? 10'd0 : accept_pixel + 10'd1;
            end

            if (start) begin
                read_buffer <= 1'b0;
                deal_pixel <= 10'd0;
            end else if (issue) begin
                read_buffer <= read_buffer ^ release_buffer;
                deal_pixel <= release_buffer ? 10'd0 : deal_pixel + 10'd1;
            end
        end
    end

    // CALIBRATION INPUT REGISTER
    reg        cal_write;
    reg        cal_write_buffer;
    reg  [9:0] cal_write_pixel;
    reg [63:0] cal_word;
    wire       cal_word_clk;

    itof_clock_gate u_cal_gate (
        .clk         (clk),
        .enable      (cal_ready),
        .test_enable (scan_en),
        .gated_clk   (cal_word_clk)
    );

    always @(posedge cal_word_clk) begin
        cal_word <= cal_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_write <= 1'b0;
        end else begin
            cal_write <= cal_accept;
        end
    end

    always @(posedge clk) begin
        if (cal_accept) begin
            cal_write_buffer <= fill_buffer;
            cal_write_pixel <= fill_pixel;
        end
    end

    // SAMPLE INPUT REGISTER AND SKID
    reg        main_valid;
    reg        skid_valid;
    reg [95:0] main_data;
    reg [95:0] skid_data;

    wire main_load = ~main_valid | issue;
    wire skid_valid_next = ~main_load & (skid_valid | sample_accept);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (main_load) begin
                main_valid <= skid_valid | sample_accept;
            end
            skid_valid <= skid_valid_next;
        end
    end

    always @(posedge clk) begin
        if (main_load) begin
            main_data <= skid_valid ? skid_data : sample_data;
        end
        if (!main_load && !skid_valid) begin
            skid_data <= sample_data;
        end
    end

    // A sample taken in the cycle that the run stops counts at once, so the engine
    // never reports idle, or starts a new run, while it waits in the input register.
    assign sample_pending = main_valid | sample_accept;

    // STREAM READIES
    // A sample is only taken when the buffer of its row is full, and a
    // calibration word only when the buffer it fills is free. Samples taken
    // before a disable are still dealt, because their rows are complete.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_ready <= 1'b0;
            cal_ready <= 1'b0;
        end else begin
            sample_ready <= run_next & ~skid_valid_next & full_next[accept_buffer_next];
            cal_ready <= run_next & ~full_next[fill_buffer_next];
        end
    end

    // ISSUE IN ROTATION
    reg  [1:0] deal_lane;
    reg  [3:0] slot_busy;
    wire [3:0] lane_taken = job_valid & job_ready;

    assign issue = main_valid & ~slot_busy[deal_lane];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deal_lane <= 2'd0;
            slot_busy <= 4'b0000;
        end else begin
            if (issue) begin
                deal_lane <= deal_lane + 2'd1;
            end
            slot_busy <= (slot_busy & ~lane_taken) | ({4{issue}} & (4'b0001 << deal_lane));
        end
    end

    // READ PIPELINE, SAMPLES DELAYED TO MATCH
    reg  [2:0]  stage_valid;
    reg  [1:0]  stage_lane [0:2];
    reg  [2:0]  stage_buffer;
    reg  [9:0]  stage_pixel [0:2];
    wire [95:0] stage_samples [0:2];
    wire [2:0]  stage_enable = {stage_valid[1:0], issue};
    wire [95:0] stage_input [0:2];

    assign stage_input[0] = main_data;
    assign stage_input[1] = stage_samples[0];
    assign stage_input[2] = stage_samples[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 3'b000;
        end else begin
            stage_valid <= stage_enable;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            stage_lane[0] <= deal_lane;
            stage_buffer[0] <= read_buffer;
            stage_pixel[0] <= deal_pixel;
        end
        if (stage_valid[0]) begin
            stage_lane[1] <= stage_lane[0];
            stage_buffer[1] <= stage_buffer[0];
            stage_pixel[1] <= stage_pixel[0];
        end
        if (stage_valid[1]) begin
            stage_lane[2] <= stage_lane[1];
            stage_buffer[2] <= stage_buffer[1];
            stage_pixel[2] <= stage_pixel[1];
        end
    end

    genvar s;
    generate
        for (s = 0; s < 3; s = s + 1) begin : g_stage
            wire stage_clk;
            reg  [95:0] samples;

            itof_clock_gate u_stage_gate (
                .clk         (clk),
                .enable      (stage_enable[s]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                samples <= stage_input[s];
            end

            assign stage_samples[s] = samples;
        end
    endgenerate

    wire [63:0] read_word;

    itof_cal_store u_store (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_valid  (cal_write),
        .write_buffer (cal_write_buffer),
        .write_pixel  (cal_write_pixel),
        .write_data   (cal_word),
        .read_valid   (issue),
        .read_buffer  (read_buffer),
        .read_pixel   (deal_pixel),
        .join_select  ({stage_buffer[2], stage_pixel[2][0]}),
        .read_word    (read_word)
    );

    // JOB REGISTERS
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_lane
            wire load = stage_valid[2] & (stage_lane[2] == i);
            wire job_clk;
            reg  [95:0] samples;
            reg  [63:0] cal;
            reg  [9:0]  pixel;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    job_valid[i] <= 1'b0;
                end else begin
                    job_valid[i] <= load | (job_valid[i] & ~job_ready[i]);
                end
            end

            itof_clock_gate u_job_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (job_clk)
            );

            always @(posedge job_clk) begin
                samples <= stage_samples[2];
                cal <= read_word;
                pixel <= stage_pixel[2];
            end

            assign job_samples[96*i +: 96] = samples;
            assign job_cal[64*i +: 64] = cal;
            assign job_pixel[10*i +: 10] = pixel;
        end
    endgenerate

endmodule
