// Two-port 512x32 macro with its BIST collar and the read capture register at its pins.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clock_enable,
  input  logic        a_read,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_write,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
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

  // Both ports and their BIST clocks share one gated clock, because the Liberty model times DOUT
  // only from CLK and BIST_EN must stay the only selector.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable | bist_en),
    .test_enable(test_mode),
    .gated_clk  (macro_clk)
  );

  // Collar
  logic        collar_access_a;
  logic        collar_access_b;
  logic        collar_write;
  logic        collar_read;
  logic [8:0]  collar_addr;
  logic        collar_data;
  logic        capture_port_b;

  mbist_collar #(
    .ADDR_BITS    (9),
    .DATA_BITS    (32),
    .TWO_PORT     (1'b1),
    .COMPARE_DELAY(2)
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
    .read_data     (a_rdata),
    .access_a      (collar_access_a),
    .access_b      (collar_access_b),
    .write         (collar_write),
    .read          (collar_read),
    .address       (collar_addr),
    .data          (collar_data),
    .capture_port_b(capture_port_b),
    .fail          (bist_fail)
  );

  // Macro
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (a_read),
    .A_WEN      (1'b0),
    .A_REN      (a_read),
    .A_ADDR     (a_addr),
    .A_DIN      (32'd0),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BM       (32'd0),
    .A_BIST_CLK (macro_clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (collar_access_a),
    .A_BIST_WEN (collar_write),
    .A_BIST_REN (collar_read),
    .A_BIST_ADDR(collar_addr),
    .A_BIST_DIN ({32{collar_data}}),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (macro_clk),
    .B_MEN      (b_write),
    .B_WEN      (b_write),
    .B_REN      (1'b0),
    .B_ADDR     (b_addr),
    .B_DIN      (b_wdata),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (macro_clk),
    .B_BIST_EN  (bist_en),
    .B_BIST_MEN (collar_access_b),
    .B_BIST_WEN (collar_write),
    .B_BIST_REN (collar_read),
    .B_BIST_ADDR(collar_addr),
    .B_BIST_DIN ({32{collar_data}}),
    .B_BIST_BM  ({32{1'b1}})
  );

  // Read capture, used by both the update pipeline and the BIST compare. Port B is read only in BIST.
  always_ff @(posedge macro_clk) begin
    a_rdata <= capture_port_b ? b_dout : a_dout;
  end

endmodule
