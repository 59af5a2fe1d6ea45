// Test clock selection and the reset of every clock domain.
// In test mode core_clk drives every domain and the pad reset reaches every flop directly, so
// scan controls them all. The ADC domain also resets while FE_RST is set, and the host domain
// takes OUT_RST as a synchronous level. The SPI shift logic resets while CS_N is high.
module clock_reset (
  input  logic core_clk,
  input  logic adc_clk_in,
  input  logic host_clk_in,
  input  logic spi_sclk_in,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic spi_cs_n,
  input  logic fe_rst,
  input  logic out_rst,
  output logic adc_clk,
  output logic host_clk,
  output logic spi_clk,
  output logic core_rst_n,
  output logic adc_rst_n,
  output logic host_rst_n,
  output logic host_out_rst,
  output logic core_out_clear,
  output logic spi_rst_n,
  output logic spi_frame_rst_n
);

  // Test clock muxes
  clock_mux u_adc_clock_mux (
    .clk_0  (adc_clk_in),
    .clk_1  (core_clk),
    .select (test_mode),
    .clk_out(adc_clk)
  );

  clock_mux u_host_clock_mux (
    .clk_0  (host_clk_in),
    .clk_1  (core_clk),
    .select (test_mode),
    .clk_out(host_clk)
  );

  clock_mux u_spi_clock_mux (
    .clk_0  (spi_sclk_in),
    .clk_1  (core_clk),
    .select (test_mode),
    .clk_out(spi_clk)
  );

  // Core domain
  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (rst_n_in),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // ADC domain, also held by FE_RST
  logic fe_hold;
  logic adc_request_n;

  assign fe_hold = fe_rst & ~test_mode;
  assign adc_request_n = rst_n_in & ~fe_hold;

  reset_sync u_adc_reset (
    .clk      (adc_clk),
    .rst_in_n (adc_request_n),
    .test_mode(test_mode),
    .rst_out_n(adc_rst_n)
  );

  // Host domain
  reset_sync u_host_reset (
    .clk      (host_clk),
    .rst_in_n (rst_n_in),
    .test_mode(test_mode),
    .rst_out_n(host_rst_n)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_out_reset_sync (
    .clk  (host_clk),
    .rst_n(host_rst_n),
    .d    (out_rst),
    .q    (host_out_rst)
  );

  // The core side of the output FIFOs stays cleared until the host side has left its reset.
  // Otherwise the host side, which flushes its FIFOs while it is reset, would also discard
  // records written in the first cycles after OUT_RST is cleared.
  logic host_out_rst_seen;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_out_reset_return (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (host_out_rst),
    .q    (host_out_rst_seen)
  );

  assign core_out_clear = out_rst | host_out_rst_seen;

  // SPI domain
  // SCLK runs only in a frame, so a synchroniser would release on the command bits. The shift
  // logic is released by the CS_N fall instead, and the command handshake by the pad reset.
  assign spi_rst_n = rst_n_in;
  assign spi_frame_rst_n = rst_n_in & (test_mode | ~spi_cs_n);

endmodule
