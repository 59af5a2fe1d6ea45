// Single-port 64x64 template macro with its BIST collar. Read data leaves straight from the macro.
module sram_1p_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_access,
  input  logic        bist_port_b,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_fault,
  output logic        bist_fail
);

  // CLK and BIST_CLK share one gated clock and BIST_EN is the only selector
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (read | write | bist_en),
    .test_enable(test_mode),
    .gated_clk  (macro_clk)
  );

  // Collar
  logic        collar_access;
  logic        collar_write;
  logic        collar_read;
  logic [5:0]  collar_addr;
  logic        collar_data;

  // The collar compares the macro output directly, over two cycles, since the 5.5 ns access
  // leaves too little for the whole 64-bit reduction.
  // The two port B outputs of the collar stay open on a single-port macro.
  /* verilator lint_off PINCONNECTEMPTY */
  mbist_collar #(
    .ADDR_BITS    (6),
    .DATA_BITS    (64),
    .TWO_PORT     (1'b0),
    .COMPARE_DELAY(1),
    .SPLIT_COMPARE(1'b1)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cmd_active    (bist_active),
    .cmd_clear     (bist_clear),
    .cmd_access    (bist_access),
    .cmd_port_b    (bist_port_b),
    .cmd_write     (bist_write),
    .cmd_addr      (bist_addr),
    .cmd_data      (bist_data),
    .fault         (bist_fault),
    .read_data     (rdata),
    .access_a      (collar_access),
    .access_b      (),
    .write         (collar_write),
    .read          (collar_read),
    .address       (collar_addr),
    .data          (collar_data),
    .capture_port_b(),
    .fail          (bist_fail)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Macro
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (read | write),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (rdata),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (macro_clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (collar_access),
    .A_BIST_WEN (collar_write),
    .A_BIST_REN (collar_read),
    .A_BIST_ADDR(collar_addr),
    .A_BIST_DIN ({64{collar_data}}),
    .A_BIST_BM  ({64{1'b1}})
  );

endmodule
