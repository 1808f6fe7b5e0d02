// One 512x32 calibration macro, written on port 0 and read on port 1.
module itof_sram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output wire [31:0] read_data
);

    // Both chip selects are forced high during shift, so the random
    // contents of the scan chains never reach the macro.
    wire write_select_n = ~write_enable | scan_en;
    wire read_select_n  = ~read_enable | scan_en;

    /* verilator lint_off PINCONNECTEMPTY */
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (read_address),
        .dout1  (read_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
