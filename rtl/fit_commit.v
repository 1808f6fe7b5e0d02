// Commit pass: streams the table and computes the eight columns' Gram terms and inverse.
module fit_commit (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               tpl_commit,
    output reg                busy,

    // table read
    output wire [5:0]         read_index,
    input  wire [31:0]        read_entry,

    // stream to the template harmonic
    output wire               commit_valid,
    output wire [5:0]         commit_index,
    output wire [15:0]        commit_value,

    // column constants
    input  wire [2:0]         issue_column,
    output wire signed [18:0] issue_sum_value,
    output wire signed [18:0] issue_sum_slope,
    output wire signed [24:0] issue_p,
    output wire signed [24:0] issue_q,
    output wire signed [24:0] issue_r,
    output wire signed [16:0] issue_m11,
    output wire signed [16:0] issue_m12,
    output wire signed [16:0] issue_m22,
    input  wire [2:0]         late_column,
    output wire signed [16:0] late_m11,
    output wire signed [16:0] late_m12,
    input  wire [2:0]         tag_column,
    output wire [4:0]         tag_exponent
);

    localparam S_IDLE   = 4'd0;
    localparam S_STREAM = 4'd1;
    localparam S_LOAD   = 4'd2;
    localparam S_RUN    = 4'd3;
    localparam S_TAKE   = 4'd4;
    localparam S_NORM   = 4'd5;
    localparam S_DIV    = 4'd6;
    localparam S_SHIFT  = 4'd7;
    localparam S_STORE  = 4'd8;

    localparam OP_VV     = 4'd0;
    localparam OP_VV_SUB = 4'd1;
    localparam OP_VS     = 4'd2;
    localparam OP_VS_SUB = 4'd3;
    localparam OP_SS     = 4'd4;
    localparam OP_SS_SUB = 4'd5;
    localparam OP_DET    = 4'd6;
    localparam OP_DET_SUB = 4'd7;
    localparam OP_M11    = 4'd8;
    localparam OP_M12    = 4'd9;
    localparam OP_M22    = 4'd10;

    // SEQUENCER STATE
    reg [3:0] state;
    reg [3:0] op;
    reg [2:0] column;
    reg [2:0] row;
    reg [5:0] count;
    reg       degenerate;

    // SERIAL DATAPATH
    reg signed [51:0] acc;
    reg signed [51:0] mac_a;
    reg        [24:0] mac_b;
    reg        [4:0]  mac_last;
    reg        [16:0] remainder;
    reg        [15:0] quotient;
    reg        [5:0]  det_length;

    // COLUMN UNDER WORK
    // The pass keeps no copy of its column: it reads the column's own registers through the issue port,
    // which the fit loop does not use while the engine is disabled for a commit.
    wire [168:0]       column_word [0:7];
    wire [168:0]       work_word = column_word[busy ? column : issue_column];
    wire signed [18:0] sum_value = work_word[18:0];
    wire signed [18:0] sum_slope = work_word[37:19];
    wire signed [24:0] p = work_word[62:38];
    wire signed [24:0] q = work_word[87:63];
    wire signed [24:0] r = work_word[112:88];

    wire signed [15:0] entry_value = read_entry[15:0];
    wire signed [15:0] entry_slope = read_entry[31:16];

    assign read_index = (state == S_STREAM) ? {count[5:0]} : {row, column};
    assign commit_valid = (state == S_STREAM);
    assign commit_index = count[5:0];
    assign commit_value = read_entry[15:0];

    // SIZE OF THE GRAM TERMS
    wire [24:0] p_abs = p[24] ? -p : p;
    wire [24:0] q_abs = q[24] ? -q : q;
    wire [24:0] r_abs = r[24] ? -r : r;
    wire [24:0] size_bits = p_abs | q_abs | r_abs;
    reg  [4:0]  size;
    integer i;

    always @(*) begin
        size = 5'd0;
        for (i = 0; i < 25; i = i + 1) begin
            if (size_bits[i]) begin
                size = i[4:0] + 5'd1;
            end
        end
    end

    wire signed [6:0] exponent_full = $signed({1'b0, det_length}) - $signed({2'b00, size}) - 7'sd5;
    wire              exponent_low = exponent_full < 7'sd1;

    // MAC OPERANDS
    reg signed [51:0] load_a;
    reg        [24:0] load_b;
    reg        [4:0]  load_last;
    reg               load_clear;

    always @(*) begin
        load_a = 52'sd0;
        load_b = 25'd0;
        load_last = 5'd15;
        load_clear = 1'b0;
        case (op)
            OP_VV: begin
                load_a = {{33{entry_value[15]}}, entry_value, 3'b000};
                load_b = {{9{entry_value[15]}}, entry_value};
                load_clear = (row == 3'd0);
            end
            OP_VS: begin
                load_a = {{33{entry_value[15]}}, entry_value, 3'b000};
                load_b = {{9{entry_slope[15]}}, entry_slope};
                load_clear = (row == 3'd0);
            end
            OP_SS: begin
                load_a = {{33{entry_slope[15]}}, entry_slope, 3'b000};
                load_b = {{9{entry_slope[15]}}, entry_slope};
                load_clear = (row == 3'd0);
            end
            OP_VV_SUB: begin
                load_a = -{{33{sum_value[18]}}, sum_value};
                load_b = {{6{sum_value[18]}}, sum_value};
                load_last = 5'd18;
            end
            OP_VS_SUB: begin
                load_a = -{{33{sum_value[18]}}, sum_value};
                load_b = {{6{sum_slope[18]}}, sum_slope};
                load_last = 5'd18;
            end
            OP_SS_SUB: begin
                load_a = -{{33{sum_slope[18]}}, sum_slope};
                load_b = {{6{sum_slope[18]}}, sum_slope};
                load_last = 5'd18;
            end
            OP_DET: begin
                load_a = {{27{p[24]}}, p};
                load_b = r;
                load_last = 5'd24;
                load_clear = 1'b1;
            end
            OP_DET_SUB: begin
                load_a = -{{27{q[24]}}, q};
                load_b = q;
                load_last = 5'd24;
            end
            OP_M11: begin
                load_a = {{27{r[24]}}, r};
                load_b = {9'd0, quotient};
                load_last = 5'd16;
                load_clear = 1'b1;
            end
            OP_M12: begin
                load_a = {{27{q[24]}}, q};
                load_b = {9'd0, quotient};
                load_last = 5'd16;
                load_clear = 1'b1;
            end
            default: begin
                load_a = {{27{p[24]}}, p};
                load_b = {9'd0, quotient};
                load_last = 5'd16;
                load_clear = 1'b1;
            end
        endcase
    end

    wire signed [51:0] acc_base = load_clear ? 52'sd0 : acc;
    wire               last_bit = (count[4:0] == mac_last);
    wire signed [51:0] mac_term = last_bit ? -mac_a : mac_a;
    wire signed [24:0] gram = acc[35:11];
    wire [16:0]        divisor_gap = remainder - {1'b0, acc[49:34]};
    wire               unusable = degenerate || exponent_low;

    // SEQUENCER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            op <= OP_VV;
            column <= 3'd0;
            row <= 3'd0;
            count <= 6'd0;
            busy <= 1'b0;
            degenerate <= 1'b0;
        end else begin
            case (state)
                S_IDLE: begin
                    count <= 6'd0;
                    if (tpl_commit) begin
                        state <= S_STREAM;
                        busy <= 1'b1;
                    end
                end
                S_STREAM: begin
                    count <= count + 6'd1;
                    if (count == 6'd63) begin
                        state <= S_LOAD;
                        op <= OP_VV;
                        column <= 3'd0;
                        row <= 3'd0;
                    end
                end
                S_LOAD: begin
                    state <= S_RUN;
                    count <= 6'd0;
                end
                S_RUN: begin
                    count <= count + 6'd1;
                    if (last_bit) begin
                        state <= S_TAKE;
                    end
                end
                S_TAKE: begin
                    case (op)
                        OP_VV, OP_VS, OP_SS: begin
                            row <= row + 3'd1;
                            if (row == 3'd7) begin
                                op <= op + 4'd1;
                            end
                            state <= S_LOAD;
                        end
                        OP_DET_SUB: begin
                            count <= 6'd0;
                            if (acc > 52'sd0) begin
                                state <= S_NORM;
                            end else begin
                                degenerate <= 1'b1;
                                state <= S_STORE;
                            end
                        end
                        OP_M11, OP_M12, OP_M22: begin
                            count <= {1'b0, size} - 6'd1;
                            state <= S_SHIFT;
                        end
                        default: begin
                            op <= op + 4'd1;
                            state <= S_LOAD;
                        end
                    endcase
                end
                S_NORM: begin
                    if (acc[49]) begin
                        state <= S_DIV;
                        count <= 6'd0;
                    end
                end
                S_DIV: begin
                    count <= count + 6'd1;
                    if (count == 6'd15) begin
                        op <= OP_M11;
                        state <= S_LOAD;
                    end
                end
                S_SHIFT: begin
                    count <= count - 6'd1;
                    if (count == 6'd0) begin
                        op <= op + 4'd1;
                        state <= (op == OP_M22) ? S_STORE : S_LOAD;
                    end
                end
                default: begin
                    column <= column + 3'd1;
                    op <= OP_VV;
                    row <= 3'd0;
                    degenerate <= 1'b0;
                    if (column == 3'd7) begin
                        state <= S_IDLE;
                        busy <= 1'b0;
                    end else begin
                        state <= S_LOAD;
                    end
                end
            endcase
        end
    end

    // DATAPATH
    always @(posedge clk) begin
        case (state)
            S_LOAD: begin
                acc <= acc_base;
                mac_a <= load_a;
                mac_b <= load_b;
                mac_last <= load_last;
            end
            S_RUN: begin
                if (mac_b[0]) begin
                    acc <= acc + mac_term;
                end
                mac_a <= mac_a <<< 1;
                mac_b <= mac_b >> 1;
            end
            S_TAKE: begin
                if (op == OP_DET_SUB) begin
                    det_length <= 6'd50;
                    remainder <= 17'h08000;
                    quotient <= 16'd0;
                end
            end
            S_NORM: begin
                if (!acc[49]) begin
                    acc <= acc <<< 1;
                    det_length <= det_length - 6'd1;
                end
            end
            S_DIV: begin
                if (!divisor_gap[16]) begin
                    remainder <= {divisor_gap[15:0], 1'b0};
                    quotient <= {quotient[14:0], 1'b1};
                end else begin
                    remainder <= {remainder[15:0], 1'b0};
                    quotient <= {quotient[14:0], 1'b0};
                end
            end
            S_SHIFT: begin
                if (count != 6'd0) begin
                    acc <= acc >>> 1;
                end
            end
            default: ;
        endcase
    end

    // COLUMN REGISTERS
    // Word per column: {exponent, m22, m12, m11, r, q, p, sum_slope, sum_value}. Each step of the pass
    // rewrites the column's word with one field changed.
    wire [18:0] entry_value_wide = {{3{entry_value[15]}}, entry_value};
    wire [18:0] entry_slope_wide = {{3{entry_slope[15]}}, entry_slope};
    wire        load_sum = state == S_LOAD && (op == OP_VV || op == OP_VS);
    wire        take_gram = state == S_TAKE && (op == OP_VV_SUB || op == OP_VS_SUB || op == OP_SS_SUB);
    wire        take_inverse = state == S_SHIFT && count == 6'd0;
    wire        column_write = load_sum || take_gram || take_inverse || state == S_STORE;
    reg  [168:0] next_word;

    always @(*) begin
        next_word = work_word;
        if (state == S_LOAD && op == OP_VV) begin
            next_word[18:0] = (row == 3'd0 ? 19'd0 : work_word[18:0]) + entry_value_wide;
        end
        if (state == S_LOAD && op == OP_VS) begin
            next_word[37:19] = (row == 3'd0 ? 19'd0 : work_word[37:19]) + entry_slope_wide;
        end
        if (take_gram && op == OP_VV_SUB) begin
            next_word[62:38] = gram;
        end
        if (take_gram && op == OP_VS_SUB) begin
            next_word[87:63] = gram;
        end
        if (take_gram && op == OP_SS_SUB) begin
            next_word[112:88] = gram;
        end
        if (take_inverse && op == OP_M11) begin
            next_word[129:113] = acc[16:0];
        end
        if (take_inverse && op == OP_M12) begin
            next_word[146:130] = acc[16:0];
        end
        if (take_inverse && op == OP_M22) begin
            next_word[163:147] = acc[16:0];
        end
        if (state == S_STORE) begin
            next_word[168:164] = unusable ? 5'd0 : exponent_full[4:0];
            if (unusable) begin
                next_word[163:113] = 51'd0;
            end
        end
    end

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_column
            wire        column_clk;
            reg [168:0] stored;

            itof_clock_gate u_gate (
                .clk         (clk),
                .enable      (column_write && column == c),
                .test_enable (scan_en),
                .gated_clk   (column_clk)
            );

            always @(posedge column_clk) begin
                stored <= next_word;
            end

            assign column_word[c] = stored;
        end
    endgenerate

    wire [163:0] issue_word = work_word[163:0];

    assign issue_sum_value = issue_word[18:0];
    assign issue_sum_slope = issue_word[37:19];
    assign issue_p = issue_word[62:38];
    assign issue_q = issue_word[87:63];
    assign issue_r = issue_word[112:88];
    assign issue_m11 = issue_word[129:113];
    assign issue_m12 = issue_word[146:130];
    assign issue_m22 = issue_word[163:147];
    assign late_m11 = column_word[late_column][129:113];
    assign late_m12 = column_word[late_column][146:130];
    assign tag_exponent = column_word[tag_column][168:164];

endmodule
