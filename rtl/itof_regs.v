// APB register file on pclk with the APB side of every crossing to the core clock.
module itof_regs (
    input  wire         pclk,
    input  wire         presetn,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  apb_paddr,        // bits 1 and 0 are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  apb_pwdata,
    output reg  [31:0]  apb_prdata,
    output reg          apb_pready,
    output reg          apb_pslverr,

    // held for the core clock domain
    output reg          enable,
    output reg  [9:0]   row_length,
    output reg  [9:0]   frame_length,
    output reg  [15:0]  scale0,
    output reg  [15:0]  scale1,
    output reg          tpl_request,
    output reg          tpl_hold_commit,
    output reg  [5:0]   tpl_hold_address,
    output reg  [31:0]  tpl_hold_data,
    output reg          count_ack,

    // from the core clock domain
    input  wire         clk_alive,
    input  wire         run,
    input  wire         stopped,
    input  wire         tpl_ack,
    input  wire         count_request,
    input  wire [31:0]  count_pixels,
    input  wire [15:0]  count_frames
);

    // SYNCHRONIZERS
    wire clk_running;
    wire run_sync;
    wire idle_sync;
    wire ack_sync;
    wire count_request_sync;

    itof_sync u_clk_reset_sync (
        .clk      (pclk),
        .rst_n    (presetn),
        .data_in  (clk_alive),
        .data_out (clk_running)
    );

    itof_sync u_run_sync (
        .clk      (pclk),
        .rst_n    (presetn),
        .data_in  (run),
        .data_out (run_sync)
    );

    itof_sync u_idle_sync (
        .clk      (pclk),
        .rst_n    (presetn),
        .data_in  (stopped),
        .data_out (idle_sync)
    );

    itof_sync u_ack_sync (
        .clk      (pclk),
        .rst_n    (presetn),
        .data_in  (tpl_ack),
        .data_out (ack_sync)
    );

    itof_sync u_count_request_sync (
        .clk      (pclk),
        .rst_n    (presetn),
        .data_in  (count_request),
        .data_out (count_request_sync)
    );

    // CLK_IN_RESET reads 1 from the APB reset until the core clock domain is
    // seen running, and only its rising edge marks a core clock reset.
    wire clk_in_reset = ~clk_running;
    reg  clk_in_reset_before;

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            clk_in_reset_before <= 1'b1;
        end else begin
            clk_in_reset_before <= clk_in_reset;
        end
    end

    wire clk_reset_rise = clk_in_reset & ~clk_in_reset_before;

    // ADDRESS DECODE
    localparam CTRL         = 3'd0;
    localparam STATUS       = 3'd1;
    localparam ROW_LENGTH   = 3'd2;
    localparam FRAME_LENGTH = 3'd3;
    localparam SCALE0       = 3'd4;
    localparam SCALE1       = 3'd5;
    localparam PIXEL_COUNT  = 3'd6;
    localparam FRAME_COUNT  = 3'd7;

    reg         pending;                  // template write waiting for its handshake
    wire        request = apb_psel & ~apb_pready & ~pending;
    wire        write = request & apb_pwrite;
    wire        in_registers = apb_paddr[11:5] == 7'd0;
    wire        in_template = apb_paddr[11:8] == 4'h4;
    wire [2:0]  index = apb_paddr[4:2];
    wire [9:0]  field = apb_pwdata[9:0];

    // TEMPLATE HANDSHAKE STATE
    localparam HANDSHAKE_IDLE    = 2'd0;
    localparam HANDSHAKE_REQUEST = 2'd1;
    localparam HANDSHAKE_RELEASE = 2'd2;

    reg  [1:0] handshake;
    reg        tpl_valid;
    reg        clk_reset_seen;
    wire       tpl_busy = handshake != HANDSHAKE_IDLE;
    wire       locked = enable | tpl_busy;

    // ACCESS CHECKS
    wire setting_enable = apb_pwdata[0] & ~enable;
    wire commit = apb_pwdata[1];
    wire bad_ctrl = commit ? (locked | apb_pwdata[0] | clk_in_reset) : (setting_enable & clk_in_reset);
    wire bad_row = locked | (field == 10'd0) | (field > 10'd640);
    wire bad_frame = locked | (field == 10'd0);

    reg write_error;

    always @(*) begin
        case (index)
            CTRL:         write_error = bad_ctrl;
            ROW_LENGTH:   write_error = bad_row;
            FRAME_LENGTH: write_error = bad_frame;
            SCALE0:       write_error = locked;
            SCALE1:       write_error = locked;
            default:      write_error = 1'b0;
        endcase
    end

    wire count_read = index[2] & index[1];
    wire error = apb_pwrite ? (in_registers ? write_error : (~in_template | locked | clk_in_reset))
                            : (in_registers ? (count_read & clk_in_reset) : ~in_template);
    wire register_write = write & in_registers & ~write_error;
    wire tpl_start = write & in_template & ~error;
    wire commit_start = register_write & (index == CTRL) & commit;

    // READ DATA
    reg [31:0] pixel_copy;
    reg [15:0] frame_copy;
    reg [31:0] read_value;

    always @(*) begin
        case (index)
            CTRL:         read_value = {31'd0, enable};
            STATUS:       read_value = {23'd0, clk_reset_seen, 3'd0, clk_in_reset, tpl_valid, tpl_busy, idle_sync, run_sync};
            ROW_LENGTH:   read_value = {22'd0, row_length};
            FRAME_LENGTH: read_value = {22'd0, frame_length};
            SCALE0:       read_value = {16'd0, scale0};
            SCALE1:       read_value = {16'd0, scale1};
            PIXEL_COUNT:  read_value = pixel_copy;
            FRAME_COUNT:  read_value = {16'd0, frame_copy};
        endcase
    end

    // APB RESPONSE
    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
            pending <= 1'b0;
        end else if (request && !tpl_start) begin
            apb_pready <= 1'b1;
            apb_pslverr <= error;
            apb_prdata <= (apb_pwrite | error | ~in_registers) ? 32'd0 : read_value;
        end else if (request) begin
            pending <= 1'b1;
        end else if (pending && (clk_in_reset || (handshake == HANDSHAKE_RELEASE && !ack_sync))) begin
            apb_pready <= 1'b1;
            apb_pslverr <= clk_in_reset;
            pending <= 1'b0;
        end else if (apb_penable) begin
            apb_pready <= 1'b0;
        end
    end

    // REGISTERS
    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            enable <= 1'b0;
            row_length <= 10'd640;
            frame_length <= 10'd480;
            scale0 <= 16'd0;
            scale1 <= 16'd0;
            clk_reset_seen <= 1'b0;
        end else begin
            if (clk_in_reset) begin
                enable <= 1'b0;
            end else if (register_write && index == CTRL) begin
                enable <= apb_pwdata[0];
            end
            if (register_write && index == ROW_LENGTH) begin
                row_length <= field;
            end
            if (register_write && index == FRAME_LENGTH) begin
                frame_length <= field;
            end
            if (register_write && index == SCALE0) begin
                scale0 <= apb_pwdata[15:0];
            end
            if (register_write && index == SCALE1) begin
                scale1 <= apb_pwdata[15:0];
            end
            if (clk_reset_rise) begin
                clk_reset_seen <= 1'b1;
            end else if (register_write && index == STATUS && apb_pwdata[8]) begin
                clk_reset_seen <= 1'b0;
            end
        end
    end

    // TEMPLATE REQUEST
    // The held command, address and data have no reset and change only
    // while no request is outstanding, so a reset of either domain never
    // hands the core clock a changing word.
    always @(posedge pclk) begin
        if (tpl_start || commit_start) begin
            tpl_hold_commit <= commit_start;
            tpl_hold_address <= apb_paddr[7:2];
            tpl_hold_data <= apb_pwdata;
        end
    end

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            handshake <= HANDSHAKE_IDLE;
            tpl_request <= 1'b0;
            tpl_valid <= 1'b0;
        end else begin
            case (handshake)
                HANDSHAKE_IDLE: begin
                    if (tpl_start || commit_start) begin
                        handshake <= HANDSHAKE_REQUEST;
                        tpl_request <= 1'b1;
                    end
                end
                HANDSHAKE_REQUEST: begin
                    if (ack_sync || clk_in_reset) begin
                        handshake <= HANDSHAKE_RELEASE;
                        tpl_request <= 1'b0;
                    end
                end
                default: begin
                    if (!ack_sync) begin
                        handshake <= HANDSHAKE_IDLE;
                    end
                end
            endcase

            if (clk_in_reset || tpl_start) begin
                tpl_valid <= 1'b0;
            end else if (handshake == HANDSHAKE_RELEASE && !ack_sync && tpl_hold_commit) begin
                tpl_valid <= 1'b1;
            end
        end
    end

    // STATUS COUNT COPIES
    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            count_ack <= 1'b0;
            pixel_copy <= 32'd0;
            frame_copy <= 16'd0;
        end else begin
            if (clk_in_reset) begin
                pixel_copy <= 32'd0;
                frame_copy <= 16'd0;
            end else if (count_request_sync && !count_ack) begin
                pixel_copy <= count_pixels;
                frame_copy <= count_frames;
            end
            count_ack <= count_request_sync;
        end
    end

endmodule
