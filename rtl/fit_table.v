// Template table of 64 {slope, value} entries with one read port per evaluator.
module fit_table #(
    parameter EVALUATORS = 2,
    parameter STEP_BITS = 2
) (
    input  wire                         clk,
    input  wire                         scan_en,
    input  wire                         tpl_write,
    input  wire [5:0]                   tpl_addr,
    input  wire [31:0]                  tpl_data,
    input  wire [2:0]                   column,
    input  wire [STEP_BITS-1:0]         step,
    output wire [32*EVALUATORS-1:0]     entries
);

    localparam CYCLES = 8 / EVALUATORS;

    wire [31:0] table_entry [0:63];

    // ENTRY STORAGE
    genvar j;
    generate
        for (j = 0; j < 64; j = j + 1) begin : g_entry
            wire entry_clk;

            itof_clock_gate u_gate (
                .clk         (clk),
                .enable      (tpl_write && tpl_addr == j),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [31:0] stored;

            always @(posedge entry_clk) begin
                stored <= tpl_data;
            end

            assign table_entry[j] = stored;
        end
    endgenerate

    // READ PORTS
    // Evaluator e reads column entry e*CYCLES + step, so each port selects among 8*CYCLES entries.
    genvar e;
    generate
        for (e = 0; e < EVALUATORS; e = e + 1) begin : g_port
            wire [2:0] row = 3'(e * CYCLES) + 3'(step);

            assign entries[32*e +: 32] = table_entry[{row, column}];
        end
    endgenerate

endmodule
