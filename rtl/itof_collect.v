// Collection of lane results in rotation, conversion to distance and packing of result words.
module itof_collect (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire [9:0]   row_last,         // ROW_LENGTH - 1
    input  wire [9:0]   frame_last,       // FRAME_LENGTH - 1
    input  wire [15:0]  scale0,
    input  wire [15:0]  scale1,

    input  wire [3:0]   res_valid,
    output reg  [3:0]   res_ready,
    input  wire [63:0]  res_phase,        // lane i at [16*i +: 16]
    input  wire [63:0]  res_amplitude,
    input  wire [39:0]  res_pixel,        // lane i at [10*i +: 10]

    output wire         result_valid,
    output wire [31:0]  result_data,
    input  wire         result_ready,

    output reg          delivered,        // a word left the block in the previous cycle
    output reg  [31:0]  pixel_count,
    output reg  [15:0]  frame_count
);

    // LANE ROTATION AND CREDITS
    // Four credits cover the output queue, so the pipeline behind the
    // lanes never stalls. A credit returns in the cycle after its word leaves.
    reg  [1:0] collect_lane;
    reg  [2:0] credits;
    wire       take = |(res_valid & res_ready);
    wire       pop;
    wire [1:0] collect_lane_next = collect_lane + {1'b0, take};
    wire [2:0] credits_left = credits - {2'b00, take};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_lane <= 2'd0;
            credits <= 3'd4;
            res_ready <= 4'b0000;
        end else begin
            collect_lane <= collect_lane_next;
            credits <= credits_left + {2'b00, pop};
            res_ready <= (credits_left != 3'd0) ? (4'b0001 << collect_lane_next) : 4'b0000;
        end
    end

    // CAPTURE
    reg        capture_valid;
    reg [15:0] capture_phase;
    reg [15:0] capture_amplitude;
    reg  [9:0] capture_pixel;
    wire       capture_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= take;
        end
    end

    itof_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_phase <= res_phase[16*collect_lane +: 16];
        capture_amplitude <= res_amplitude[16*collect_lane +: 16];
        capture_pixel <= res_pixel[10*collect_lane +: 10];
    end

    // ROW AND FRAME POSITION
    reg  [9:0] row_index;
    reg        frequency;
    reg [15:0] scale;
    wire       first_in_row = capture_pixel == 10'd0;
    wire       last_in_row = capture_pixel == row_last;
    wire       first_in_frame = first_in_row & (row_index == 10'd0);
    wire       last_in_frame = last_in_row & (row_index == frame_last);
    wire       frequency_next = ~start & (frequency ^ (capture_valid & last_in_frame));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_index <= 10'd0;
            frequency <= 1'b0;
        end else begin
            frequency <= frequency_next;
            if (start) begin
                row_index <= 10'd0;
            end else if (capture_valid && last_in_row) begin
                row_index <= last_in_frame ? 10'd0 : row_index + 10'd1;
            end
        end
    end

    // The scale of the current frequency is kept in a register, so the
    // multiplier starts from flops only.
    always @(posedge clk) begin
        scale <= frequency_next ? scale1 : scale0;
    end

    // DISTANCE, FIRST MULTIPLY STAGE
    reg        product_valid;
    reg [15:0] product_low;
    reg [23:0] product_high;
    reg [11:0] product_amplitude;
    reg  [3:0] product_flags;
    reg        product_frame_end;
    wire       product_clk;

    // The low byte of this partial product never carries into the distance, so it is dropped here.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] partial_low = capture_phase * scale[7:0];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= capture_valid;
        end
    end

    itof_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (capture_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        product_low <= partial_low[23:8];
        product_high <= capture_phase * scale[15:8];
        product_amplitude <= capture_amplitude[15:4];
        product_flags <= {capture_amplitude == 16'hFFFF, first_in_frame, first_in_row, frequency};
        product_frame_end <= last_in_frame;
    end

    // DISTANCE, SECOND MULTIPLY STAGE AND PACKING
    reg        word_valid;
    reg [31:0] word;
    reg        word_frame_end;
    wire       word_clk;
    // The rounding half is bit 7 of the low bytes' sum, so it reaches the
    // distance as a second carry into bit 8. Written as one sum of three
    // operands, this adder missed setup by 0.8 ns in the routed top.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]  low_sum = {1'b0, product_high[7:0]} + {1'b0, product_low[7:0]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] distance = product_high[23:8] + {8'd0, product_low[15:8]} + {15'd0, low_sum[8]} + {15'd0, low_sum[7]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= product_valid;
        end
    end

    itof_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word <= {distance, product_amplitude, product_flags};
        word_frame_end <= product_frame_end;
    end

    // OUTPUT QUEUE
    // Entry 0 drives the result port. Entries move down when it is taken
    // and a new word fills the lowest free entry.
    reg  [3:0]  queue_valid;
    reg  [32:0] queue_entry [0:3];
    wire [3:0]  shifted_valid;
    wire [3:0]  write_slot;

    assign pop = queue_valid[0] & result_ready;
    assign shifted_valid = pop ? {1'b0, queue_valid[3:1]} : queue_valid;
    assign write_slot = {4{word_valid}} & ~shifted_valid & {shifted_valid[2:0], 1'b1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= 4'b0000;
        end else begin
            queue_valid <= shifted_valid | write_slot;
        end
    end

    genvar e;
    generate
        for (e = 0; e < 3; e = e + 1) begin : g_entry
            always @(posedge clk) begin
                if (write_slot[e]) begin
                    queue_entry[e] <= {word_frame_end, word};
                end else if (pop) begin
                    queue_entry[e] <= queue_entry[e + 1];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (write_slot[3]) begin
            queue_entry[3] <= {word_frame_end, word};
        end
    end

    assign result_valid = queue_valid[0];
    assign result_data = queue_entry[0][31:0];

    // DELIVERY COUNTS
    reg frame_delivered;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delivered <= 1'b0;
            frame_delivered <= 1'b0;
            pixel_count <= 32'd0;
            frame_count <= 16'd0;
        end else begin
            delivered <= pop;
            frame_delivered <= pop & queue_entry[0][32];
            if (start) begin
                pixel_count <= 32'd0;
                frame_count <= 16'd0;
            end else begin
                pixel_count <= pixel_count + {31'd0, delivered};
                frame_count <= frame_count + {15'd0, frame_delivered};
            end
        end
    end

endmodule
