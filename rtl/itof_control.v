// Core-clock side of the register interface: run control, configuration copies, template bus and status.
module itof_control (
    input  wire         clk,
    input  wire         rst_n,

    // from the APB clock domain, held while the matching request or enable says so
    input  wire         enable,
    input  wire [9:0]   row_length,
    input  wire [9:0]   frame_length,
    input  wire [15:0]  scale0,
    input  wire [15:0]  scale1,
    input  wire         tpl_request,
    input  wire         tpl_hold_commit,
    input  wire [5:0]   tpl_hold_address,
    input  wire [31:0]  tpl_hold_data,
    input  wire         count_ack,

    // to the APB clock domain
    output reg          alive,            // out of reset
    output reg          tpl_ack,
    output reg          count_request,
    output reg  [31:0]  count_pixels,
    output reg  [15:0]  count_frames,
    output reg          run,
    output reg          stopped,          // not running and nothing held

    // engine
    output wire         run_next,
    output wire         start,
    output reg  [9:0]   row_last,
    output reg  [9:0]   frame_last,
    output reg  [15:0]  scale0_copy,
    output reg  [15:0]  scale1_copy,
    input  wire         issue,
    input  wire         sample_pending,
    input  wire         delivered,
    input  wire [31:0]  pixel_count,
    input  wire [15:0]  frame_count,

    // template bus to every lane
    output reg          tpl_write,
    output reg          tpl_commit,
    output reg  [5:0]   tpl_address,
    output reg  [31:0]  tpl_data,
    input  wire [3:0]   tpl_busy
);

    // SYNCHRONIZERS
    wire enable_sync;
    wire request_sync;
    wire count_ack_sync;

    itof_sync u_enable_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (enable),
        .data_out (enable_sync)
    );

    itof_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (tpl_request),
        .data_out (request_sync)
    );

    itof_sync u_count_ack_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (count_ack),
        .data_out (count_ack_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive <= 1'b0;
        end else begin
            alive <= 1'b1;
        end
    end

    // JOBS IN FLIGHT
    reg [6:0] in_flight;
    reg       idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 7'd0;
            idle <= 1'b1;
            stopped <= 1'b0;
        end else begin
            in_flight <= in_flight + {6'd0, issue} - {6'd0, delivered};
            idle <= (in_flight == 7'd0) & ~sample_pending;
            stopped <= idle & ~run;
        end
    end

    // TEMPLATE HANDSHAKE
    localparam TPL_IDLE   = 2'd0;
    localparam TPL_SETTLE = 2'd1;
    localparam TPL_WAIT   = 2'd2;
    localparam TPL_ACK    = 2'd3;

    reg  [1:0] tpl_state;
    reg        withdrawn;                 // request dropped during a commit pass
    wire       tpl_take = (tpl_state == TPL_IDLE) & request_sync & ~run & idle;

    // A request withdrawn by an APB reset during the commit pass gets no
    // acknowledge, so a new request after that reset is never taken as done.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tpl_state <= TPL_IDLE;
            tpl_ack <= 1'b0;
            tpl_write <= 1'b0;
            tpl_commit <= 1'b0;
            withdrawn <= 1'b0;
        end else begin
            tpl_write <= tpl_take & ~tpl_hold_commit;
            tpl_commit <= tpl_take & tpl_hold_commit;
            case (tpl_state)
                TPL_IDLE: begin
                    withdrawn <= 1'b0;
                    if (tpl_take) begin
                        tpl_state <= tpl_hold_commit ? TPL_SETTLE : TPL_ACK;
                        tpl_ack <= ~tpl_hold_commit;
                    end
                end
                TPL_SETTLE: begin
                    withdrawn <= withdrawn | ~request_sync;
                    tpl_state <= TPL_WAIT;
                end
                TPL_WAIT: begin
                    withdrawn <= withdrawn | ~request_sync;
                    if (tpl_busy == 4'b0000) begin
                        tpl_state <= (withdrawn | ~request_sync) ? TPL_IDLE : TPL_ACK;
                        tpl_ack <= ~withdrawn & request_sync;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        tpl_state <= TPL_IDLE;
                        tpl_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (tpl_take) begin
            tpl_address <= tpl_hold_address;
            tpl_data <= tpl_hold_data;
        end
    end

    // RUN CONTROL
    // The engine starts only when nothing is left in flight and no template
    // request waits, so results of an earlier run never meet cleared counts.
    assign start = enable_sync & ~run & idle & (tpl_state == TPL_IDLE) & ~request_sync;
    assign run_next = enable_sync & (run | start);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else begin
            run <= run_next;
        end
    end

    // CONFIGURATION COPIES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_last <= 10'd639;
            frame_last <= 10'd479;
            scale0_copy <= 16'd0;
            scale1_copy <= 16'd0;
        end else if (start) begin
            row_last <= row_length - 10'd1;
            frame_last <= frame_length - 10'd1;
            scale0_copy <= scale0;
            scale1_copy <= scale1;
        end
    end

    // STATUS COUNT SNAPSHOT
    // The snapshot has no reset, so it stays stable for a capture in the
    // APB clock domain even when this domain is reset during it.
    wire snapshot = ~count_request & ~count_ack_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_request <= 1'b0;
        end else if (snapshot) begin
            count_request <= 1'b1;
        end else if (count_ack_sync) begin
            count_request <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (snapshot) begin
            count_pixels <= pixel_count;
            count_frames <= frame_count;
        end
    end

endmodule
