// Memory BIST of the chinook_acq netlist, started and read back over SPI
`timescale 1ns / 1ps

module bist_gate_tb;

  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS  = 7'h03;
  localparam logic [6:0] ADDR_IRQ_MASK    = 7'h04;
  localparam logic [6:0] ADDR_BIST_CTRL   = 7'h1C;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h1D;
  localparam logic [6:0] ADDR_BIST_CYCLES = 7'h1E;
  localparam logic [31:0] IRQ_BIST_DONE = 32'h2;

  localparam real CORE_PERIOD = 8.5106;
  localparam real ADC_HALF = 10.0;
  localparam real HOST_HALF = 10.0;
  localparam real SPI_HALF = 50.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real BIST_TIMEOUT = 200000.0;

  logic [19:0] adc_data = '0;
  logic        adc_marker = 1'b0;
  logic        adc_clk = 1'b0;
  wire  [15:0] out_data;
  wire         out_clk;
  wire         out_valid;
  wire         out_frame;
  logic        host_clk = 1'b0;
  logic        host_ready = 1'b1;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  wire         irq;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;

  chinook_acq dut (
    .adc_data  (adc_data),
    .adc_marker(adc_marker),
    .adc_clk   (adc_clk),
    .out_data  (out_data),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_frame (out_frame),
    .host_clk  (host_clk),
    .host_ready(host_ready),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .irq       (irq),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  // Clocks
  // adc_clk and host_clk run with phases of their own, unrelated to core_clk.
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(ADC_HALF) adc_clk = ~adc_clk;
  end

  initial begin
    #11.3;
    forever #(HOST_HALF) host_clk = ~host_clk;
  end

  // SPI master, mode 0
  // MOSI changes 10 ns after SCLK falls and MISO is taken on the rising edge. CS_N stays high for
  // at least 100 ns between frames.
  realtime cs_rise = -1000.0;
  realtime last_rise = 0.0;

  task automatic spi_frame(input logic [55:0] bits, input int clocks, output logic [31:0] miso_word);
    miso_word = '0;
    if ($realtime < cs_rise + 100.0) #(cs_rise + 100.0 - $realtime);
    spi_cs_n = 1'b0;
    spi_mosi = bits[clocks-1];
    #(SPI_HALF);
    for (int clock = 0; clock < clocks; clock++) begin
      spi_sclk = 1'b1;
      if (clock >= 24) miso_word = {miso_word[30:0], spi_miso};
      last_rise = $realtime;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      #10;
      if (clock + 1 < clocks) begin
        spi_mosi = bits[clocks-2-clock];
        #(SPI_HALF - 10.0);
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    cs_rise = $realtime;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame({8'h00, 1'b0, address, 8'h00, data}, 48, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b1, address, 8'h00, 40'h0}, 56, data);
  endtask

  realtime irq_rose = -1.0;

  always @(posedge irq) irq_rose = $realtime;

  // Run
  logic [31:0] status;
  logic [31:0] cycles;
  realtime     started;
  realtime     limit;
  bit          cleared;

  initial begin
    #60 rst_n = 1'b0;
    #(RESET_LENGTH) rst_n = 1'b1;
    #100;

    // Both copies are cleared after reset before BIST may start
    cleared = 1'b0;
    for (int poll = 0; poll < 20 && !cleared; poll++) begin
      spi_read(ADDR_STATUS, status);
      cleared = status[0];
    end
    if (!cleared) begin
      $display("BIST ERROR STATUS.CLEAR_DONE never rose");
      $finish;
    end

    spi_write(ADDR_IRQ_MASK, IRQ_BIST_DONE);
    spi_write(ADDR_BIST_CTRL, 32'h1);
    started = last_rise;
    limit = $realtime + BIST_TIMEOUT;
    while (irq !== 1'b1 && $realtime < limit) #1;
    if (irq !== 1'b1) begin
      $display("BIST ERROR irq never rose");
      $finish;
    end

    spi_read(ADDR_BIST_STATUS, status);
    spi_read(ADDR_BIST_CYCLES, cycles);
    $display("BIST STATUS %08h CYCLES %0d ELAPSED %0.1f", status, cycles, (irq_rose - started) / CORE_PERIOD);
    spi_write(ADDR_IRQ_STATUS, IRQ_BIST_DONE);
    #100;
    $display("BIST IRQ_AFTER_CLEAR %b", irq);
    $display("BIST DONE");
    $finish;
  end

endmodule
