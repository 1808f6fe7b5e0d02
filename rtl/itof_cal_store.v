// Double-buffered calibration memory with its write, read address and read data registers.
module itof_cal_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        write_valid,      // word in write_data this cycle
    input  wire        write_buffer,
    input  wire [9:0]  write_pixel,
    input  wire [63:0] write_data,

    input  wire        read_valid,       // issue of a pixel this cycle
    input  wire        read_buffer,
    input  wire [9:0]  read_pixel,

    input  wire [1:0]  join_select,      // buffer and bank of the issue three cycles earlier
    output wire [63:0] read_word
);

    // WRITE REGISTERS, ONE SET PER BUFFER
    reg  [1:0]  bank_write [0:1];
    reg  [8:0]  write_address [0:1];
    wire [63:0] buffer_data [0:1];

    genvar b;
    genvar k;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_buffer
            wire load = write_valid & (write_buffer == b[0]);
            wire load_clk;
            reg  [63:0] data;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_write[b] <= 2'b00;
                end else begin
                    bank_write[b] <= {load & write_pixel[0], load & ~write_pixel[0]};
                end
            end

            itof_clock_gate u_write_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (load_clk)
            );

            always @(posedge load_clk) begin
                write_address[b] <= write_pixel[9:1];
                data <= write_data;
            end

            assign buffer_data[b] = data;
        end
    endgenerate

    // READ ADDRESS AND READ DATA PER MACRO
    // Macro k holds the low (even k) or high (odd k) word half of the even
    // (bank 0) or odd (bank 1) pixels of buffer k / 4.
    wire [31:0] macro_word [0:7];

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_macro
            localparam BUFFER = k / 4;
            localparam BANK = (k / 2) % 2;
            localparam HALF = k % 2;

            wire select = read_valid & (read_buffer == BUFFER[0]) & (read_pixel[0] == BANK[0]);
            reg  read_enable;
            reg  data_due;
            reg  [8:0] read_address;
            wire [31:0] macro_data;
            wire capture_clk;
            reg  [31:0] captured;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_enable <= 1'b0;
                    data_due <= 1'b0;
                end else begin
                    read_enable <= select;
                    data_due <= read_enable;
                end
            end

            always @(posedge clk) begin
                if (select) begin
                    read_address <= read_pixel[9:1];
                end
            end

            itof_sram u_sram (
                .clk           (clk),
                .scan_en       (scan_en),
                .write_enable  (bank_write[BUFFER][BANK]),
                .write_address (write_address[BUFFER]),
                .write_data    (buffer_data[BUFFER][32*HALF +: 32]),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (macro_data)
            );

            // Read data settles after the falling edge, so it is caught
            // on the next rising edge and only after a read of this macro.
            itof_clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (data_due),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                captured <= macro_data;
            end

            assign macro_word[k] = captured;
        end
    endgenerate

    assign read_word = {macro_word[{join_select, 1'b1}], macro_word[{join_select, 1'b0}]};

endmodule
