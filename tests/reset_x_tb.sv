module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The include file sets TOP_LEVEL.
  `include "reset_x_level.svh"

  localparam real CLK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_OFFSET = 3.0;
  localparam real RESET_START = 2.0;
  localparam real RESET_LENGTH = 200.0;  // 20 clk and 10 pclk cycles
  localparam int  CYCLES = 400;

  // CLOCKS AND RESETS
  // Both resets start unknown and fall after time 0, so that every flop
  // with a reset sees its edge.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;
  logic released = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
  end

  // DESIGN
  // Every input is idle, scan and test mode off. Ready inputs are high.
  wire [15:0] clk_outputs;
  wire [15:0] pclk_outputs;
  string      clk_names [16];
  string      pclk_names [16];
  int         clk_count;
  int         pclk_count;

  if (TOP_LEVEL) begin : g_top
    wire [31:0] result_data;
    wire [31:0] apb_prdata;
    wire [19:0] scan_out;
    wire        sample_ready;
    wire        cal_ready;
    wire        result_valid;
    wire        apb_pready;
    wire        apb_pslverr;

    itof_top dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .pclk         (pclk),
      .presetn      (presetn),
      .sample_valid (1'b0),
      .sample_data  (96'd0),
      .sample_ready (sample_ready),
      .cal_valid    (1'b0),
      .cal_data     (64'd0),
      .cal_ready    (cal_ready),
      .result_valid (result_valid),
      .result_data  (result_data),
      .result_ready (1'b1),
      .apb_psel     (1'b0),
      .apb_penable  (1'b0),
      .apb_pwrite   (1'b0),
      .apb_paddr    (12'd0),
      .apb_pwdata   (32'd0),
      .apb_prdata   (apb_prdata),
      .apb_pready   (apb_pready),
      .apb_pslverr  (apb_pslverr),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      (20'd0),
      .scan_out     (scan_out)
    );

    assign clk_outputs = {13'd0, result_valid, cal_ready, sample_ready};
    assign pclk_outputs = {14'd0, apb_pslverr, apb_pready};
    initial begin
      clk_names[0:2] = '{"sample_ready", "cal_ready", "result_valid"};
      pclk_names[0:1] = '{"apb_pready", "apb_pslverr"};
      clk_count = 3;
      pclk_count = 2;
    end
  end else begin : g_lane
    wire        job_ready;
    wire        tpl_busy;
    wire        res_valid;
    wire [15:0] res_phase;
    wire [15:0] res_amplitude;
    wire [9:0]  res_pixel;
    wire [3:0]  scan_out;

    fit_lane dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .job_valid     (1'b0),
      .job_ready     (job_ready),
      .job_samples   (96'd0),
      .job_cal       (64'd0),
      .job_pixel     (10'd0),
      .tpl_write     (1'b0),
      .tpl_commit    (1'b0),
      .tpl_addr      (6'd0),
      .tpl_data      (32'd0),
      .tpl_busy      (tpl_busy),
      .res_valid     (res_valid),
      .res_ready     (1'b1),
      .res_phase     (res_phase),
      .res_amplitude (res_amplitude),
      .res_pixel     (res_pixel),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (4'd0),
      .scan_out      (scan_out)
    );

    assign clk_outputs = {13'd0, tpl_busy, res_valid, job_ready};
    assign pclk_outputs = '0;
    initial begin
      clk_names[0:2] = '{"job_ready", "res_valid", "tpl_busy"};
      clk_count = 3;
      pclk_count = 0;
    end
  end

  // CHECKS
  // The outputs are read half a period after each rising edge, where they
  // hold what that edge gave them.
  int errors = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  int clk_edges = 0;

  task automatic check(string clock, int edge_number, logic [15:0] values, int count, ref string names [16]);
    for (int i = 0; i < count; i++)
      if ($isunknown(values[i])) begin
        errors++;
        if (errors <= 10)
          $display("%s edge %0d after release: %s is %b", clock, edge_number, names[i], values[i]);
      end
  endtask

  always @(negedge clk)
    if (released) begin
      clk_edges++;
      check("clk", clk_edges, clk_outputs, clk_count, clk_names);
      clk_checks += clk_count;
    end

  always @(negedge pclk)
    if (released && pclk_count > 0) begin
      check("pclk", pclk_checks / pclk_count + 1, pclk_outputs, pclk_count, pclk_names);
      pclk_checks += pclk_count;
    end

  // RESULT
  initial begin
    wait (clk_edges == CYCLES);
    $display("reset %0.0f ns, %0d clk cycles checked, %0d output samples, %0d unknown",
             RESET_LENGTH, CYCLES, clk_checks + pclk_checks, errors);
    if (errors > 0)
      $fatal(1, "RESET X FAIL: %0d unknown output samples", errors);
    $display("RESET X PASS");
    $finish;
  end

endmodule
