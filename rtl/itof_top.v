// Four-lane phase-fit engine with its dispatcher, collector, calibration buffers and register interface.
module itof_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        presetn,

    input  wire        sample_valid,
    input  wire [95:0] sample_data,
    output wire        sample_ready,

    input  wire        cal_valid,
    input  wire [63:0] cal_data,
    output wire        cal_ready,

    output wire        result_valid,
    output wire [31:0] result_data,
    input  wire        result_ready,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0] scan_in,           // chains 0 to 3 are stitched in layout
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [19:0] scan_out
);

    // RESETS
    wire clk_rst_n;
    wire pclk_rst_n;

    itof_reset_sync u_clk_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_rst_n)
    );

    itof_reset_sync u_pclk_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (pclk_rst_n)
    );

    // REGISTER INTERFACE
    wire        enable;
    wire [9:0]  row_length;
    wire [9:0]  frame_length;
    wire [15:0] scale0;
    wire [15:0] scale1;
    wire        tpl_request;
    wire        tpl_hold_commit;
    wire [5:0]  tpl_hold_address;
    wire [31:0] tpl_hold_data;
    wire        count_ack;
    wire        tpl_ack;
    wire        count_request;
    wire [31:0] count_pixels;
    wire [15:0] count_frames;
    wire        run;
    wire        stopped;
    wire        clk_alive;

    itof_regs u_regs (
        .pclk             (pclk),
        .presetn          (pclk_rst_n),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .enable           (enable),
        .row_length       (row_length),
        .frame_length     (frame_length),
        .scale0           (scale0),
        .scale1           (scale1),
        .tpl_request      (tpl_request),
        .tpl_hold_commit  (tpl_hold_commit),
        .tpl_hold_address (tpl_hold_address),
        .tpl_hold_data    (tpl_hold_data),
        .count_ack        (count_ack),
        .clk_alive        (clk_alive),
        .run              (run),
        .stopped          (stopped),
        .tpl_ack          (tpl_ack),
        .count_request    (count_request),
        .count_pixels     (count_pixels),
        .count_frames     (count_frames)
    );

    // CORE CONTROL
    wire        run_next;
    wire        start;
    wire [9:0]  row_last;
    wire [9:0]  frame_last;
    wire [15:0] scale0_copy;
    wire [15:0] scale1_copy;
    wire        issue;
    wire        sample_pending;
    wire        delivered;
    wire [31:0] pixel_count;
    wire [15:0] frame_count;
    wire        tpl_write;
    wire        tpl_commit;
    wire [5:0]  tpl_address;
    wire [31:0] tpl_data;
    wire [3:0]  tpl_busy;

    itof_control u_control (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .enable           (enable),
        .row_length       (row_length),
        .frame_length     (frame_length),
        .scale0           (scale0),
        .scale1           (scale1),
        .tpl_request      (tpl_request),
        .tpl_hold_commit  (tpl_hold_commit),
        .tpl_hold_address (tpl_hold_address),
        .tpl_hold_data    (tpl_hold_data),
        .count_ack        (count_ack),
        .alive            (clk_alive),
        .tpl_ack          (tpl_ack),
        .count_request    (count_request),
        .count_pixels     (count_pixels),
        .count_frames     (count_frames),
        .run              (run),
        .stopped          (stopped),
        .run_next         (run_next),
        .start            (start),
        .row_last         (row_last),
        .frame_last       (frame_last),
        .scale0_copy      (scale0_copy),
        .scale1_copy      (scale1_copy),
        .issue            (issue),
        .sample_pending   (sample_pending),
        .delivered        (delivered),
        .pixel_count      (pixel_count),
        .frame_count      (frame_count),
        .tpl_write        (tpl_write),
        .tpl_commit       (tpl_commit),
        .tpl_address      (tpl_address),
        .tpl_data         (tpl_data),
        .tpl_busy         (tpl_busy)
    );

    // DISPATCHER
    wire [3:0]   job_valid;
    wire [3:0]   job_ready;
    wire [383:0] job_samples;
    wire [255:0] job_cal;
    wire [39:0]  job_pixel;

    itof_dispatch u_dispatch (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .scan_en        (scan_en),
        .run_next       (run_next),
        .start          (start),
        .row_last       (row_last),
        .sample_valid   (sample_valid),
        .sample_data    (sample_data),
        .sample_ready   (sample_ready),
        .cal_valid      (cal_valid),
        .cal_data       (cal_data),
        .cal_ready      (cal_ready),
        .job_valid      (job_valid),
        .job_ready      (job_ready),
        .job_samples    (job_samples),
        .job_cal        (job_cal),
        .job_pixel      (job_pixel),
        .issue          (issue),
        .sample_pending (sample_pending)
    );

    // LANES
    wire [3:0]  res_valid;
    wire [3:0]  res_ready;
    wire [63:0] res_phase;
    wire [63:0] res_amplitude;
    wire [39:0] res_pixel;

    fit_lane u_lane0 (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .job_valid     (job_valid[0]),
        .job_ready     (job_ready[0]),
        .job_samples   (job_samples[95:0]),
        .job_cal       (job_cal[63:0]),
        .job_pixel     (job_pixel[9:0]),
        .tpl_write     (tpl_write),
        .tpl_commit    (tpl_commit),
        .tpl_addr      (tpl_address),
        .tpl_data      (tpl_data),
        .tpl_busy      (tpl_busy[0]),
        .res_valid     (res_valid[0]),
        .res_ready     (res_ready[0]),
        .res_phase     (res_phase[15:0]),
        .res_amplitude (res_amplitude[15:0]),
        .res_pixel     (res_pixel[9:0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4])
    );

    fit_lane u_lane1 (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .job_valid     (job_valid[1]),
        .job_ready     (job_ready[1]),
        .job_samples   (job_samples[191:96]),
        .job_cal       (job_cal[127:64]),
        .job_pixel     (job_pixel[19:10]),
        .tpl_write     (tpl_write),
        .tpl_commit    (tpl_commit),
        .tpl_addr      (tpl_address),
        .tpl_data      (tpl_data),
        .tpl_busy      (tpl_busy[1]),
        .res_valid     (res_valid[1]),
        .res_ready     (res_ready[1]),
        .res_phase     (res_phase[31:16]),
        .res_amplitude (res_amplitude[31:16]),
        .res_pixel     (res_pixel[19:10]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8])
    );

    fit_lane u_lane2 (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .job_valid     (job_valid[2]),
        .job_ready     (job_ready[2]),
        .job_samples   (job_samples[287:192]),
        .job_cal       (job_cal[191:128]),
        .job_pixel     (job_pixel[29:20]),
        .tpl_write     (tpl_write),
        .tpl_commit    (tpl_commit),
        .tpl_addr      (tpl_address),
        .tpl_data      (tpl_data),
        .tpl_busy      (tpl_busy[2]),
        .res_valid     (res_valid[2]),
        .res_ready     (res_ready[2]),
        .res_phase     (res_phase[47:32]),
        .res_amplitude (res_amplitude[47:32]),
        .res_pixel     (res_pixel[29:20]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12])
    );

    fit_lane u_lane3 (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .job_valid     (job_valid[3]),
        .job_ready     (job_ready[3]),
        .job_samples   (job_samples[383:288]),
        .job_cal       (job_cal[255:192]),
        .job_pixel     (job_pixel[39:30]),
        .tpl_write     (tpl_write),
        .tpl_commit    (tpl_commit),
        .tpl_addr      (tpl_address),
        .tpl_data      (tpl_data),
        .tpl_busy      (tpl_busy[3]),
        .res_valid     (res_valid[3]),
        .res_ready     (res_ready[3]),
        .res_phase     (res_phase[63:48]),
        .res_amplitude (res_amplitude[63:48]),
        .res_pixel     (res_pixel[39:30]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[19:16]),
        .scan_out      (scan_out[19:16])
    );

    // COLLECTOR
    itof_collect u_collect (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .scan_en       (scan_en),
        .start         (start),
        .row_last      (row_last),
        .frame_last    (frame_last),
        .scale0        (scale0_copy),
        .scale1        (scale1_copy),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_phase     (res_phase),
        .res_amplitude (res_amplitude),
        .res_pixel     (res_pixel),
        .result_valid  (result_valid),
        .result_data   (result_data),
        .result_ready  (result_ready),
        .delivered     (delivered),
        .pixel_count   (pixel_count),
        .frame_count   (frame_count)
    );

    assign scan_out[3:0] = 4'b0000;

endmodule
