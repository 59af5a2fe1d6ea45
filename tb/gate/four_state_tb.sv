// Four-state power-up of chinook_acq: every register starts X, rst_n is held low for its minimum
// length, and the outputs are watched for X and Z from the release on.
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.5106;
  localparam real ADC_PERIOD = 20.0;
  localparam real HOST_PERIOD = 20.0;
  localparam real SCLK_PERIOD = 100.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real RUN_LENGTH = 7000.0;
  localparam logic [31:0] CHIP_ID = 32'h43484B41;

  // The board drives nothing until DRIVEN, so the pins start X as well
  localparam real DRIVEN = 5.0;

  logic [19:0] adc_data = 'x;
  logic        adc_marker = 1'bx;
  logic        adc_clk = 1'bx;
  logic        host_clk = 1'bx;
  logic        host_ready = 1'bx;
  logic        core_clk = 1'bx;
  logic        rst_n = 1'bx;
  logic        test_mode = 1'bx;
  logic        scan_en = 1'bx;
  logic        spi_sclk = 1'bx;
  logic        spi_cs_n = 1'bx;
  logic        spi_mosi = 1'bx;
  wire  [15:0] out_data;
  wire         out_clk;
  wire         out_valid;
  wire         out_frame;
  wire         irq;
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
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .irq       (irq),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  // Clocks, each with its own phase
  initial begin
    #(DRIVEN) core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #(DRIVEN + 3.1) adc_clk = 1'b0;
    forever #(ADC_PERIOD / 2) adc_clk = ~adc_clk;
  end

  initial begin
    #(DRIVEN + 7.3) host_clk = 1'b0;
    forever #(HOST_PERIOD / 2) host_clk = ~host_clk;
  end

  // ADC words change halfway between the edges
  initial begin
    #(DRIVEN) adc_data = $urandom;
    adc_marker = 1'b0;
    @(adc_clk);
    forever begin
      @(adc_clk);
      #(ADC_PERIOD / 4) adc_data = $urandom;
    end
  end

  // Reset and SPI
  real         release_time;
  logic [31:0] read_data;

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [15:0] command;
    command = {1'b1, address, 8'h00};
    data = '0;
    spi_cs_n = 1'b0;
    for (int clock = 0; clock < 56; clock++) begin
      #(SCLK_PERIOD * 0.3) spi_mosi = clock < 16 ? command[15-clock] : 1'b0;
      #(SCLK_PERIOD * 0.2) spi_sclk = 1'b1;
      if (clock >= 24) begin
        data = {data[30:0], spi_miso};
      end
      #(SCLK_PERIOD / 2) spi_sclk = 1'b0;
    end
    #(SCLK_PERIOD / 2) spi_cs_n = 1'b1;
  endtask

  initial begin
    #(DRIVEN);
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    host_ready = 1'b1;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(RESET_LENGTH) rst_n = 1'b1;
    release_time = $realtime;

    #100 spi_read(7'h00, read_data);
    $display("SPI ID %h expected %h", read_data, CHIP_ID);
  end

  // Watch
  // Every output is sampled each nanosecond from the release on. spi_miso may be X while CS_N
  // is high, since it carries no data then, but never Z.
  localparam int OUTPUTS = 6;
  int    samples[OUTPUTS];
  int    unknown[OUTPUTS];
  real   first_unknown[OUTPUTS];
  logic  bad[OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1.0;
    end
    wait (rst_n === 1'b1);
    #0.5;
    while ($realtime < release_time + RUN_LENGTH) begin
      bad[0] = $isunknown(out_valid);
      bad[1] = $isunknown(out_frame);
      bad[2] = $isunknown(out_clk);
      bad[3] = $isunknown(irq);
      bad[4] = $isunknown(out_data);
      bad[5] = spi_cs_n === 1'b0 ? $isunknown(spi_miso) : spi_miso === 1'bz;
      for (int index = 0; index < OUTPUTS; index++) begin
        samples[index]++;
        if (bad[index]) begin
          unknown[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = $realtime - release_time;
          end
        end
      end
      #1;
    end

    $display("OUTPUT out_valid %b %0d %0d %0.1f", out_valid, samples[0], unknown[0], first_unknown[0]);
    $display("OUTPUT out_frame %b %0d %0d %0.1f", out_frame, samples[1], unknown[1], first_unknown[1]);
    $display("OUTPUT out_clk %b %0d %0d %0.1f", out_clk, samples[2], unknown[2], first_unknown[2]);
    $display("OUTPUT irq %b %0d %0d %0.1f", irq, samples[3], unknown[3], first_unknown[3]);
    $display("OUTPUT out_data %b %0d %0d %0.1f", out_data, samples[4], unknown[4], first_unknown[4]);
    $display("OUTPUT spi_miso %b %0d %0d %0.1f", spi_miso, samples[5], unknown[5], first_unknown[5]);
    $display("FOUR STATE DONE");
    $finish;
  end

endmodule
