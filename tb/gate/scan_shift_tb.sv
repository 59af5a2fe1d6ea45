// Scan shift of a gate-level netlist, fit_engine or (with CHIP defined) chinook_acq
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef CHIP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 2;
`endif
  parameter int CYCLES = 16;

  // Shift at 25 MHz. Inputs change 4 ns after the rising edge and outputs are strobed 8 ns
  // before the next one, inside the tester's 10 ns on each side.
  localparam real PERIOD = 40.0;
  localparam real APPLY = 4.0;
  localparam real STROBE = 32.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  int                capture = -1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern[CYCLES];
  string             pattern_file;

  always #(PERIOD / 2) clk = ~clk;

`ifdef CHIP
  wire [15:0] out_data;

  chinook_acq dut (
    .adc_data  ({12'd0, scan_in}),
    .adc_marker(1'b0),
    .adc_clk   (1'b0),
    .out_data  (out_data),
    .out_clk   (),
    .out_valid (),
    .out_frame (),
    .host_clk  (1'b0),
    .host_ready(1'b0),
    .core_clk  (clk),
    .rst_n     (rst_n),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .irq       (),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  ()
  );

  assign scan_out = out_data[CHAINS-1:0];
`else
  fit_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .tpl_slot  (1'b0),
    .win_copy  (1'b0),
    .win_valid (1'b0),
    .fit_min   (18'd0),
    .tpl_row   (128'd0),
    .win_sample(96'd0),
    .win_time  (24'd0)
  );
`endif

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file)) begin
      $display("SHIFT ERROR no +patterns file");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    void'($value$plusargs("capture=%d", capture));

    // Test mode is up from the start, so rst_n reaches every flop directly
    repeat (3) @(posedge clk);
    #(APPLY) rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // With +capture=N, scan_en is low through cycle N, so the falling edge inside it and the
      // rising edge that ends it capture, and the bit applied in that cycle is lost.
      #(APPLY) scan_in = pattern[cycle];
      scan_en = cycle != capture;
      #(STROBE - APPLY) $display("SAMPLE %0d %b", cycle, scan_out);
      @(posedge clk);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
