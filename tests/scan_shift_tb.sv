module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS
  // The include file comes from the stitch logs and sets CHAINS, LENGTH,
  // ON_PCLK and TOP_LEVEL.
  `include "chain_lengths.svh"

  localparam int CLOCKS = 2;  // 0 clk, 1 pclk
  localparam int MARGIN = 64;
  localparam int MAX_LENGTH = max_length();
  localparam int RESET_AT [CLOCKS] = '{MAX_LENGTH + MARGIN, 2 * MAX_LENGTH + 3 * MARGIN};
  localparam int SHIFTS = 3 * MAX_LENGTH + 4 * MARGIN;
  localparam real HALF_PERIOD = 25.0;
  localparam real PCLK_OFFSET = 10.0;

  function automatic int max_length();
    int longest = 0;
    for (int n = 0; n < CHAINS; n++)
      if (LENGTH[n] > longest)
        longest = LENGTH[n];
    return longest;
  endfunction

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // With +no_test_mode the domain resets come from the synchronizers, which
  // shift with the chains, and the check is expected to fail.
  initial
    if ($test$plusargs("no_test_mode"))
      test_mode = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(HALF_PERIOD) pclk = ~pclk;
  end

  // DESIGN
  if (TOP_LEVEL) begin : g_top
    wire [31:0] result_data;
    wire [31:0] apb_prdata;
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
      .result_ready (1'b0),
      .apb_psel     (1'b0),
      .apb_penable  (1'b0),
      .apb_pwrite   (1'b0),
      .apb_paddr    (12'd0),
      .apb_pwdata   (32'd0),
      .apb_prdata   (apb_prdata),
      .apb_pready   (apb_pready),
      .apb_pslverr  (apb_pslverr),
      .scan_en      (1'b1),
      .test_mode    (test_mode),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end else begin : g_lane
    wire        job_ready;
    wire        tpl_busy;
    wire        res_valid;
    wire [15:0] res_phase;
    wire [15:0] res_amplitude;
    wire [9:0]  res_pixel;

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
      .res_ready     (1'b0),
      .res_phase     (res_phase),
      .res_amplitude (res_amplitude),
      .res_pixel     (res_pixel),
      .scan_en       (1'b1),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end

  // PATTERN
  // Each chain gets its own xorshift sequence. Bit k is the value on scan_in
  // at rising edge k of the chain's clock, and after rising edge k the chain's
  // output holds bit k - LENGTH + 1.
  bit          sent [CHAINS][SHIFTS];
  int unsigned state [CHAINS];
  int          count [CLOCKS] = '{0, 0};
  int          errors = 0;
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          changed [CHAINS];
  bit          done [CLOCKS] = '{0, 0};
  int          reset_changes [CLOCKS] = '{0, 0};

  initial
    for (int n = 0; n < CHAINS; n++) begin
      state[n] = 32'h1234_5678 + 32'h9E37_79B9 * (n + 1);
      checked[n] = 0;
      mismatches[n] = 0;
      changed[n] = 0;
    end

  function automatic bit next_bit(int n);
    int unsigned x = state[n];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[n] = x;
    return x[0];
  endfunction

  function automatic int clock_of(int n);
    return ON_PCLK[n] ? 1 : 0;
  endfunction

  // A reset pulse before rising edge RESET_AT of its clock may clear the bits
  // that were inside the chain then, and only those. Bits shifted in from that
  // edge on must come out intact, because in test mode the domain leaves reset
  // with its port.
  function automatic bit in_window(int n, int index);
    int start = RESET_AT[clock_of(n)];
    if (!TOP_LEVEL && clock_of(n) == 1)
      return 0;
    return index >= start && index <= start + LENGTH[n] - 2;
  endfunction

  task automatic shift_step(int clock);
    int k = count[clock];
    int index = k - 1;

    // OUTPUTS AFTER EDGE k - 1
    for (int n = 0; n < CHAINS; n++) begin
      if (clock_of(n) != clock || index < LENGTH[n] - 1)
        continue;
      if (in_window(n, index)) begin
        if (scan_out[n] !== sent[n][index - LENGTH[n] + 1])
          changed[n]++;
        continue;
      end
      checked[n]++;
      if (scan_out[n] !== sent[n][index - LENGTH[n] + 1]) begin
        mismatches[n]++;
        errors++;
        if (mismatches[n] <= 3)
          $display("chain %0d: shift %0d out %b, expected %b", n, index, scan_out[n],
                   sent[n][index - LENGTH[n] + 1]);
      end
    end

    if (k == SHIFTS) begin
      done[clock] = 1;
      return;
    end

    // INPUTS FOR EDGE k
    for (int n = 0; n < CHAINS; n++)
      if (clock_of(n) == clock) begin
        sent[n][k] = next_bit(n);
        scan_in[n] = sent[n][k];
      end
  endtask

  always @(negedge clk) begin
    if (!done[0])
      shift_step(0);
    if (count[0] == RESET_AT[0]) begin
      #5 rst_n = 1'b0;
      #10 rst_n = 1'b1;
    end
  end

  always @(negedge pclk) begin
    if (TOP_LEVEL && !done[1])
      shift_step(1);
    if (TOP_LEVEL && count[1] == RESET_AT[1]) begin
      #5 presetn = 1'b0;
      #10 presetn = 1'b1;
    end
  end

  always @(posedge clk)
    count[0]++;

  always @(posedge pclk)
    count[1]++;

  // RESULT
  initial begin
    wait (done[0] && (done[1] || !TOP_LEVEL));
    for (int n = 0; n < CHAINS; n++) begin
      $display("chain %2d  %s  length %5d  checked %5d  mismatches %5d  changed by reset %4d",
               n, ON_PCLK[n] ? "pclk" : "clk ", LENGTH[n], checked[n], mismatches[n], changed[n]);
      if (checked[n] < LENGTH[n] + MARGIN) begin
        $display("chain %0d: only %0d bits checked", n, checked[n]);
        errors++;
      end
      reset_changes[clock_of(n)] += changed[n];
    end

    // Some chains hold no flop with a reset, so the pulse is only required to
    // reach its domain as a whole.
    for (int clock = 0; clock < (TOP_LEVEL ? CLOCKS : 1); clock++)
      if (reset_changes[clock] == 0) begin
        $display("the %s reset pulse changed no bit of its domain", clock ? "presetn" : "rst_n");
        errors++;
      end
    if (errors > 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d errors", errors);
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
