// Result buffer with a slot reserved for every accepted job.
module fit_result_buffer #(
    parameter DEPTH = 8,
    parameter COUNT_BITS = 5,
    parameter POINTER_BITS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // acceptance
    input  wire        job_valid,
    output reg         job_ready,
    output wire        job_accept,
    input  wire [1:0]  entries_free,
    input  wire        stage_take,

    // results from the finish
    input  wire        push,
    input  wire [15:0] push_phase,
    input  wire [15:0] push_amplitude,
    input  wire [9:0]  push_pixel,

    // result port
    output reg         res_valid,
    input  wire        res_ready,
    output reg  [15:0] res_phase,
    output reg  [15:0] res_amplitude,
    output reg  [9:0]  res_pixel
);

    localparam STORE = DEPTH - 1;

    // RESERVATIONS
    reg  [COUNT_BITS-1:0] reserved;
    wire                  pop = res_valid && res_ready;
    wire [COUNT_BITS-1:0] reserved_next = reserved + {{(COUNT_BITS-1){1'b0}}, job_accept}
                                          - {{(COUNT_BITS-1){1'b0}}, pop};
    wire [1:0]            free_next = entries_free - {1'b0, job_accept} + {1'b0, stage_take};

    assign job_accept = job_valid && job_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= {COUNT_BITS{1'b0}};
            job_ready <= 1'b0;
        end else begin
            reserved <= reserved_next;
            job_ready <= (free_next != 2'd0) && (reserved_next < COUNT_BITS'(DEPTH));
        end
    end

    // STORAGE
    localparam SLOTS = 1 << POINTER_BITS;

    wire [41:0] entry [0:SLOTS-1];
    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [COUNT_BITS-1:0] stored;

    wire output_free = !res_valid || pop;
    wire from_store = output_free && stored != {COUNT_BITS{1'b0}};
    wire bypass = output_free && stored == {COUNT_BITS{1'b0}};
    wire write = push && !bypass;

    genvar n;
    generate
        for (n = 0; n < STORE; n = n + 1) begin : g_entry
            wire        entry_clk;
            reg  [41:0] held;

            itof_clock_gate u_gate (
                .clk         (clk),
                .enable      (write && write_pointer == n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                held <= {push_pixel, push_amplitude, push_phase};
            end

            assign entry[n] = held;
        end

        for (n = STORE; n < SLOTS; n = n + 1) begin : g_unused
            assign entry[n] = 42'd0;
        end
    endgenerate

    function automatic [POINTER_BITS-1:0] advance(input [POINTER_BITS-1:0] pointer);
        advance = (pointer == POINTER_BITS'(STORE - 1)) ? {POINTER_BITS{1'b0}} : pointer + 1'b1;
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            stored <= {COUNT_BITS{1'b0}};
            res_valid <= 1'b0;
        end else begin
            if (write) begin
                write_pointer <= advance(write_pointer);
            end
            if (from_store) begin
                read_pointer <= advance(read_pointer);
            end
            stored <= stored + {{(COUNT_BITS-1){1'b0}}, write} - {{(COUNT_BITS-1){1'b0}}, from_store};
            if (output_free) begin
                res_valid <= from_store || push;
            end
        end
    end

    // OUTPUT REGISTER
    wire [41:0] head = entry[read_pointer];

    always @(posedge clk) begin
        if (from_store) begin
            {res_pixel, res_amplitude, res_phase} <= head;
        end else if (bypass && push) begin
            {res_pixel, res_amplitude, res_phase} <= {push_pixel, push_amplitude, push_phase};
        end
    end

endmodule
