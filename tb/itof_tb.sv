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
  string test_name = "workload";
  int unsigned seed = 1;
  int error_limit = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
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
  // Two sets, each a template and its pixels. The drivers and checks use the active set.
  logic [191:0] pixel_vectors [0:MAX_VECTORS-1];   // {samples, cal, res_phase, res_amplitude}
  logic [31:0]  template_words [0:63];             // {slope, value}
  int           vector_count;

  logic [191:0] set_pixels [0:1][0:MAX_VECTORS-1];
  logic [31:0]  set_template [0:1][0:63];
  int           set_count [0:1];

  initial begin
    logic [191:0] pixels [0:MAX_VECTORS-1];
    logic [31:0]  words [0:63];

    for (int set = 0; set < 2; set++) begin
      for (int n = 0; n < MAX_VECTORS; n++)
        pixels[n] = '1;
      for (int n = 0; n < 64; n++)
        words[n] = 'x;
      if (set == 0) begin
        $readmemh("tests/cases/pixels.hex", pixels);
        $readmemh("tests/cases/template.hex", words);
      end else begin
        $readmemh("tests/cases/pixels2.hex", pixels);
        $readmemh("tests/cases/template2.hex", words);
      end

      // An all-ones line is taken as the end of the file.
      set_count[set] = 0;
      while (set_count[set] < MAX_VECTORS && pixels[set_count[set]] !== '1)
        set_count[set]++;
      set_pixels[set] = pixels;
      set_template[set] = words;
    end
    use_vectors(0);
  end

  // Switch only while no pixel is outstanding.
  function automatic void use_vectors(input int set);
    pixel_vectors = set_pixels[set];
    template_words = set_template[set];
    vector_count = set_count[set];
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
    product = {16'd0, phase} * {16'd0, active_scale[frequency]};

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
  int cal_idle = 0;

  always @(posedge clk) begin
    if (cal_ready === 1'b1 && !cal_ready_before)
      cal_ready_rise_ns = $realtime;
    cal_ready_before = cal_ready === 1'b1;

    if (cal_valid && cal_ready) begin
      if (intake_closed)
        report_error($sformatf("calibration word %0d accepted while the intake is closed", cal_sent));
      if ($realtime > intake_stop_ns + 3.0 * clk_period)
        report_error($sformatf("calibration word %0d taken after the intake stop", cal_sent));
      cal_sent++;
      cal_idle = draw_below(cal_random, cal_gap_limit + 1);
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
  int sample_idle = 0;

  always @(posedge clk) begin
    if (sample_valid && sample_ready) begin
      if (intake_closed)
        report_error($sformatf("sample word %0d accepted while the intake is closed", samples_sent));
      if ($realtime > intake_stop_ns + 3.0 * clk_period)
        report_error($sformatf("sample word %0d taken after the intake stop", samples_sent));
      expected_words.push_back(expected_word(vector_of(samples_sent), samples_sent));
      expected_positions.push_back(samples_sent / active_row_length * 1024 + samples_sent % active_row_length);
      expected_vectors.push_back(vector_of(samples_sent));
      samples_sent++;
      sample_idle = draw_below(sample_random, sample_gap_limit + 1);
    end

    #(clk_drive);
    if (sample_idle > 0) begin
      sample_idle--;
      sample_valid = 1'b0;
    end else if (samples_sent < plan_pixels) begin
      sample_valid = 1'b1;
      sample_data = pixel_vectors[vector_of(samples_sent)][191:96];
    end else begin
      sample_valid = 1'b0;
    end
  end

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
    if (set_count[0] == 0 || set_count[1] == 0 || $isunknown(set_template[0][63])
        || $isunknown(set_template[1][63])) begin
      $display("BENCH FAIL");
      $error("vectors missing in tests/cases");
      $finish;
    end
    note($sformatf("%0d pixel vectors, seed %0d, clk %0.2f ns", vector_count, seed, clk_period));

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
      default:         report_error($sformatf("unknown test %s", test_name));
    endcase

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
