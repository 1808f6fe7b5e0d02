module itof_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] ROW_LENGTH   = 12'h008;
  localparam logic [11:0] FRAME_LENGTH = 12'h00C;
  localparam logic [11:0] SCALE0       = 12'h010;
  localparam logic [11:0] SCALE1       = 12'h014;
  localparam logic [11:0] PIXEL_COUNT  = 12'h018;
  localparam logic [11:0] FRAME_COUNT  = 12'h01C;
  localparam logic [11:0] TEMPLATE     = 12'h400;

  localparam int CTRL_ENABLE           = 0;
  localparam int CTRL_COMMIT           = 1;
  localparam int STATUS_ENABLED        = 0;
  localparam int STATUS_IDLE           = 1;
  localparam int STATUS_TPL_BUSY       = 2;
  localparam int STATUS_TPL_VALID      = 3;
  localparam int STATUS_CLK_IN_RESET   = 4;
  localparam int STATUS_CLK_RESET_SEEN = 8;

  // BENCH LIMITS
  localparam int  MAX_VECTORS   = 16384;
  localparam int  APB_TIMEOUT   = 4000;  // pclk cycles in the access phase, more than a commit pass
  localparam int  POLL_LIMIT    = 2000;  // STATUS reads
  localparam real PCLK_PERIOD   = 20.0;
  localparam real PCLK_DRIVE    = 1.0;   // inputs change this long after a pclk edge

  // CLOCKS
  real clk_period = 10.0;
  real clk_drive;
  real reset_min_ns;
  string test_list = "workload";    // one name, or several separated by commas
  string test_name;
  int unsigned seed = 1;
  int error_limit = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_list));
    test_name = test_list;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    clk_drive = clk_period * 0.15;

    // Both resets must span 20 clk and 8 pclk cycles.
    reset_min_ns = 20.0 * clk_period;
    if (8.0 * PCLK_PERIOD > reset_min_ns)
      reset_min_ns = 8.0 * PCLK_PERIOD;

    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts off phase so that no edge meets a clk edge.
  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // DUT
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        sample_valid = 1'b0;
  logic [95:0] sample_data = '0;
  wire         sample_ready;
  logic        cal_valid = 1'b0;
  logic [63:0] cal_data = '0;
  wire         cal_ready;
  wire         result_valid;
  wire  [31:0] result_data;
  logic        result_ready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  itof_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (sample_ready),
    .cal_valid    (cal_valid),
    .cal_data     (cal_data),
    .cal_ready    (cal_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // VECTORS
  // Each set is a template and its pixels. The drivers and checks use the active set.
  // Sets 2 to 5 are the template steps: the pixels of each step with the table before it, then after it.
  // Sets 6 and 7 are the templates at the edges of the first-harmonic unit.
  // Set 8 holds the rounding pixels of the first template, each of which is run alone.
  localparam int SETS = 9;
  localparam int STEP_PIXELS = 48;

  logic [191:0] pixel_vectors [0:MAX_VECTORS-1];   // {samples, cal, res_phase, res_amplitude}
  logic [31:0]  template_words [0:63];             // {slope, value}
  int           vector_count;

  logic [191:0] set_pixels [0:SETS-1][0:MAX_VECTORS-1];
  logic [31:0]  set_template [0:SETS-1][0:63];
  int           set_count [0:SETS-1];
  logic [39:0]  template_steps [0:1];              // {entry, word}

  initial begin
    logic [191:0] pixels [0:MAX_VECTORS-1];
    logic [31:0]  words [0:63];
    int           step_total;
    int           file_sets [5] = '{0, 1, 6, 7, 8};

    foreach (file_sets[f]) begin
      int set;

      set = file_sets[f];
      for (int n = 0; n < MAX_VECTORS; n++)
        pixels[n] = '1;
      for (int n = 0; n < 64; n++)
        words[n] = 'x;
      case (set)
        0: begin
          $readmemh("tests/cases/pixels.hex", pixels);
          $readmemh("tests/cases/template.hex", words);
        end
        1: begin
          $readmemh("tests/cases/pixels2.hex", pixels);
          $readmemh("tests/cases/template2.hex", words);
        end
        6: begin
          $readmemh("tests/cases/pixels3.hex", pixels);
          $readmemh("tests/cases/template3.hex", words);
        end
        7: begin
          $readmemh("tests/cases/pixels4.hex", pixels);
          $readmemh("tests/cases/template4.hex", words);
        end
        8: begin
          $readmemh("tests/cases/rounding.hex", pixels);
          $readmemh("tests/cases/template.hex", words);
        end
        default: ;
      endcase

      // An all-ones line is taken as the end of the file.
      set_count[set] = 0;
      while (set_count[set] < MAX_VECTORS && pixels[set_count[set]] !== '1)
        set_count[set]++;
      set_pixels[set] = pixels;
      set_template[set] = words;
    end

    // Template steps, each rewriting one entry of the first template
    for (int n = 0; n < MAX_VECTORS; n++)
      pixels[n] = '1;
    template_steps[0] = 'x;
    template_steps[1] = 'x;
    $readmemh("tests/cases/commit_steps.hex", template_steps);
    $readmemh("tests/cases/commit_pixels.hex", pixels);
    step_total = 0;
    while (step_total < MAX_VECTORS && pixels[step_total] !== '1)
      step_total++;
    for (int set = 2; set < 6; set++) begin
      set_count[set] = step_total == 4 * STEP_PIXELS ? STEP_PIXELS : 0;
      for (int n = 0; n < STEP_PIXELS; n++)
        set_pixels[set][n] = pixels[(set - 2) * STEP_PIXELS + n];
      set_template[set] = set_template[0];
      if (set >= 3)
        set_template[set][template_steps[0][37:32]] = template_steps[0][31:0];
      if (set >= 5)
        set_template[set][template_steps[1][37:32]] = template_steps[1][31:0];
    end
    use_vectors(0);
  end

  // Switch only while no pixel is outstanding.
  function automatic void use_vectors(input int set);
    pixel_vectors = set_pixels[set];
    template_words = set_template[set];
    vector_count = set_count[set];
  endfunction

  // One pixel of a set, repeated through the run
  function automatic void use_one_vector(input int set, input int vector);
    pixel_vectors[0] = set_pixels[set][vector];
    template_words = set_template[set];
    vector_count = 1;
  endfunction

  // ERRORS AND END OF RUN
  int error_count = 0;

  function automatic string now();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void report_error(input string message);
    error_count++;
    $display("ERROR %s [%s] %s", now(), test_name, message);
    if (error_count >= error_limit) begin
      $display("%0d errors, stopping", error_count);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%s [%s] %s", now(), test_name, message);
  endfunction

  // Seeded xorshift, one state per user, so that the runs repeat in any simulator.
  function automatic int unsigned draw(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int draw_below(inout int unsigned state, input int limit);
    if (limit <= 1)
      return 0;
    return int'(draw(state) % limit);
  endfunction

  // TRAFFIC PLAN
  int  plan_pixels = 0;
  int  plan_first_vector = 0;
  int  cal_sent = 0;
  int  samples_sent = 0;
  int  cal_gap_limit = 0;           // largest idle gap after a transfer, in clk cycles
  int  sample_gap_limit = 0;
  int  ready_percent = 100;
  int  stall_period = 0;            // result_ready is held low for stall_length cycles of every period
  int  stall_length = 0;
  bit  intake_closed = 1'b1;        // set while the engine is known to be disabled or in reset
  real intake_stop_ns = 1.0e30;     // ENABLE fell here, so the readies are low from the fourth clk edge on
  bit  cal_ready_before = 1'b0;
  real cal_ready_rise_ns = 0.0;
  bit  checks_armed = 1'b0;         // outputs are judged once a reset has acted

  int unsigned cal_random;
  int unsigned sample_random;
  int unsigned ready_random;
  int unsigned control_random;

  // Configuration copied at the enable, as the clk side does
  int          active_row_length = 640;
  int          active_frame_length = 480;
  logic [15:0] active_scale [0:1];

  function automatic int vector_of(input int position);
    return (plan_first_vector + position) % vector_count;
  endfunction

  function automatic logic [31:0] expected_word(input int vector, input int position);
    logic [15:0] phase;
    logic [15:0] amplitude;
    logic [31:0] product;
    int pixel;
    int row;
    int frame;
    bit frequency;

    phase = pixel_vectors[vector][31:16];
    amplitude = pixel_vectors[vector][15:0];
    pixel = position % active_row_length;
    row = position / active_row_length;
    frame = row / active_frame_length;
    frequency = frame[0];
    product = {16'd0, phase} * {16'd0, active_scale[frequency]} + 32'h0000_8000;

    return {product[31:16],
            amplitude[15:4],
            amplitude == 16'hFFFF,
            pixel == 0 && row % active_frame_length == 0,
            pixel == 0,
            frequency};
  endfunction

  // EXPECTED RESULTS
  logic [31:0] expected_words [$];
  int          expected_positions [$];   // row * 1024 + pixel
  int          expected_vectors [$];
  int          results_seen = 0;    // since the last enable
  int          results_total = 0;
  longint      clk_cycles = 0;
  longint      first_result_cycle = 0;
  longint      last_result_cycle = 0;
  real         first_result_ns = 0.0;
  real         last_result_ns = 0.0;
  bit          count_mismatches = 1'b0;  // count instead of failing, for the template sensitivity check
  int          mismatch_count = 0;
  int          wrong_results = 0;

  // CALIBRATION DRIVER
  int     cal_idle = 0;
  int     cal_pause_after = -1;     // one extra pause of cal_pause_length cycles after this many words
  int     cal_pause_length = 0;
  longint cal_first_cycle = 0;
  real    cal_first_ns = 0.0;
  real    first_transfer_ns = 0.0;  // first word of the plan on either stream

  always @(posedge clk) begin
    if (cal_ready === 1'b1 && !cal_ready_before)
      cal_ready_rise_ns = $realtime;
    cal_ready_before = cal_ready === 1'b1;

    if (cal_valid && cal_ready) begin
      if (intake_closed)
        report_error($sformatf("calibration word %0d accepted while the intake is closed", cal_sent));
      if ($realtime > intake_stop_ns + 3.0 * clk_period)
        report_error($sformatf("calibration word %0d taken after the intake stop", cal_sent));
      if (cal_sent == 0) begin
        cal_first_cycle = clk_cycles;
        cal_first_ns = $realtime;
        if (samples_sent == 0)
          first_transfer_ns = $realtime;
      end
      cal_sent++;
      cal_idle = draw_below(cal_random, cal_gap_limit + 1);
      if (cal_sent == cal_pause_after)
        cal_idle = cal_pause_length;
    end

    #(clk_drive);
    if (cal_idle > 0) begin
      cal_idle--;
      cal_valid = 1'b0;
    end else if (cal_sent < plan_pixels) begin
      cal_valid = 1'b1;
      cal_data = pixel_vectors[vector_of(cal_sent)][95:32];
    end else begin
      cal_valid = 1'b0;
    end
  end

  // SAMPLE DRIVER
  // In burst mode the samples go out in bursts of burst_lengths, each after burst_gaps cycles without an offer.
  int          sample_idle = 0;
  bit          burst_mode = 1'b0;
  int          burst_left = 0;
  bit          burst_first = 1'b0;
  int          burst_lengths [$];
  int          burst_gaps [$];
  int          bursts_started = 0;
  int          bursts_from_idle = 0;
  logic [23:0] burst_offsets = '0;   // loop position of each burst's first sample

  always @(posedge clk) begin
    if (sample_valid && sample_ready) begin
      if (intake_closed)
        report_error($sformatf("sample word %0d accepted while the intake is closed", samples_sent));
      if ($realtime > intake_stop_ns + 3.0 * clk_period)
        report_error($sformatf("sample word %0d taken after the intake stop", samples_sent));
      if (cal_sent == 0 && samples_sent == 0)
        first_transfer_ns = $realtime;
      if (burst_mode && burst_first) begin
        burst_first = 1'b0;
        bursts_started++;
        burst_offsets[clk_cycles % 24] = 1'b1;
        if (expected_words.size() == 0)
          bursts_from_idle++;
      end
      expected_words.push_back(expected_word(vector_of(samples_sent), samples_sent));
      expected_positions.push_back(samples_sent / active_row_length * 1024 + samples_sent % active_row_length);
      expected_vectors.push_back(vector_of(samples_sent));
      samples_sent++;
      sample_idle = draw_below(sample_random, sample_gap_limit + 1);
      if (burst_mode && burst_left > 0) begin
        burst_left--;
        if (burst_left == 0 && burst_lengths.size() != 0)
          next_burst();
      end
    end

    #(clk_drive);
    if (sample_idle > 0) begin
      sample_idle--;
      sample_valid = 1'b0;
    end else if (samples_sent < plan_pixels && (!burst_mode || burst_left > 0)) begin
      sample_valid = 1'b1;
      sample_data = pixel_vectors[vector_of(samples_sent)][191:96];
    end else begin
      sample_valid = 1'b0;
    end
  end

  function automatic void next_burst();
    burst_left = burst_lengths.pop_front();
    sample_idle = burst_gaps.pop_front();
    burst_first = 1'b1;
  endfunction

  // RESULT CHECKER
  bit          result_held = 1'b0;
  logic [31:0] result_held_data;

  always @(posedge clk) begin
    clk_cycles++;

    if (checks_armed && result_valid === 1'b1 && result_ready) begin
      if (expected_words.size() == 0) begin
        report_error($sformatf("result %08h with no pixel outstanding", result_data));
      end else begin
        logic [31:0] expected;
        int position;
        int vector;

        expected = expected_words.pop_front();
        position = expected_positions.pop_front();
        vector = expected_vectors.pop_front();
        if (result_data !== expected) begin
          // The first wrong results are printed, the rest counted, so that other faults still show.
          if (count_mismatches) begin
            mismatch_count++;
          end else begin
            wrong_results++;
            if (wrong_results <= 10)
              $display("ERROR %s [%s] result %0d (row %0d pixel %0d, vector %0d): got %08h expected %08h", now(),
                       test_name, results_seen, position / 1024, position % 1024, vector, result_data, expected);
          end
        end
      end
      if (results_seen == 0) begin
        first_result_cycle = clk_cycles;
        first_result_ns = $realtime;
      end
      last_result_cycle = clk_cycles;
      last_result_ns = $realtime;
      results_seen++;
      results_total++;
    end

    // Valid and data must hold until the transfer.
    if (checks_armed && rst_n && result_held && (result_valid !== 1'b1 || result_data !== result_held_data))
      report_error($sformatf("result %08h withdrawn or changed before it was taken", result_held_data));
    result_held = rst_n && result_valid === 1'b1 && !result_ready;
    result_held_data = result_data;

    #(clk_drive);
    result_ready = draw_below(ready_random, 100) < ready_percent
                   && (stall_period == 0 || clk_cycles % stall_period >= stall_length);
  end

  // RESET MONITORS
  always @(posedge clk)
    if (checks_armed && !rst_n && (sample_ready !== 1'b0 || cal_ready !== 1'b0 || result_valid !== 1'b0))
      report_error("stream port active while rst_n is asserted");

  always @(posedge pclk)
    if (checks_armed && !presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0))
      report_error("APB outputs not 0 while presetn is asserted");

  real presetn_release_ns = 0.0;

  always @(posedge presetn)
    presetn_release_ns = $realtime;

  always @(negedge presetn)
    if (intake_stop_ns > $realtime)
      intake_stop_ns = $realtime;

  // A clk reset loses every pixel in flight.
  always @(negedge rst_n) begin
    if (checks_armed) begin
      expected_words.delete();
      expected_positions.delete();
      expected_vectors.delete();
      intake_closed = 1'b1;
      result_held = 1'b0;
    end
  end

  // REGISTER SHADOW
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_row_length;
  logic [31:0] shadow_frame_length;
  logic [31:0] shadow_scale0;
  logic [31:0] shadow_scale1;

  function automatic void shadow_reset();
    shadow_ctrl = 0;
    shadow_row_length = 640;
    shadow_frame_length = 480;
    shadow_scale0 = 0;
    shadow_scale1 = 0;
  endfunction

  initial shadow_reset();

  always @(negedge presetn)
    shadow_reset();

  always @(negedge rst_n)
    shadow_ctrl[CTRL_ENABLE] = 1'b0;

  // APB MASTER
  // One process runs the protocol, so that every register access in the runs stays small.
  bit          apb_pending = 1'b0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_data;
  bit          apb_error;
  bit          apb_aborted;
  real         apb_end_ns;
  real         apb_setup_ns;
  int          apb_cycles;             // setup edge to completing edge
  bit          apb_start_now = 1'b0;   // drive the setup phase at once, not after the next edge

  always begin
    int waited;

    wait (apb_pending);
    if (!apb_start_now) begin
      @(posedge pclk);
      #(PCLK_DRIVE);
    end
    apb_start_now = 1'b0;
    apb_aborted = 1'b0;
    apb_error = 1'b0;
    apb_data = 'x;

    // Setup
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_write ? apb_request_data : 32'd0;
    @(posedge pclk);
    apb_setup_ns = $realtime;
    apb_cycles = 0;
    if (!presetn) begin
      apb_aborted = 1'b1;
    end else begin

      // Access
      #(PCLK_DRIVE);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        apb_cycles++;
        if (!presetn) begin
          apb_aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          apb_data = apb_prdata;
          apb_error = apb_pslverr;
          break;
        end
        waited++;
        if (waited >= APB_TIMEOUT) begin
          report_error($sformatf("APB %s at %03h never completed", apb_request_write ? "write" : "read",
                                 apb_request_address));
          apb_aborted = 1'b1;
          break;
        end
      end
    end
    apb_end_ns = $realtime;

    #(PCLK_DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pending = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_pending = 1'b1;
    wait (!apb_pending);
  endtask

  // REGISTER ACCESS
  // Register operations also run in one process, for the same reason.
  typedef enum int {OP_WRITE, OP_READ, OP_CHECK, OP_POLL, OP_SHADOW} register_op_t;

  bit           register_pending = 1'b0;
  register_op_t register_op;
  logic [11:0]  register_address;
  logic [31:0]  register_data;
  logic [31:0]  register_mask;
  logic [31:0]  register_result;
  bit           register_expect_error;
  int           register_limit;
  string        register_what;

  function automatic void check_response(input bit write, input logic [11:0] address, input bit expect_error);
    if (apb_aborted)
      report_error($sformatf("%s %03h aborted", write ? "write" : "read", address));
    else if (apb_error !== expect_error)
      report_error($sformatf("%s %03h: PSLVERR %b, expected %b", write ? "write" : "read", address,
                             apb_error, expect_error));
    else if (!write && apb_error && apb_data !== 32'd0)
      report_error($sformatf("refused read %03h returned %08h", address, apb_data));
  endfunction

  always begin
    logic [11:0] shadow_address [0:4];
    logic [31:0] shadow_value [0:4];
    logic [31:0] shadow_mask [0:4];
    bit matched;

    wait (register_pending);
    case (register_op)
      OP_WRITE: begin
        apb_access(1'b1, register_address, register_data);
        check_response(1'b1, register_address, register_expect_error);

        // With the engine idle, a template write ends within 16 pclk cycles at nominal clocks.
        // COMMIT has no wait state.
        if (register_address >= TEMPLATE && intake_closed && clk_period == 10.0
            && apb_setup_ns > presetn_release_ns + 3.0 * PCLK_PERIOD && apb_cycles > 16)
          report_error($sformatf("write %03h took %0d pclk cycles", register_address, apb_cycles));
        if (register_address < 12'h004 && register_data[CTRL_COMMIT] && !apb_aborted && apb_cycles != 1)
          report_error($sformatf("COMMIT took %0d pclk cycles", apb_cycles));
        if (!apb_aborted && !apb_error) begin
          case (register_address & 12'hFFC)
            CTRL:         shadow_ctrl = register_data & 32'h1;
            ROW_LENGTH:   shadow_row_length = register_data & 32'h3FF;
            FRAME_LENGTH: shadow_frame_length = register_data & 32'h3FF;
            SCALE0:       shadow_scale0 = register_data & 32'hFFFF;
            SCALE1:       shadow_scale1 = register_data & 32'hFFFF;
            default: ;
          endcase
        end
      end

      OP_READ, OP_CHECK: begin
        apb_access(1'b0, register_address, 32'd0);
        register_result = apb_data;
        check_response(1'b0, register_address, register_expect_error);
        if (register_op == OP_CHECK && (apb_data & register_mask) !== (register_data & register_mask))
          report_error($sformatf("read %03h = %08h, expected %08h (mask %08h)", register_address, apb_data,
                                 register_data, register_mask));
      end

      // Until (register & mask) == data, for STATUS and for counters that cross by handshake
      OP_POLL: begin
        matched = 1'b0;
        for (int n = 0; n < register_limit && !matched; n++) begin
          apb_access(1'b0, register_address, 32'd0);
          check_response(1'b0, register_address, 1'b0);
          matched = (apb_data & register_mask) === register_data;
        end
        register_result = apb_data;
        if (!matched)
          report_error($sformatf("%s never seen: %03h = %08h, expected %08h (mask %08h)", register_what,
                                 register_address, apb_data, register_data, register_mask));
      end

      OP_SHADOW: begin
        shadow_address = '{CTRL, ROW_LENGTH, FRAME_LENGTH, SCALE0, SCALE1};
        shadow_value = '{shadow_ctrl, shadow_row_length, shadow_frame_length, shadow_scale0, shadow_scale1};
        shadow_mask = '{32'h3, '1, '1, '1, '1};
        for (int n = 0; n < 5; n++) begin
          apb_access(1'b0, shadow_address[n], 32'd0);
          check_response(1'b0, shadow_address[n], 1'b0);
          if ((apb_data & shadow_mask[n]) !== (shadow_value[n] & shadow_mask[n]))
            report_error($sformatf("read %03h = %08h, expected %08h", shadow_address[n], apb_data,
                                   shadow_value[n]));
        end
      end

      default: ;
    endcase
    register_pending = 1'b0;
  end

  task automatic register_request(input register_op_t op, input logic [11:0] address, input logic [31:0] data,
                                  input logic [31:0] mask, input bit expect_error, input int limit,
                                  input string what);
    register_op = op;
    register_address = address;
    register_data = data;
    register_mask = mask;
    register_expect_error = expect_error;
    register_limit = limit;
    register_what = what;
    register_pending = 1'b1;
    wait (!register_pending);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    register_request(OP_WRITE, address, data, '1, expect_error, 0, "");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    register_request(OP_READ, address, 32'd0, '1, expect_error, 0, "");
    data = register_result;
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    register_request(OP_CHECK, address, expected, mask, 1'b0, 0, "");
  endtask

  task automatic check_shadow();
    register_request(OP_SHADOW, CTRL, 32'd0, '1, 1'b0, 0, "");
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    register_request(OP_POLL, STATUS, value, mask, 1'b0, POLL_LIMIT, what);
  endtask

  // The counters are final 16 pclk cycles after IDLE has been read.
  task automatic check_counters(input int pixels, input int frames);
    wait_pclk(16);
    reg_check(PIXEL_COUNT, pixels);
    reg_check(FRAME_COUNT, frames);
  endtask

  // TEMPLATE
  function automatic logic [31:0] poison(input int entry);
    return template_words[entry] ^ 32'h0C00_0C00;
  endfunction

  task automatic write_template_entry(input int entry, input logic [31:0] word, input bit expect_error = 1'b0);
    reg_write(TEMPLATE + 12'(4 * entry), word, expect_error);
  endtask

  task automatic commit_template();
    reg_write(CTRL, 32'h2);
    wait_status((1 << STATUS_TPL_BUSY) | (1 << STATUS_TPL_VALID), 1 << STATUS_TPL_VALID, "commit done");
  endtask

  task automatic load_template(input int first = 0);
    for (int n = first; n < 64; n++)
      write_template_entry(n, template_words[n]);
    commit_template();
  endtask

  // ENGINE CONTROL
  task automatic configure(input int row_length, input int frame_length,
                           input logic [15:0] scale0, input logic [15:0] scale1);
    reg_write(ROW_LENGTH, row_length);
    reg_write(FRAME_LENGTH, frame_length);
    reg_write(SCALE0, {16'd0, scale0});
    reg_write(SCALE1, {16'd0, scale1});
  endtask

  // Loads both drivers with a new run of pixels starting at a frame start.
  function automatic void start_plan(input int pixels);
    plan_first_vector = draw_below(control_random, vector_count);
    cal_sent = 0;
    samples_sent = 0;
    cal_idle = 0;
    sample_idle = 0;
    plan_pixels = pixels;
  endfunction

  function automatic void stop_plan();
    plan_pixels = 0;
  endfunction

  // From idle, cal_ready must rise within eight clk cycles of the completing pclk edge.
  task automatic enable_engine(input bit from_idle = 1'b1);
    real written_ns;

    active_row_length = shadow_row_length;
    active_frame_length = shadow_frame_length;
    active_scale[0] = shadow_scale0[15:0];
    active_scale[1] = shadow_scale1[15:0];
    results_seen = 0;
    intake_closed = 1'b0;
    intake_stop_ns = 1.0e30;
    reg_write(CTRL, 32'h1);
    written_ns = apb_end_ns;
    if (from_idle) begin
      wait_clk(8);
      wait_clk(2);
      if (!(cal_ready_rise_ns > written_ns && cal_ready_rise_ns < written_ns + 9.0 * clk_period))
        report_error($sformatf("cal_ready rose %0.1f clk cycles after the enable, at most 8 allowed",
                               (cal_ready_rise_ns - written_ns) / clk_period));
    end
  endtask

  task automatic stop_intake();
    reg_write(CTRL, 32'h0);
    intake_stop_ns = apb_end_ns;
  endtask

  // Every accepted pixel must have left once IDLE shows.
  task automatic wait_idle(input string what);
    wait_status((1 << STATUS_ENABLED) | (1 << STATUS_IDLE) | (1 << STATUS_CLK_IN_RESET), 1 << STATUS_IDLE, what);
    intake_closed = 1'b1;

    // Lost pixels are reported once and dropped, so that later runs are still checked.
    if (expected_words.size() != 0) begin
      report_error($sformatf("IDLE with %0d results outstanding (%s)", expected_words.size(), what));
      expected_words.delete();
      expected_positions.delete();
      expected_vectors.delete();
    end
    stop_plan();
  endtask

  task automatic disable_engine();
    stop_intake();
    wait_idle("disabled and idle");
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    #(clk_drive);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
    #(PCLK_DRIVE);
  endtask

  // Waits until every planned pixel has been sent and its result checked.
  task automatic wait_results();
    longint limit;
    limit = clk_cycles + 4000 + longint'(plan_pixels) * 60;
    while (!(samples_sent == plan_pixels && expected_words.size() == 0)) begin
      if (clk_cycles > limit) begin
        report_error($sformatf("stalled: %0d of %0d samples, %0d of %0d calibration words sent, %0d results outstanding",
                               samples_sent, plan_pixels, cal_sent, plan_pixels, expected_words.size()));
        return;
      end
      @(posedge clk);
    end
    wait_clk(1);
  endtask

  task automatic wait_samples(input int count);
    longint limit;
    limit = clk_cycles + 4000 + longint'(count) * 60;
    while (samples_sent < count) begin
      if (clk_cycles > limit) begin
        report_error($sformatf("stalled at %0d of %0d samples", samples_sent, count));
        return;
      end
      @(posedge clk);
    end
    #(clk_drive);
  endtask

  // Whole segments run in their own process too.
  bit          segment_pending = 1'b0;
  int          segment_row_length;
  int          segment_frame_length;
  int          segment_rows;
  logic [15:0] segment_scale0;
  logic [15:0] segment_scale1;

  always begin
    wait (segment_pending);
    configure(segment_row_length, segment_frame_length, segment_scale0, segment_scale1);
    start_plan(segment_row_length * segment_rows);
    enable_engine();
    wait_results();
    disable_engine();
    check_counters(segment_row_length * segment_rows, segment_rows / segment_frame_length);
    segment_pending = 1'b0;
  end

  task automatic run_rows(input int row_length, input int frame_length, input int rows,
                          input logic [15:0] scale0, input logic [15:0] scale1);
    segment_row_length = row_length;
    segment_frame_length = frame_length;
    segment_rows = rows;
    segment_scale0 = scale0;
    segment_scale1 = scale1;
    segment_pending = 1'b1;
    wait (!segment_pending);
  endtask

  task automatic set_traffic(input int cal_gap, input int sample_gap, input int ready);
    cal_gap_limit = cal_gap;
    sample_gap_limit = sample_gap;
    ready_percent = ready;
    stall_period = 0;
    stall_length = 0;
  endtask

  task automatic set_stalls(input int period, input int length);
    stall_period = period;
    stall_length = length;
  endtask

  // RESETS
  // Resets are asserted and released away from both clocks' edges.
  task automatic pulse_resets(input bit core, input bit apb, input real length_ns);
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    checks_armed = 1'b1;
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (apb)
      presetn = 1'b1;
  endtask

  // From the start state, both resets together, then the template.
  task automatic bring_up(input real length_ns, input bit with_template = 1'b1);
    wait_clk(3);
    #(clk_period * 0.4);
    pulse_resets(1'b1, 1'b1, length_ns);
    apb_start_now = 1'b1;
    reg_check(STATUS, 32'h10);
    wait_status(1 << STATUS_CLK_IN_RESET, 0, "clk domain out of reset");
    reg_check(STATUS, 1 << STATUS_IDLE);
    if (with_template)
      load_template();
  endtask

  // A template write that starts in the first pclk cycle after a release. It may be refused only
  // until CLK_IN_RESET has fallen, five pclk cycles after the release at the latest.
  task automatic write_after_release(input int entry, input real release_ns);
    apb_start_now = 1'b1;
    for (int attempt = 0; attempt < 8; attempt++) begin
      real started_ns;

      started_ns = $realtime;
      apb_access(1'b1, TEMPLATE + 12'(4 * entry), template_words[entry]);
      if (apb_aborted)
        report_error("template write aborted");
      if (!apb_error)
        return;
      if (started_ns > release_ns + 5.0 * PCLK_PERIOD) begin
        report_error($sformatf("template write refused %0.1f ns after the release", started_ns - release_ns));
        return;
      end
    end
  endtask

  // A short row checked bit-exact after a recovery.
  task automatic short_check(input int pixels);
    set_traffic(0, 0, 100);
    run_rows(pixels, 1, 1, 16'hA5C3, 16'h3C5A);
  endtask

  // The lanes set the rate, 4.0 clk cycles a pixel at two evaluators.
  function automatic void check_rate(input real cycles_per_pixel, input string what);
    if (cycles_per_pixel > 4.0)
      report_error($sformatf("%s at %0.3f clk cycles a pixel, at most 4.0 allowed", what, cycles_per_pixel));
  endfunction

  // RUNS

  // Sustained traffic at full rate: throughput and power activity.
  task automatic test_workload();
    real cycles_per_pixel;

    bring_up(2.0 * reset_min_ns);
    set_traffic(0, 0, 100);
    configure(640, 2, 16'hC351, 16'h7A12);
    start_plan(4 * 640);
    enable_engine();
    wait_results();

    cycles_per_pixel = real'(last_result_cycle - first_result_cycle) / real'(results_seen - 1);
    $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel);
    $display("FIGURE workload_start_ns %0.1f", first_result_ns);
    $display("FIGURE workload_end_ns %0.1f", last_result_ns);
    check_rate(cycles_per_pixel, "workload");

    disable_engine();
    check_counters(4 * 640, 2);
  endtask

  // Random result_ready and random gaps on both streams.
  task automatic test_backpressure();
    int row_length;

    bring_up(2.0 * reset_min_ns);
    row_length = 17 + draw_below(control_random, 60);
    set_traffic(4, 3, 45);
    run_rows(row_length, 3, 7, 16'hE1F3, 16'h2B4D);

    set_traffic(1, 2, 80);
    run_rows(640, 1, 2, 16'h8000, 16'hFFFF);

    // Stalls long enough to fill every lane's result buffer and stop the intake
    set_traffic(0, 0, 100);
    set_stalls(700, 400);
    run_rows(320, 2, 3, 16'h4D2F, 16'hB3A1);
  endtask

  // A bipolar template with a weak first harmonic, reloaded between runs
  task automatic test_template2();
    bring_up(2.0 * reset_min_ns, 1'b0);
    use_vectors(1);
    load_template();
    set_traffic(1, 1, 85);
    run_rows(512, 2, 2, 16'h9C41, 16'h5B2E);

    use_vectors(0);
    load_template();
    set_traffic(0, 0, 100);
    run_rows(40, 1, 2, 16'h3A3A, 16'hC5C5);

    use_vectors(1);
    load_template();
    set_traffic(0, 0, 100);
    set_stalls(600, 350);
    run_rows(640, 2, 2, 16'hE0E1, 16'h1F1E);
  endtask

  // Each template's pixels change with one step of tpl_gain (set 6) or three units of tpl_phase (set 7).
  // A scale of 0xFFFF shows every phase bit in the distance.
  task automatic test_harmonic();
    bring_up(2.0 * reset_min_ns, 1'b0);
    set_traffic(0, 0, 100);
    for (int set = 6; set < 8; set++) begin
      use_vectors(set);
      load_template();
      run_rows(32, 1, 1, 16'hFFFF, 16'hFFFF);
    end
  endtask

  // Inverse of an odd value modulo 2^16. Each Newton step doubles the number of correct low bits.
  function automatic logic [15:0] odd_inverse(input logic [15:0] value);
    logic [15:0] inverse;

    inverse = value;
    repeat (4)
      inverse = inverse * (16'd2 - value * inverse);
    return inverse;
  endfunction

  // Distances at the rounding boundary: products whose low half is 0x7FFF, 0x8000 or 0xFFFF, and
  // the scales 0 and 0xFFFF. Each pixel runs alone with scales chosen from its own phase, and every
  // scale is used on both frequencies.
  task automatic test_rounding();
    logic [15:0] halves [3] = '{16'h7FFF, 16'h8000, 16'hFFFF};
    logic [15:0] scales [3];
    logic [15:0] phase;
    logic [31:0] product;
    int odd_phases;
    bit zero_seen;
    bit full_seen;

    bring_up(2.0 * reset_min_ns);
    set_traffic(0, 0, 100);
    odd_phases = 0;
    zero_seen = 1'b0;
    full_seen = 1'b0;
    for (int vector = 0; vector < set_count[8]; vector++) begin
      use_one_vector(8, vector);
      phase = pixel_vectors[0][31:16];
      zero_seen |= phase == 16'h0000;
      full_seen |= phase == 16'hFFFF;
      run_rows(4, 1, 2, 16'h0000, 16'hFFFF);
      run_rows(4, 1, 2, 16'hFFFF, 16'h0000);

      // A scale of low half * phase^-1 gives exactly that low half.
      if (phase[0]) begin
        odd_phases++;
        foreach (halves[n]) begin
          scales[n] = halves[n] * odd_inverse(phase);
          product = {16'd0, phase} * {16'd0, scales[n]};
          if (product[15:0] !== halves[n])
            report_error($sformatf("phase %04h, scale %04h: low half %04h, expected %04h", phase, scales[n],
                                   product[15:0], halves[n]));
        end
        for (int n = 0; n < 3; n++)
          run_rows(4, 1, 2, scales[n], scales[(n + 1) % 3]);
      end
    end

    note($sformatf("%0d pixels, %0d of them with odd phases", set_count[8], odd_phases));
    if (!zero_seen || !full_seen || odd_phases == 0)
      report_error("rounding vectors lack phase 0, phase 0xFFFF or an odd phase");
  endtask

  // Short rows, then the rate at one and two pixels a row.
  task automatic test_rows();
    real cycles_per_pixel;

    bring_up(2.0 * reset_min_ns);
    set_traffic(3, 3, 60);
    run_rows(1, 3, 24, 16'h4E21, 16'hD00D);
    run_rows(2, 3, 12, 16'h1357, 16'hFDB9);
    run_rows(5, 2, 9, 16'h9ABC, 16'h0421);

    set_traffic(0, 0, 100);
    run_rows(640, 1, 1, 16'hB00B, 16'h7FFF);
    run_rows(2, 4, 48, 16'h6A6A, 16'h9595);
    cycles_per_pixel = real'(last_result_cycle - first_result_cycle) / real'(results_seen - 1);
    $display("FIGURE cycles_per_pixel_row2 %0.3f", cycles_per_pixel);
    check_rate(cycles_per_pixel, "two-pixel rows");
    run_rows(1, 4, 96, 16'h5A5A, 16'hA5A5);
    cycles_per_pixel = real'(last_result_cycle - first_result_cycle) / real'(results_seen - 1);
    $display("FIGURE cycles_per_pixel_row1 %0.3f", cycles_per_pixel);
    check_rate(cycles_per_pixel, "one-pixel rows");
  endtask

  // Writes while enabled, a disable in mid-row, a new row length and re-enables.
  task automatic test_disable();
    bring_up(2.0 * reset_min_ns);
    set_traffic(1, 1, 90);
    configure(640, 2, 16'hC0DE, 16'h1F2E);
    start_plan(2 * 640);
    enable_engine();
    wait_samples(40);

    // Configuration and template writes are refused while enabled.
    reg_write(ROW_LENGTH, 100, 1'b1);
    reg_write(FRAME_LENGTH, 7, 1'b1);
    reg_write(SCALE0, 32'h0000_1111, 1'b1);
    reg_write(SCALE1, 32'h0000_2222, 1'b1);
    write_template_entry(5, poison(5), 1'b1);
    write_template_entry(0, poison(0), 1'b1);
    reg_write(CTRL, 32'h3, 1'b1);
    reg_write(CTRL, 32'h2, 1'b1);
    reg_write(CTRL, 32'h1);
    check_shadow();
    reg_check(STATUS, 1 << STATUS_ENABLED, (1 << STATUS_ENABLED) | (1 << STATUS_IDLE) | (1 << STATUS_TPL_BUSY));

    // Disable at pixel 300 of the first row. A template write while the engine drains is held until
    // it has drained, so it must neither be refused nor disturb the pixels in flight.
    wait_samples(300);
    stop_intake();
    write_template_entry(0, template_words[0]);
    wait_idle("idle after a disable in mid-row");
    commit_template();
    note($sformatf("disabled after %0d pixels of a 640-pixel row", samples_sent));
    check_counters(samples_sent, 0);
    wait_clk(4);

    // Restart at a frame start with another geometry.
    set_traffic(2, 0, 75);
    configure(320, 3, 16'h7531, 16'hECA8);
    start_plan(4 * 320);
    enable_engine();
    wait_samples(500);

    // Disable and enable again while the engine drains, with a new geometry for the next run.
    stop_intake();
    wait_clk(6);
    stop_plan();
    configure(200, 2, 16'h0BAD, 16'hCAFE);
    start_plan(3 * 200);
    enable_engine(1'b0);
    wait_results();
    disable_engine();
    check_counters(600, 1);

    // Nothing rewritten: the copies and the template still hold.
    start_plan(2 * 200);
    enable_engine();
    wait_results();
    disable_engine();
    check_counters(400, 1);
  endtask

  // Register file, decode and template status.
  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped [0:10];

    bring_up(2.0 * reset_min_ns, 1'b0);

    // Reset values
    reg_check(CTRL, 0);
    reg_check(ROW_LENGTH, 640);
    reg_check(FRAME_LENGTH, 480);
    reg_check(SCALE0, 0);
    reg_check(SCALE1, 0);
    reg_check(PIXEL_COUNT, 0);
    reg_check(FRAME_COUNT, 0);

    // Fields, with the reserved bits ignored
    reg_write(ROW_LENGTH, 1);
    reg_check(ROW_LENGTH, 1);
    reg_write(ROW_LENGTH, 640);
    reg_check(ROW_LENGTH, 640);
    reg_write(ROW_LENGTH, 32'hFFFF_FC05);
    reg_check(ROW_LENGTH, 5);
    reg_write(FRAME_LENGTH, 1023);
    reg_check(FRAME_LENGTH, 1023);
    reg_write(FRAME_LENGTH, 32'hABCD_E402);
    reg_check(FRAME_LENGTH, 2);
    reg_write(SCALE0, 32'h0000_FFFF);
    reg_check(SCALE0, 32'h0000_FFFF);
    reg_write(SCALE1, 32'h1234_8001);
    reg_check(SCALE1, 32'h0000_8001);
    reg_write(CTRL, 32'hFFFF_FFF0);
    reg_check(CTRL, 0);

    // Values out of range
    reg_write(ROW_LENGTH, 0, 1'b1);
    reg_write(ROW_LENGTH, 641, 1'b1);
    reg_write(ROW_LENGTH, 1023, 1'b1);
    reg_write(ROW_LENGTH, 32'h0000_0400, 1'b1);
    reg_write(FRAME_LENGTH, 0, 1'b1);
    reg_write(FRAME_LENGTH, 32'h0000_0C00, 1'b1);
    check_shadow();

    // Address bits [1:0] are ignored.
    reg_write(ROW_LENGTH | 12'h3, 333);
    reg_check(ROW_LENGTH, 333);
    reg_read(ROW_LENGTH | 12'h2, data);
    if (data != 333)
      report_error($sformatf("ROW_LENGTH read at offset 2 gave %0d", data));

    // Unmapped addresses, some of which alias a register if decoding is partial
    unmapped = '{12'h020, 12'h03C, 12'h028, 12'h048, 12'h108, 12'h208, 12'h3FC, 12'h500, 12'h808, 12'hC00, 12'hFFC};
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], 32'h0000_0007, 1'b1);
      reg_read(unmapped[n], data, 1'b1);
    end
    check_shadow();

    // Template window reads as zero.
    reg_check(TEMPLATE, 0);
    reg_check(TEMPLATE + 12'h0FC, 0);

    // TPL_VALID follows commits and template writes.
    reg_check(STATUS, 1 << STATUS_IDLE);
    for (int n = 0; n < 64; n++)
      write_template_entry(n, template_words[n]);
    reg_check(STATUS, 1 << STATUS_IDLE);

    // During the commit, template and configuration writes and a second COMMIT are refused.
    reg_write(CTRL, 32'h2);
    reg_check(STATUS, 1 << STATUS_TPL_BUSY, (1 << STATUS_TPL_BUSY) | (1 << STATUS_TPL_VALID));
    write_template_entry(9, poison(9), 1'b1);
    reg_write(CTRL, 32'h2, 1'b1);
    reg_write(ROW_LENGTH, 12, 1'b1);
    reg_write(FRAME_LENGTH, 12, 1'b1);
    reg_write(SCALE0, 32'h0000_4444, 1'b1);
    reg_write(SCALE1, 32'h0000_4444, 1'b1);
    reg_write(STATUS, 1 << STATUS_CLK_RESET_SEEN);
    reg_check(TEMPLATE + 12'h024, 0);
    wait_status((1 << STATUS_TPL_BUSY) | (1 << STATUS_TPL_VALID), 1 << STATUS_TPL_VALID, "commit done");
    reg_check(CTRL, 0);
    check_shadow();

    // An unmapped write that aliases the template window must not clear TPL_VALID.
    reg_write(12'hC24, 32'h1234_5678, 1'b1);
    reg_check(STATUS, (1 << STATUS_TPL_VALID) | (1 << STATUS_IDLE));

    set_traffic(1, 1, 70);
    run_rows(24, 2, 2, 16'h3333, 16'hCCCC);

    // A changed entry must change results, or the template checks prove nothing.
    write_template_entry(0, poison(0));
    reg_check(STATUS, 0, 1 << STATUS_TPL_VALID);
    write_template_entry(8, poison(8));
    commit_template();
    count_mismatches = 1'b1;
    mismatch_count = 0;
    run_rows(32, 1, 1, 16'h3333, 16'hCCCC);
    count_mismatches = 1'b0;
    if (mismatch_count == 0)
      report_error("two poisoned template entries changed no result");
    note($sformatf("poisoned template changed %0d of 32 results", mismatch_count));

    // Setting ENABLE during a commit is accepted, and the run waits for the end of the pass.
    configure(24, 2, 16'h3333, 16'hCCCC);
    write_template_entry(0, template_words[0]);
    write_template_entry(8, template_words[8]);
    reg_write(CTRL, 32'h2);
    start_plan(2 * 24);
    enable_engine(1'b0);
    wait_clk(200);
    if (cal_sent != 0 || samples_sent != 0)
      report_error("stream transfer during the commit pass");
    wait_results();
    disable_engine();
    check_counters(2 * 24, 1);
    reg_check(STATUS, (1 << STATUS_TPL_VALID) | (1 << STATUS_IDLE));
  endtask

  // presetn alone in mid-row.
  task automatic test_preset();
    logic [31:0] status;

    bring_up(2.0 * reset_min_ns);
    set_traffic(1, 1, 85);
    configure(64, 2, 16'hBEEF, 16'h4321);
    start_plan(6 * 64);
    enable_engine();
    wait_samples(100);

    // The register file resets and the intake stops, but the pixels in flight keep their scales.
    #(PCLK_PERIOD * 0.35);
    pulse_resets(1'b0, 1'b1, 12 * PCLK_PERIOD);
    apb_start_now = 1'b1;
    reg_write(ROW_LENGTH, 17);
    reg_check(ROW_LENGTH, 17);
    check_shadow();
    wait_idle("idle after presetn");
    note($sformatf("presetn stopped the intake after %0d pixels", samples_sent));
    read_status(status);
    if (status[STATUS_CLK_RESET_SEEN] || status[STATUS_TPL_VALID])
      report_error($sformatf("STATUS %08h after presetn alone", status));

    // Restart at a frame start.
    commit_template();
    set_traffic(1, 1, 85);
    run_rows(64, 2, 4, 16'h1D2C, 16'hF00F);
  endtask

  // rst_n alone in mid-row, with APB traffic during and right after it.
  task automatic test_clkreset();
    logic [31:0] status;
    logic [31:0] data;
    real release_ns;

    bring_up(2.0 * reset_min_ns);
    set_traffic(0, 1, 90);
    configure(48, 2, 16'hA1B2, 16'hC3D4);
    start_plan(6 * 48);
    enable_engine();
    wait_samples(70);

    // Both streams stay offered from the reset on, so that a transfer in the first
    // clk cycle after it would be seen.
    #(clk_period * 0.45);
    rst_n = 1'b0;
    stop_plan();
    start_plan(4 * 48);
    wait_pclk(4);

    // Accesses during the reset
    read_status(status);
    if (!status[STATUS_CLK_IN_RESET] || !status[STATUS_CLK_RESET_SEEN] || status[STATUS_ENABLED]
        || status[STATUS_TPL_VALID])
      report_error($sformatf("STATUS %08h during rst_n", status));
    reg_check(CTRL, 0);
    write_template_entry(3, poison(3), 1'b1);
    reg_write(CTRL, 32'h2, 1'b1);
    reg_write(CTRL, 32'h1, 1'b1);
    reg_read(PIXEL_COUNT, data, 1'b1);
    reg_read(FRAME_COUNT, data, 1'b1);
    reg_write(SCALE1, 32'h0000_5E5E);
    reg_check(TEMPLATE, 0);
    check_shadow();
    wait_pclk(4);

    // A STATUS read in the first pclk cycle after the release
    @(posedge pclk);
    #(PCLK_PERIOD * 0.3);
    rst_n = 1'b1;
    release_ns = $realtime;
    apb_start_now = 1'b1;
    read_status(status);
    if (!status[STATUS_CLK_RESET_SEEN] || status[STATUS_ENABLED])
      report_error($sformatf("STATUS %08h right after rst_n", status));

    // CLK_IN_RESET falls within five pclk cycles; CLK_RESET_SEEN holds until a 1 is written.
    #(release_ns + 5.0 * PCLK_PERIOD - $realtime);
    reg_check(STATUS, (1 << STATUS_CLK_RESET_SEEN) | (1 << STATUS_IDLE));
    reg_write(STATUS, 0);
    reg_check(STATUS, 1 << STATUS_CLK_RESET_SEEN, 1 << STATUS_CLK_RESET_SEEN);
    reg_write(STATUS, 1 << STATUS_CLK_RESET_SEEN);
    reg_check(STATUS, 0, 1 << STATUS_CLK_RESET_SEEN);
    wait_pclk(8);
    reg_check(STATUS, 1 << STATUS_IDLE);
    check_shadow();

    // Nothing may be taken before the next enable.
    wait_clk(50);
    if (cal_sent != 0 || samples_sent != 0)
      report_error("stream transfer after rst_n before the engine was enabled");

    // Restart at a frame start.
    load_template();
    configure(48, 2, 16'hA1B2, 16'hC3D4);
    enable_engine();
    wait_results();
    disable_engine();

    // With entry 0 poisoned, a write in the first pclk cycle after rst_n must land if it is accepted.
    write_template_entry(0, poison(0));
    @(posedge clk);
    #(clk_period * 0.45);
    pulse_resets(1'b1, 1'b0, reset_min_ns);
    write_after_release(0, $realtime);
    load_template(1);
    reg_write(STATUS, 1 << STATUS_CLK_RESET_SEEN);
    set_traffic(0, 0, 100);
    run_rows(48, 2, 2, 16'h0F0F, 16'hF0F0);
  endtask

  // Resets at the minimum length, alone and together, from the start state.
  task automatic test_reset_lengths();
    set_traffic(1, 1, 90);
    bring_up(reset_min_ns);
    run_rows(40, 2, 2, 16'h2468, 16'h9BDF);

    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit apb;

      core = kind != 1;
      apb = kind != 0;
      note($sformatf("minimum reset, rst_n %0d presetn %0d, in mid-row", core, apb));
      configure(40, 2, 16'h2468, 16'h9BDF);
      start_plan(4 * 40);
      enable_engine();
      wait_samples(55);
      #(clk_period * 0.3);
      pulse_resets(core, apb, reset_min_ns);
      apb_start_now = 1'b1;
      reg_check(CTRL, 0);

      // Drain, or nothing left after a clk reset.
      wait_idle("idle after the reset");
      reg_check(STATUS, (1 << STATUS_IDLE) | (core && !apb ? 1 << STATUS_CLK_RESET_SEEN : 0));
      reg_write(STATUS, 1 << STATUS_CLK_RESET_SEEN);

      if (core)
        load_template();
      else
        commit_template();
      run_rows(40, 2, 4, 16'h1111 * (kind + 3), 16'hF0E1);
    end
  endtask

  // A reset asserted in each clk cycle of a template write and its handshake, then during a commit.
  // A commit pass is long, so each reset kind is swept with one reload and one commit at its end.
  task automatic test_reset_sweep();
    real start_ns;
    int span;
    int entry;

    bring_up(2.0 * reset_min_ns);

    // Length of one undisturbed write, from setup to the end of TPL_BUSY
    @(posedge pclk);
    #(PCLK_DRIVE);
    start_ns = $realtime;
    apb_start_now = 1'b1;
    write_template_entry(21, template_words[21]);
    apb_start_now = 1'b1;
    wait_status(1 << STATUS_TPL_BUSY, 0, "template write done");
    span = int'(($realtime - start_ns) / clk_period) + 4;
    note($sformatf("template write spans %0d clk cycles with margin", span));

    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit apb;

      core = kind != 1;
      apb = kind != 0;
      for (int offset = 0; offset < span; offset++) begin
        real assert_ns;
        real release_ns;

        entry = 1 + (offset * 7 + kind * 13) % 63;

        // The write carries a wrong value, so that either outcome is legal and a
        // stray write elsewhere is seen in the results.
        @(posedge pclk);
        #(PCLK_DRIVE);
        fork
          begin
            apb_start_now = 1'b1;
            apb_access(1'b1, TEMPLATE + 12'(4 * entry), poison(entry));
          end
          begin
            #(offset * clk_period + clk_period * 0.4);
            assert_ns = $realtime;
            pulse_resets(core, apb, reset_min_ns);
            release_ns = $realtime;
          end
        join

        if (core && !apb && apb_end_ns > assert_ns + 5.0 * PCLK_PERIOD)
          report_error($sformatf("write interrupted by rst_n at cycle %0d ended %0.1f ns after it", offset,
                                 apb_end_ns - assert_ns));

        // Recovery from the first pclk cycle after the release
        write_after_release(entry, release_ns);
        reg_check(STATUS, 1 << STATUS_IDLE, (1 << STATUS_IDLE) | (1 << STATUS_TPL_BUSY) | (1 << STATUS_TPL_VALID)
                                            | (1 << STATUS_CLK_IN_RESET) | (1 << STATUS_ENABLED));
      end

      if (core)
        load_template();
      else
        commit_template();
      reg_write(STATUS, 1 << STATUS_CLK_RESET_SEEN);
      short_check(6);
    end

    // presetn early and late in a commit pass: TPL_BUSY and TPL_VALID read 0 after it.
    for (int point = 0; point < 2; point++) begin
      reg_write(CTRL, 32'h2);
      #((point == 0 ? 2 : 300) * clk_period + clk_period * 0.4);
      pulse_resets(1'b0, 1'b1, reset_min_ns);
      apb_start_now = 1'b1;
      reg_check(STATUS, 32'h10, 32'h1F);
      wait_status((1 << STATUS_TPL_BUSY) | (1 << STATUS_CLK_IN_RESET), 0, "commit done after presetn");
      reg_check(STATUS, 0, 1 << STATUS_TPL_VALID);
    end

    // rst_n during a commit: the pass is abandoned and TPL_BUSY clears.
    reg_write(CTRL, 32'h2);
    #(300 * clk_period + clk_period * 0.4);
    pulse_resets(1'b1, 1'b0, reset_min_ns);
    apb_start_now = 1'b1;
    reg_check(STATUS, 0, (1 << STATUS_TPL_BUSY) | (1 << STATUS_TPL_VALID));
    wait_status(1 << STATUS_CLK_IN_RESET, 0, "clk domain out of reset");
    reg_write(STATUS, 1 << STATUS_CLK_RESET_SEEN);
    load_template();
    short_check(6);
  endtask

  // Bursts at full rate after pauses of many lengths, each round from an empty engine.
  task automatic test_burst();
    int lengths [10] = '{1, 2, 3, 4, 5, 6, 7, 8, 11, 16};
    int pauses [9] = '{0, 1, 2, 3, 5, 8, 13, 40, 200};
    int row_length;
    int total;
    int offsets;

    bring_up(2.0 * reset_min_ns);
    set_traffic(0, 0, 100);
    row_length = 37;

    // A round starts after 300 idle cycles and one cycle later in the 24-cycle loop than the round before.
    burst_lengths.delete();
    burst_gaps.delete();
    total = 0;
    for (int round = 0; round < 24; round++) begin
      for (int n = 0; n < 10; n++) begin
        burst_gaps.push_back(n == 0 ? 300 + round : pauses[(n - 1 + round) % 9]);
        burst_lengths.push_back(lengths[(3 * n + round) % 10]);
        total += burst_lengths[$];
      end
    end

    // Whole rows only, because the samples of a row wait for its complete calibration
    if (total % row_length != 0) begin
      burst_gaps.push_back(0);
      burst_lengths.push_back(row_length - total % row_length);
      total += burst_lengths[$];
    end

    configure(row_length, 3, 16'h5E1D, 16'hA2E3);
    start_plan(total);
    burst_mode = 1'b1;
    bursts_started = 0;
    bursts_from_idle = 0;
    burst_offsets = '0;
    next_burst();
    enable_engine();
    wait_results();
    burst_mode = 1'b0;
    disable_engine();
    check_counters(total, total / row_length / 3);

    offsets = $countones(burst_offsets);
    note($sformatf("%0d pixels in %0d bursts, %0d of them from an empty engine, first samples at %0d of 24 loop cycles",
                   total, bursts_started, bursts_from_idle, offsets));
    if (bursts_from_idle < 24 || offsets < 24)
      report_error("bursts did not start from an empty engine at every loop cycle");
  endtask

  // Fills the lanes with about 24 results while result_ready is held low.
  task automatic drain_fill(input logic [15:0] scale0, input logic [15:0] scale1);
    set_traffic(0, 0, 0);
    configure(8, 2, scale0, scale1);
    start_plan(8 * 8);
    enable_engine();
    wait_samples(24);
  endtask

  task automatic drain_release(input string what);
    note($sformatf("%s: %0d results waiting, result_ready released", what, expected_words.size()));
    ready_percent = 100;
  endtask

  // Results waiting across a disable, a presetn and a template write.
  task automatic test_drain();
    bit write_done;

    bring_up(2.0 * reset_min_ns);

    // Disable, new configuration and enable again at once
    drain_fill(16'h9E37, 16'h79B9);
    stop_intake();
    wait_clk(6);
    stop_plan();
    configure(5, 3, 16'h1234, 16'hFEDC);
    check_shadow();
    reg_check(STATUS, 0, (1 << STATUS_ENABLED) | (1 << STATUS_IDLE));
    start_plan(6 * 5);
    enable_engine(1'b0);
    wait_clk(200);
    if (cal_sent != 0 || samples_sent != 0)
      report_error("the new run took words while results of the old run waited");
    drain_release("enable while draining");
    wait_results();
    disable_engine();
    check_counters(6 * 5, 2);

    // presetn alone: the lanes keep the template, but TPL_VALID reads 0, so it is committed again.
    drain_fill(16'hC0FF, 16'h0EE5);
    #(PCLK_PERIOD * 0.35);
    pulse_resets(1'b0, 1'b1, reset_min_ns);
    apb_start_now = 1'b1;
    check_shadow();
    reg_check(STATUS, 0, (1 << STATUS_ENABLED) | (1 << STATUS_IDLE) | (1 << STATUS_TPL_BUSY)
                         | (1 << STATUS_TPL_VALID));
    stop_plan();
    configure(6, 2, 16'h2B3C, 16'hD4E5);
    wait_status(1 << STATUS_CLK_IN_RESET, 0, "clk domain seen after presetn");
    reg_write(CTRL, 32'h2);
    reg_check(STATUS, 1 << STATUS_TPL_BUSY, (1 << STATUS_TPL_BUSY) | (1 << STATUS_TPL_VALID));
    start_plan(4 * 6);
    enable_engine(1'b0);
    wait_clk(200);
    if (cal_sent != 0 || samples_sent != 0)
      report_error("the new run took words while results of the old run waited");
    drain_release("presetn");
    wait_status((1 << STATUS_TPL_BUSY) | (1 << STATUS_TPL_VALID), 1 << STATUS_TPL_VALID, "commit after the drain");
    wait_results();
    disable_engine();
    check_counters(4 * 6, 2);

    // A template write ten cycles after a disable is held until the old pixels have left, which use the old table.
    use_vectors(2);
    drain_fill(16'h7A7A, 16'h8585);
    stop_intake();
    wait_clk(10);
    stop_plan();
    use_vectors(3);
    write_done = 1'b0;
    fork
      begin
        write_template_entry(template_steps[0][37:32], template_steps[0][31:0]);
        write_done = 1'b1;
        if (expected_words.size() != 0)
          report_error($sformatf("template write completed with %0d results of the run still waiting",
                                 expected_words.size()));
      end
      begin
        wait_clk(300);
        if (write_done)
          report_error("template write completed while results of the run waited");
        drain_release("template write while draining");
      end
    join
    wait_idle("drained after the template write");
    commit_template();
    set_traffic(0, 0, 100);
    run_rows(16, 1, 3, 16'h7A7A, 16'h8585);
  endtask

  // Disables around the end of each of the first two rows' calibration, then a restart at a frame start.
  // The calibration runs ahead at full rate, so row 1 ends with a word held at the input.
  task automatic test_restart();
    int row_length;
    int offsets [$];
    int samples_waiting;
    int words_held;

    bring_up(2.0 * reset_min_ns);
    row_length = 24;
    samples_waiting = 0;
    words_held = 0;
    for (int point = 0; point < 56; point++) begin
      int row_end;
      int pause;
      bit at_once;
      real stop_ns;
      real end_ns;

      // The stop moves in steps of one pclk cycle, two clk cycles, so a one-cycle pause in the
      // calibration stream fills in the odd offsets. Each offset is run with both restarts.
      row_end = point < 28 ? row_length - 1 : 2 * row_length - 1;
      pause = point % 2;
      at_once = point / 2 % 2;
      set_traffic(0, 3, 100);
      cal_pause_after = 2;
      cal_pause_length = pause;
      configure(row_length, 2, 16'h3000 + 16'(point), 16'hB000 - 16'(point));
      start_plan(6 * row_length);
      enable_engine();
      while (cal_sent == 0 || clk_cycles < cal_first_cycle + row_end - 12 + point % 28 / 4 * 2)
        @(posedge clk);
      #(clk_drive);
      stop_intake();

      // Offset of the intake stop from the transfer of the row's last word, which the full-rate stream fixes
      repeat (4) @(posedge clk);
      stop_ns = $realtime;
      end_ns = cal_first_ns + (row_end + pause) * clk_period;
      offsets.push_back(int'((stop_ns - end_ns) / clk_period));
      #(clk_drive);
      if (sample_valid && cal_sent < (samples_sent / row_length + 1) * row_length)
        samples_waiting++;
      if (cal_valid && cal_sent >= (samples_sent / row_length + 2) * row_length)
        words_held++;
      cal_pause_after = -1;

      // Enabled again at once, the run starts when the engine has drained.
      if (at_once) begin
        wait_clk(4);
        stop_plan();
        configure(row_length, 2, 16'h5000 + 16'(point), 16'h6000 + 16'(point));
        start_plan(2 * row_length);
        enable_engine(1'b0);
      end else begin
        wait_idle("idle after the disable");
        configure(row_length, 2, 16'h5000 + 16'(point), 16'h6000 + 16'(point));
        start_plan(2 * row_length);
        enable_engine();
      end
      wait_results();
      disable_engine();
      check_counters(2 * row_length, 1);
    end

    for (int row = 0; row < 2; row++) begin
      string list;
      int covered;

      list = "";
      covered = 0;
      for (int n = 28 * row; n < 28 * row + 28; n++)
        list = {list, $sformatf(" %0d", offsets[n])};
      for (int offset = -4; offset < 4; offset++) begin
        bit seen;

        seen = 1'b0;
        for (int n = 28 * row; n < 28 * row + 28; n++)
          seen |= offsets[n] == offset;
        covered += seen;
      end
      note($sformatf("row %0d: intake stops at clk offsets%s from its last calibration word", row, list));
      if (covered < 8)
        report_error($sformatf("row %0d: only %0d of the offsets -4 to 3 reached", row, covered));
    end
    note($sformatf("%0d stops with a sample waiting for its calibration, %0d with a calibration word held",
                   samples_waiting, words_held));
  endtask

  // COMMIT, then STATUS read back to back until TPL_BUSY falls.
  task automatic watch_commit(input real commit_ns, output real busy_last_ns, output real free_ns);
    logic [31:0] status;
    int reads;

    busy_last_ns = commit_ns;
    reads = 0;
    do begin
      reg_read(STATUS, status);
      reads++;
      if (status[STATUS_TPL_BUSY]) begin
        busy_last_ns = apb_end_ns;
        if (status[STATUS_TPL_VALID])
          report_error("TPL_VALID set during the commit pass");
      end else if (reads == 1) begin
        report_error("TPL_BUSY 0 in the first STATUS read after COMMIT");
      end
    end while (status[STATUS_TPL_BUSY] && reads < 4000);
    free_ns = apb_end_ns;
    if (!status[STATUS_TPL_VALID])
      report_error("TPL_VALID 0 after the commit pass");
    if (free_ns - commit_ns > 6200.0 * clk_period)
      report_error($sformatf("TPL_BUSY for %0.0f clk cycles after COMMIT, at most 6,200",
                             (free_ns - commit_ns) / clk_period));
    note($sformatf("TPL_BUSY read 1 for %0.0f clk cycles after COMMIT, %0d reads",
                   (busy_last_ns - commit_ns) / clk_period, reads));
  endtask

  // One entry rewritten and committed at a time. Each step's pixels run before and after it.
  task automatic test_commit_one();
    real commit_ns;
    real busy_last_ns;
    real free_ns;

    bring_up(2.0 * reset_min_ns);
    set_traffic(0, 0, 100);
    use_vectors(2);
    run_rows(16, 1, 3, 16'h6E6E, 16'h9191);

    // Entry 10, with the run enabled during the pass
    use_vectors(3);
    configure(16, 1, 16'h6E6E, 16'h9191);
    write_template_entry(template_steps[0][37:32], template_steps[0][31:0]);
    reg_check(STATUS, 0, 1 << STATUS_TPL_VALID);
    reg_write(CTRL, 32'h2);
    commit_ns = apb_end_ns;
    start_plan(3 * 16);
    first_transfer_ns = 0.0;
    enable_engine(1'b0);
    watch_commit(commit_ns, busy_last_ns, free_ns);
`ifdef LANE_PROBES
    foreach (probe_busy_end_ns[n])
      if (!(probe_busy_end_ns[n] > commit_ns && probe_busy_end_ns[n] < free_ns - PCLK_PERIOD))
        report_error($sformatf("lane %0d ended its pass at %0.1f ns, COMMIT at %0.1f ns, TPL_BUSY read 0 at %0.1f ns",
                               n, probe_busy_end_ns[n], commit_ns, free_ns));
`endif

    // The run may start while the handshake returns to idle, which TPL_BUSY shows up to three pclk
    // cycles later. A run started in the pass would be thousands of cycles early.
    wait_results();
    if (first_transfer_ns < busy_last_ns - 4.0 * PCLK_PERIOD)
      report_error($sformatf("run started %0.0f clk cycles before TPL_BUSY was last read 1",
                             (busy_last_ns - first_transfer_ns) / clk_period));
    note($sformatf("first stream word %0.0f clk cycles after COMMIT", (first_transfer_ns - commit_ns) / clk_period));
`ifdef LANE_PROBES
    foreach (probe_busy_end_ns[n])
      if (first_transfer_ns <= probe_busy_end_ns[n])
        report_error($sformatf("stream word at %0.1f ns, before lane %0d ended its pass at %0.1f ns",
                               first_transfer_ns, n, probe_busy_end_ns[n]));
`endif
    disable_engine();
    check_counters(3 * 16, 3);

    // Entry 63, from the table with entry 10 rewritten
    use_vectors(4);
    run_rows(16, 1, 3, 16'h1D1D, 16'hE2E2);
    use_vectors(5);
    write_template_entry(template_steps[1][37:32], template_steps[1][31:0]);
    reg_write(CTRL, 32'h2);
    commit_ns = apb_end_ns;
    watch_commit(commit_ns, busy_last_ns, free_ns);
    run_rows(16, 1, 3, 16'h1D1D, 16'hE2E2);
  endtask

  // LANE PROBES
  // The finish's calibration window and the order of indices inside each lane. Sign-off keeps the
  // bench at the ports, so these are built only for directed runs with +define+LANE_PROBES.
  int  probe_epoch = 0;
  int  probe_errors [0:3];
  real probe_busy_end_ns [0:3];

`ifdef LANE_PROBES
  `define LANE_PROBE(NAME, NUMBER, PATH) \
    itof_tb_lane_probe #(.LANE(NUMBER)) NAME ( \
      .clk         (clk), \
      .armed       (checks_armed), \
      .epoch       (probe_epoch), \
      .rst_n       (PATH.rst_n), \
      .job_valid   (PATH.job_valid), \
      .job_ready   (PATH.job_ready), \
      .job_pixel   (PATH.job_pixel), \
      .job_cal     (PATH.job_cal), \
      .take        (PATH.take), \
      .fin_load    (PATH.u_finish.fin_load), \
      .fin_cal     (PATH.u_finish.fin_cal), \
      .fin_pixel   (PATH.u_finish.fin_pixel), \
      .fin_valid   (PATH.u_finish.fin_valid), \
      .out_valid   (PATH.u_finish.out_valid), \
      .out_pixel   (PATH.u_finish.out_pixel), \
      .res_valid   (PATH.res_valid), \
      .res_ready   (PATH.res_ready), \
      .res_pixel   (PATH.res_pixel), \
      .tpl_commit  (PATH.tpl_commit), \
      .tpl_busy    (PATH.tpl_busy), \
      .errors      (probe_errors[NUMBER]), \
      .busy_end_ns (probe_busy_end_ns[NUMBER]) \
    );

  `LANE_PROBE(u_probe0, 0, dut.u_lane0)
  `LANE_PROBE(u_probe1, 1, dut.u_lane1)
  `LANE_PROBE(u_probe2, 2, dut.u_lane2)
  `LANE_PROBE(u_probe3, 3, dut.u_lane3)
`else
  initial begin
    probe_errors = '{0, 0, 0, 0};
    probe_busy_end_ns = '{0.0, 0.0, 0.0, 0.0};
  end
`endif

  // Each probe prints its figures and starts again when the epoch moves.
  task automatic report_lanes();
    int total;

    probe_epoch++;
    wait_clk(2);
    total = 0;
    foreach (probe_errors[n])
      total += probe_errors[n];
    if (total > 0)
      report_error($sformatf("%0d lane probe errors", total));
  endtask

  // CONTROL
  real watchdog_ns;

  initial begin
    #0.5;
    cal_random = 32'h1234_5679 ^ (seed * 32'h9E37_79B9);
    sample_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    ready_random = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
    control_random = 32'h5A5A_1234 ^ (seed * 32'h27D4_EB2F);
    active_scale[0] = 0;
    active_scale[1] = 0;
    for (int set = 0; set < SETS; set++)
      if (set_count[set] == 0 || $isunknown(set_template[set][63]) || $isunknown(set_template[set][10])) begin
        $display("BENCH FAIL");
        $error("vectors missing in tests/cases");
        $finish;
      end
    note($sformatf("%0d pixel vectors, seed %0d, clk %0.2f ns", vector_count, seed, clk_period));

    // Several tests can share one run, each from its own resets.
    for (int start = 0; start <= test_list.len(); ) begin
      int stop;

      stop = start;
      while (stop < test_list.len() && test_list[stop] != ",")
        stop++;
      test_name = test_list.substr(start, stop - 1);
      start = stop + 1;

      use_vectors(0);
      set_traffic(0, 0, 100);
      case (test_name)
        "workload":      test_workload();
        "backpressure":  test_backpressure();
        "rows":          test_rows();
        "disable":       test_disable();
        "registers":     test_registers();
        "preset":        test_preset();
        "clkreset":      test_clkreset();
        "reset_lengths": test_reset_lengths();
        "reset_sweep":   test_reset_sweep();
        "template2":     test_template2();
        "harmonic":      test_harmonic();
        "burst":         test_burst();
        "drain":         test_drain();
        "restart":       test_restart();
        "commit_one":    test_commit_one();
        "rounding":      test_rounding();
        default:         report_error($sformatf("unknown test %s", test_name));
      endcase
      report_lanes();
    end
    test_name = test_list;

    wait_clk(20);
    if (expected_words.size() != 0)
      report_error($sformatf("%0d results never came", expected_words.size()));
    note($sformatf("%0d results checked", results_total));
    if (wrong_results > 0)
      report_error($sformatf("%0d of %0d results wrong", wrong_results, results_total));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, error_count);
    end
    $finish;
  end

  // Stops a run that hangs.
  initial begin
    #1.0;
    watchdog_ns = 4.0e6;
    #(watchdog_ns);
    report_error("watchdog expired");
    $display("BENCH FAIL");
    $error("%s: watchdog", test_name);
    $finish;
  end

endmodule

`ifdef LANE_PROBES
// Checks inside one lane: each pixel's calibration stays in the finish for as long as the finish reads it,
// and the finish and the result port see the pixel indices in job order.
module itof_tb_lane_probe #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        armed,
  input  int          epoch,
  input  logic        rst_n,
  input  logic        job_valid,
  input  logic        job_ready,
  input  logic [9:0]  job_pixel,
  input  logic [63:0] job_cal,
  input  logic        take,
  input  logic        fin_load,
  input  logic [63:0] fin_cal,
  input  logic [9:0]  fin_pixel,
  input  logic        fin_valid,
  input  logic        out_valid,
  input  logic [9:0]  out_pixel,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic [9:0]  res_pixel,
  input  logic        tpl_commit,
  input  logic        tpl_busy,
  output int          errors,
  output real         busy_end_ns
);

  localparam int NONE = 1 << 30;

  longint      cycle = 0;
  logic [73:0] to_finish [$];     // {pixel, cal} of every job, in job order
  logic [9:0]  to_result [$];
  logic [9:0]  finished [$];
  bit          loaded = 1'b0;     // a calibration waits for its fin_valid
  longint      load_cycle;
  logic [9:0]  load_pixel;
  longint      read_until = 0;    // the finish reads the last pixel's calibration up to this cycle
  logic [9:0]  read_pixel;
  longint      last_load = -1;
  longint      last_valid = -1;
  longint      last_take = -1;
  bit          commit_before = 1'b0;
  bit          busy_before = 1'b0;
  longint      busy_start;

  // Figures since the last epoch. The spacing counts are by cycles / 4, the last for 28 cycles and more.
  int          loads = 0;
  int          load_spacing = NONE;
  int          valid_spacing = NONE;
  int          take_spacing = NONE;
  int          load_spacings [0:7];
  int          take_spacings [0:7];
  int          busy_cycles = 0;
  int          passes = 0;

  initial begin
    errors = 0;
    busy_end_ns = 0.0;
    load_spacings = '{default: 0};
    take_spacings = '{default: 0};
  end

  function automatic string spread(input int counts [0:7]);
    string text;

    text = "";
    for (int n = 0; n < 8; n++)
      if (counts[n] != 0)
        text = {text, $sformatf(" %0d%s:%0d", 4 * n, n == 7 ? "+" : "", counts[n])};
    return text;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.1f ns [lane %0d] %s", $realtime, LANE, message);
  endfunction

  always @(epoch) begin
    if (loads > 0)
      $display("%0.1f ns [lane %0d] %0d fin_loads, smallest spacing %0d cycles (fin_valid %0d, take %0d), %s%s, %s%s",
               $realtime, LANE, loads, load_spacing, valid_spacing, take_spacing, "fin_load spacings",
               spread(load_spacings), "take spacings", spread(take_spacings));
    if (passes > 0)
      $display("%0.1f ns [lane %0d] %0d commit passes, the last %0d cycles", $realtime, LANE, passes, busy_cycles);
    loads = 0;
    load_spacing = NONE;
    valid_spacing = NONE;
    take_spacing = NONE;
    load_spacings = '{default: 0};
    take_spacings = '{default: 0};
    passes = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!armed || rst_n !== 1'b1) begin
      to_finish.delete();
      to_result.delete();
      finished.delete();
      loaded = 1'b0;
      read_until = 0;
      last_load = -1;
      last_valid = -1;
      last_take = -1;
      commit_before = 1'b0;
      busy_before = 1'b0;
    end else begin

      // Jobs in order
      if (job_valid === 1'b1 && job_ready === 1'b1) begin
        to_finish.push_back({job_pixel, job_cal});
        to_result.push_back(job_pixel);
      end
      if (take === 1'b1) begin
        if (last_take >= 0) begin
          if (cycle - last_take < take_spacing)
            take_spacing = int'(cycle - last_take);
          take_spacings[cycle - last_take >= 28 ? 7 : (cycle - last_take) / 4]++;
        end
        last_take = cycle;
      end

      // Fourth update, one cycle after its calibration. The finish reads that calibration up to the next cycle.
      if (fin_valid === 1'b1) begin
        if (!loaded)
          fail("fin_valid with no calibration loaded");
        else if (load_cycle != cycle - 1)
          fail($sformatf("calibration of pixel %0d loaded %0d cycles before its fin_valid, 1 expected", load_pixel,
                         cycle - load_cycle));
        loaded = 1'b0;
        read_until = cycle + 1;
        read_pixel = load_pixel;
        finished.push_back(load_pixel);
        if (last_valid >= 0 && cycle - last_valid < valid_spacing)
          valid_spacing = int'(cycle - last_valid);
        last_valid = cycle;
      end

      // A load replaces the registers at the end of its cycle.
      if (fin_load === 1'b1) begin
        if (loaded)
          fail($sformatf("fin_load of pixel %0d while pixel %0d, loaded at cycle %0d, waits for its fin_valid",
                         fin_pixel, load_pixel, load_cycle));
        else if (cycle < read_until)
          fail($sformatf("fin_load of pixel %0d replaces the calibration of pixel %0d, read up to %0d cycles later",
                         fin_pixel, read_pixel, read_until - cycle));
        if (to_finish.size() == 0) begin
          fail($sformatf("fin_load of pixel %0d with no job outstanding", fin_pixel));
        end else begin
          logic [73:0] job;

          job = to_finish.pop_front();
          if ({fin_pixel, fin_cal} !== job)
            fail($sformatf("finish loads pixel %0d cal %016h, job order gives pixel %0d cal %016h", fin_pixel, fin_cal,
                           job[73:64], job[63:0]));
        end
        if (last_load >= 0) begin
          if (cycle - last_load < load_spacing)
            load_spacing = int'(cycle - last_load);
          load_spacings[cycle - last_load >= 28 ? 7 : (cycle - last_load) / 4]++;
        end
        last_load = cycle;
        loads++;
        loaded = 1'b1;
        load_cycle = cycle;
        load_pixel = fin_pixel;
      end

      if (out_valid === 1'b1) begin
        if (finished.size() == 0)
          fail($sformatf("finish output of pixel %0d with no fin_valid", out_pixel));
        else if (out_pixel !== finished[0])
          fail($sformatf("finish output of pixel %0d, pixel %0d expected", out_pixel, finished[0]));
        if (finished.size() != 0)
          void'(finished.pop_front());
      end

      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        if (to_result.size() == 0)
          fail($sformatf("result of pixel %0d with no job outstanding", res_pixel));
        else if (res_pixel !== to_result[0])
          fail($sformatf("result of pixel %0d, job order gives pixel %0d", res_pixel, to_result[0]));
        if (to_result.size() != 0)
          void'(to_result.pop_front());
      end

      // Commit pass: busy from the cycle after tpl_commit, and no job offered meanwhile
      if (commit_before && tpl_busy !== 1'b1)
        fail("tpl_busy low in the cycle after tpl_commit");
      if (tpl_busy === 1'b1 && !busy_before) begin
        if (!commit_before)
          fail("tpl_busy rose with no tpl_commit");
        busy_start = cycle;
      end
      if (tpl_busy !== 1'b1 && busy_before) begin
        busy_cycles = int'(cycle - busy_start);
        busy_end_ns = $realtime;
        passes++;
      end
      if (tpl_busy === 1'b1 && job_valid === 1'b1)
        fail("job offered during a commit pass");
      commit_before = tpl_commit === 1'b1;
      busy_before = tpl_busy === 1'b1;
    end
  end

endmodule
`endif
