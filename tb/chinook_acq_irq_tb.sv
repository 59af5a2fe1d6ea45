// Chinook-ACQ release 1.2 bench: IRQ_STATUS.WIN_DROP, IRQ_MASK bit 3 and REVISION at the pins
`timescale 1ns / 1ps

module chinook_acq_irq_tb;

  // Register map
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS  = 7'h03;
  localparam logic [6:0] ADDR_IRQ_MASK    = 7'h04;
  localparam logic [6:0] ADDR_FIT_MIN     = 7'h07;
  localparam logic [6:0] ADDR_FRAME_LEN   = 7'h08;
  localparam logic [6:0] ADDR_TPL_ROW0    = 7'h0A;
  localparam logic [6:0] ADDR_TPL_WRITE   = 7'h0E;
  localparam logic [6:0] ADDR_WIN_COUNT   = 7'h10;
  localparam logic [6:0] ADDR_WIN_DROP    = 7'h11;
  localparam logic [6:0] ADDR_FIFO_OVF    = 7'h12;
  localparam logic [6:0] ADDR_REC_DROP    = 7'h13;
  localparam logic [6:0] ADDR_HIST_DROP   = 7'h14;
  localparam logic [6:0] ADDR_FRAME_OVR   = 7'h15;
  localparam logic [6:0] ADDR_LAT_MAX     = 7'h18;
  localparam logic [6:0] ADDR_REVISION    = 7'h1A;
  localparam logic [6:0] ADDR_BIST_CTRL   = 7'h1C;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h1D;
  localparam logic [6:0] ADDR_BIST_CYCLES = 7'h1E;

  localparam logic [31:0] REVISION = 32'h0000_0102;
  localparam logic [31:0] CTRL_ACQ_EN = 32'h1;
  localparam logic [31:0] CTRL_FE_RST = 32'h2;
  localparam logic [31:0] CTRL_OUT_RST = 32'h4;
  localparam logic [31:0] IRQ_FRAME_READY = 32'h1;
  localparam logic [31:0] IRQ_DROP = 32'h4;
  localparam logic [31:0] IRQ_WIN_DROP = 32'h8;
  localparam logic [31:0] IRQ_RELEASE_1_1 = 32'h7;

  localparam int ERROR_PRINT_LIMIT = 30;

  // Pins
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .irq       (irq),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  // Run settings
  real   core_period = 8.5106;
  string test_name = "bits";
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // Clocks
  localparam real ADC_HALF = 10.0;
  localparam real ADC_OFFSET = 3.7;
  localparam real HOST_HALF = 10.0;
  localparam real HOST_OFFSET = 11.3;
  localparam real SPI_HALF = 50.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(HOST_OFFSET);
    forever begin
      host_clk = ~host_clk;
      #(HOST_HALF);
    end
  end

  // ADC source
  // Word k is held from 2.5 ns before to 2.5 ns after edge k of adc_clk.
  logic [20:0] adc_queue [$];
  longint      adc_pop_index = 0;

  function automatic realtime adc_edge_time(longint index);
    return ADC_OFFSET + ADC_HALF * index;
  endfunction

  function automatic longint adc_next_index();
    return adc_pop_index + adc_queue.size();
  endfunction

  // Between queued words the ADC rests at adc_rest, with up to 3 LSB of noise when adc_noisy is set
  int          adc_rest = 0;
  bit          adc_noisy = 1'b0;
  int unsigned noise_state = 32'h2545_F491;

  function automatic logic [20:0] rest_word();
    int first = adc_rest;
    int second = adc_rest;
    if (adc_noisy) begin
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      first += int'(noise_state[1:0]);
      second += int'(noise_state[9:8]);
    end
    return {1'b0, 10'(second), 10'(first)};
  endfunction

  initial begin
    logic [20:0] word;
    #(ADC_OFFSET - 2.5);
    forever begin
      word = (adc_queue.size() > 0) ? adc_queue.pop_front() : rest_word();
      {adc_marker, adc_data} = word;
      adc_pop_index++;
      #2.5;
      adc_clk = ~adc_clk;
      #2.5;
      {adc_marker, adc_data} = 21'h15_5555;
      #(ADC_HALF - 5.0);
    end
  end

  task automatic queue_idle(int words);
    repeat (words) adc_queue.push_back('0);
  endtask

  task automatic queue_marker();
    adc_queue.push_back({1'b1, 20'h0});
  endtask

  // One pulse in eight words: a neighbour of 40, the peak and a neighbour of 40 over a zero
  // baseline, so the template row of phase 32 fits it as one ion.
  task automatic queue_pulse(int height, bit odd);
    int samples [16];
    int start = odd ? 1 : 2;
    foreach (samples[i]) samples[i] = 0;
    samples[start] = 40;
    samples[start + 1] = height;
    samples[start + 2] = 40;
    for (int i = 0; i < 8; i++) adc_queue.push_back({1'b0, 10'(samples[2 * i + 1]), 10'(samples[2 * i])});
  endtask

  // Three windows 8 words (9.4 core cycles) apart: the engines take the first two and the third
  // finds both busy, so it is dropped.
  localparam int BURST_WINDOWS = 3;

  task automatic queue_drop_burst();
    for (int i = 0; i < BURST_WINDOWS; i++) queue_pulse(300 + 20 * i, 1'b0);
  endtask

  task automatic wait_adc_drained();
    while (adc_queue.size() > 0) #100;
    #1000;
  endtask

  // SPI master, mode 0
  // One process shifts every frame, as in the chip bench, to keep the Verilator build short.
  realtime     spi_cs_rise = -1000.0;
  realtime     spi_last_rise = 0.0;
  logic [55:0] spi_bits;
  int          spi_clocks;
  logic [31:0] spi_miso_word;
  bit          spi_busy = 1'b0;

  task automatic spi_frame(input logic [55:0] bits, input int clocks, output logic [31:0] miso_word);
    wait (!spi_busy);
    spi_bits = bits;
    spi_clocks = clocks;
    spi_busy = 1'b1;
    wait (!spi_busy);
    miso_word = spi_miso_word;
  endtask

  initial forever begin
    wait (spi_busy);
    shift_frame(spi_bits, spi_clocks, spi_miso_word);
    spi_busy = 1'b0;
  end

  task automatic shift_frame(input logic [55:0] bits, input int clocks, output logic [31:0] miso_word);
    miso_word = '0;
    if ($realtime < spi_cs_rise + 100.0) #(spi_cs_rise + 100.0 - $realtime);
    spi_cs_n = 1'b0;
    spi_mosi = bits[clocks - 1];
    #(SPI_HALF);
    for (int i = 0; i < clocks; i++) begin
      spi_sclk = 1'b1;
      if (i >= 24) miso_word = {miso_word[30:0], spi_miso};
      spi_last_rise = $realtime;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      #10;
      if (i + 1 < clocks) begin
        spi_mosi = bits[clocks - 2 - i];
        #(SPI_HALF - 10.0);
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise = $realtime;
  endtask

  // The last rising SCLK edge of a write frame comes 4750 ns after its start
  localparam real WRITE_LAST_RISE = SPI_HALF + 2.0 * SPI_HALF * 47;

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame({8'h00, 1'b0, address, 8'h00, data}, 48, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b1, address, 8'h00, 40'h0}, 56, data);
  endtask

  // Frames with any command word, low byte included
  task automatic spi_command_write(input logic [15:0] command, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame({8'h00, command, data}, 48, unused);
  endtask

  task automatic spi_command_read(input logic [15:0] command, output logic [31:0] data);
    spi_frame({command, 40'h0}, 56, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  // irq edges
  realtime irq_rose = -1.0;
  realtime irq_fell = -1.0;
  int      irq_rises = 0;
  int      irq_falls = 0;

  always @(posedge irq) begin
    irq_rose = $realtime;
    irq_rises++;
  end

  always @(negedge irq) begin
    irq_fell = $realtime;
    irq_falls++;
  end

  // A write takes effect within 6 core cycles of its last SCLK rise, and irq follows one cycle later
  task automatic expect_irq_after_write(logic level, string what);
    realtime limit = spi_last_rise + 7.0 * core_period + 0.5;
    while (irq !== level && $realtime < limit) #0.5;
    if (irq !== level) fail($sformatf("irq %b, expected %b within 7 core cycles of %s", irq, level, what));
    #(core_period);
    if (irq !== level) fail($sformatf("irq did not stay %b after %s", level, what));
  endtask

  task automatic expect_irq(logic level, string what);
    if (irq !== level) fail($sformatf("irq %b, expected %b %s", irq, level, what));
  endtask

  // Chip set-up
  localparam int SIMPLE_FIT_MIN = 150;

  task automatic wait_clear_done();
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      spi_read(ADDR_STATUS, status);
      if (status[0]) return;
    end
    fail("STATUS.CLEAR_DONE never rose");
  endtask

  // The row of phase 32 holds only the centre tap and a reciprocal of 16384, so each pulse gives
  // one ion, and FRAME_LEN 0xFFFF keeps the copies from swapping.
  task automatic setup_chip();
    logic [127:0] row = {16'd16384, 112'h0};
    row[3 * 14 +: 14] = 14'd4096;
    wait_clear_done();
    spi_write(ADDR_FIT_MIN, SIMPLE_FIT_MIN);
    spi_write(ADDR_FRAME_LEN, 32'hFFFF);
    for (int i = 0; i < 4; i++) spi_write(ADDR_TPL_ROW0 + 7'(i), row[32 * i +: 32]);
    spi_write(ADDR_TPL_WRITE, 32'd32);
  endtask

  // One dropped window after a marker, which must count exactly one drop
  task automatic provoke_window_drop();
    logic [31:0] drops_then;
    logic [31:0] drops_now;
    spi_read(ADDR_WIN_DROP, drops_then);
    queue_marker();
    queue_idle(10);
    queue_drop_burst();
    queue_idle(40);
    wait_adc_drained();
    spi_read(ADDR_WIN_DROP, drops_now);
    if (drops_now != drops_then + 1)
      fail($sformatf("WIN_DROP went from %0d to %0d after a burst of three windows", drops_then, drops_now));
  endtask

  // Counters that set IRQ_STATUS.DROP
  localparam int DROP_COUNTERS = 5;
  localparam logic [6:0] DROP_ADDRESSES [DROP_COUNTERS] = '{ADDR_WIN_DROP, ADDR_FIFO_OVF, ADDR_REC_DROP,
                                                            ADDR_HIST_DROP, ADDR_FRAME_OVR};
  localparam string DROP_NAMES [DROP_COUNTERS] = '{"WIN_DROP", "FIFO_OVF", "REC_DROP", "HIST_DROP", "FRAME_OVR"};

  task automatic read_drop_counters(output logic [31:0] values [DROP_COUNTERS]);
    for (int i = 0; i < DROP_COUNTERS; i++) spi_read(DROP_ADDRESSES[i], values[i]);
  endtask

  // Exactly the named counter has risen since the first read
  task automatic expect_only_counter(input logic [31:0] counts_then [DROP_COUNTERS], input int index);
    logic [31:0] counts_now [DROP_COUNTERS];
    read_drop_counters(counts_now);
    for (int i = 0; i < DROP_COUNTERS; i++) begin
      if (i == index && counts_now[i] <= counts_then[i])
        fail($sformatf("%s did not rise (%0d)", DROP_NAMES[i], counts_now[i]));
      if (i != index && counts_now[i] != counts_then[i])
        fail($sformatf("%s moved from %0d to %0d while provoking %s", DROP_NAMES[i], counts_then[i], counts_now[i],
                       DROP_NAMES[index]));
    end
  endtask


  // Runs

  // Register fields, set, clear, hold, mask and the resets
  task automatic run_bits();
    logic [31:0] resets [3] = '{CTRL_FE_RST, CTRL_OUT_RST, CTRL_FE_RST | CTRL_OUT_RST};
    logic [31:0] masks [3] = '{IRQ_DROP, IRQ_WIN_DROP, IRQ_DROP | IRQ_WIN_DROP};
    logic [6:0]  unlisted [5] = '{7'h19, 7'h1B, 7'h3A, 7'h5A, 7'h7A};
    logic [31:0] drops;
    int rises;
    int falls;

    setup_chip();

    // Reset values, field widths and the addresses around REVISION
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after reset");
    expect_register(ADDR_REVISION, REVISION, "REVISION");
    foreach (unlisted[i]) expect_register(unlisted[i], 32'h0, $sformatf("unlisted address 0x%02h", unlisted[i]));
    spi_write(ADDR_IRQ_MASK, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_MASK, 32'hF, "IRQ_MASK after writing all ones");
    spi_write(ADDR_IRQ_MASK, 32'h0);
    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after writing 0");
    spi_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing all ones");

    // A drop with IRQ_MASK 0 sets DROP and WIN_DROP and leaves irq low
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);
    rises = irq_rises;
    provoke_window_drop();
    expect_register(ADDR_IRQ_STATUS, IRQ_DROP | IRQ_WIN_DROP, "IRQ_STATUS after a window drop");
    if (irq_rises != rises || irq !== 1'b0) fail("irq rose with IRQ_MASK 0");

    // A drop with both bits set is counted and leaves them as they are
    provoke_window_drop();
    expect_register(ADDR_IRQ_STATUS, IRQ_DROP | IRQ_WIN_DROP, "IRQ_STATUS after a second drop");

    // Writes of 0, of the other bits, to REVISION and to the counter leave WIN_DROP set
    spi_write(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, IRQ_DROP | IRQ_WIN_DROP, "IRQ_STATUS after writing 0");
    spi_write(ADDR_REVISION, 32'hFFFF_FFFF);
    expect_register(ADDR_REVISION, REVISION, "REVISION after writing all ones");
    expect_register(ADDR_IRQ_STATUS, IRQ_DROP | IRQ_WIN_DROP, "IRQ_STATUS after writing all ones to REVISION");
    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after writing all ones to REVISION");
    spi_write(ADDR_IRQ_STATUS, 32'hFFFF_FFF7);
    expect_register(ADDR_IRQ_STATUS, IRQ_WIN_DROP, "IRQ_STATUS after writing 1 to every bit but 3");
    spi_write(ADDR_WIN_DROP, 32'h0);
    expect_register(ADDR_WIN_DROP, 32'h0, "WIN_DROP after a clear");
    expect_register(ADDR_IRQ_STATUS, IRQ_WIN_DROP, "IRQ_STATUS after WIN_DROP was cleared");

    // A masked WIN_DROP stays set, and unmasking it raises irq with no new drop
    spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
    expect_irq_after_write(1'b1, "IRQ_MASK 0x8 with WIN_DROP set");
    $display("bits: irq rose %0.1f ns after the last SCLK rise of the IRQ_MASK write", irq_rose - spi_last_rise);
    spi_write(ADDR_IRQ_MASK, 32'h0);
    expect_irq_after_write(1'b0, "IRQ_MASK 0 with WIN_DROP set");
    expect_register(ADDR_IRQ_STATUS, IRQ_WIN_DROP, "IRQ_STATUS after masking WIN_DROP");
    spi_write(ADDR_IRQ_MASK, IRQ_RELEASE_1_1);
    #(8.0 * core_period);
    expect_irq(1'b0, "with IRQ_MASK 0x7 and only WIN_DROP set");

    // irq through mask bit 3 alone: a clear of bits 0 to 2 keeps it, a clear of bit 3 lowers it
    spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
    expect_irq_after_write(1'b1, "IRQ_MASK 0x8 again");
    spi_write(ADDR_IRQ_STATUS, IRQ_RELEASE_1_1);
    #(8.0 * core_period);
    expect_irq(1'b1, "after writing 0x7 to IRQ_STATUS with IRQ_MASK 0x8");
    spi_write(ADDR_IRQ_STATUS, IRQ_WIN_DROP);
    expect_irq_after_write(1'b0, "clearing WIN_DROP");
    $display("bits: irq fell %0.1f ns after the last SCLK rise of the IRQ_STATUS write", irq_fell - spi_last_rise);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing WIN_DROP");

    // Bits 2 and 3 clear one at a time, and irq follows whichever is unmasked
    foreach (masks[i]) begin
      string mask = $sformatf("IRQ_MASK 0x%0h", masks[i]);
      spi_write(ADDR_IRQ_MASK, masks[i]);
      provoke_window_drop();
      expect_irq(1'b1, {"after a drop with ", mask});
      expect_register(ADDR_IRQ_STATUS, IRQ_DROP | IRQ_WIN_DROP, {"IRQ_STATUS after a drop with ", mask});
      falls = irq_falls;
      spi_write(ADDR_IRQ_STATUS, IRQ_DROP);
      #(8.0 * core_period);
      expect_irq(masks[i][3], {"after clearing DROP with ", mask});
      if (masks[i][3] && irq_falls != falls) fail({"irq fell when DROP was cleared with ", mask});
      expect_register(ADDR_IRQ_STATUS, IRQ_WIN_DROP, {"IRQ_STATUS after clearing DROP with ", mask});
      spi_write(ADDR_IRQ_STATUS, IRQ_WIN_DROP);
      expect_irq_after_write(1'b0, {"clearing WIN_DROP with ", mask});
    end
    spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
    provoke_window_drop();
    spi_write(ADDR_IRQ_STATUS, IRQ_WIN_DROP);
    expect_irq_after_write(1'b0, "clearing WIN_DROP with DROP still set");
    expect_register(ADDR_IRQ_STATUS, IRQ_DROP, "IRQ_STATUS with DROP alone");
    spi_write(ADDR_IRQ_STATUS, IRQ_DROP);

    // A host that writes all ones to IRQ_MASK and clears only DROP leaves irq high
    spi_write(ADDR_IRQ_MASK, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_MASK, 32'hF, "IRQ_MASK after writing all ones");
    provoke_window_drop();
    spi_write(ADDR_IRQ_STATUS, IRQ_DROP);
    #(8.0 * core_period);
    expect_irq(1'b1, "after clearing DROP alone with IRQ_MASK all ones");
    spi_write(ADDR_IRQ_STATUS, IRQ_WIN_DROP);
    expect_irq_after_write(1'b0, "clearing WIN_DROP with IRQ_MASK all ones");

    // FE_RST and OUT_RST keep bit 3, mask bit 3, the WIN_DROP counter and irq
    spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
    provoke_window_drop();
    spi_write(ADDR_IRQ_STATUS, IRQ_DROP);
    spi_read(ADDR_WIN_DROP, drops);
    foreach (resets[i]) begin
      string control = $sformatf("CTRL 0x%0h", CTRL_ACQ_EN | resets[i]);
      spi_write(ADDR_CTRL, CTRL_ACQ_EN | resets[i]);
      #(8.0 * core_period);
      expect_irq(1'b1, {"with ", control});
      expect_register(ADDR_IRQ_STATUS, IRQ_WIN_DROP, {"IRQ_STATUS with ", control});
      expect_register(ADDR_IRQ_MASK, IRQ_WIN_DROP, {"IRQ_MASK with ", control});
      expect_register(ADDR_WIN_DROP, drops, {"WIN_DROP with ", control});
      spi_write(ADDR_CTRL, CTRL_ACQ_EN);
      expect_register(ADDR_IRQ_STATUS, IRQ_WIN_DROP, {"IRQ_STATUS after ", control});
      expect_irq(1'b1, {"after ", control});
    end

    // rst_n clears bit 3 and mask bit 3, and irq falls with it
    spi_write(ADDR_IRQ_MASK, 32'hF);
    expect_register(ADDR_IRQ_MASK, 32'hF, "IRQ_MASK before rst_n");
    expect_irq(1'b1, "before rst_n");
    rst_n = 1'b0;
    #1;
    expect_irq(1'b0, "1 ns after rst_n fell");
    #99;
    rst_n = 1'b1;
    #100;
    rises = irq_rises;
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS in the first frame after rst_n");
    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after rst_n");
    expect_register(ADDR_REVISION, REVISION, "REVISION after rst_n");
    spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after IRQ_MASK 0x8 following rst_n");
    if (irq_rises != rises || irq !== 1'b0) fail("irq rose after rst_n with IRQ_MASK 0x8 and no drop");
  endtask

  // Each counter raises DROP, WIN_DROP alone raises bit 3, and a host of release 1.1 that
  // masks and clears bits 0 to 2 sees its own irq.
  task automatic run_events();
    logic [31:0] counts_then [DROP_COUNTERS];
    logic [31:0] value;
    realtime nominal = core_period;

    setup_chip();
    spi_write(ADDR_IRQ_MASK, IRQ_RELEASE_1_1);
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);

    // HIST_DROP: before the first marker the timestamp is saturated and every share lies above
    // bin 2047
    read_drop_counters(counts_then);
    queue_idle(10);
    queue_pulse(300, 1'b0);
    queue_idle(40);
    wait_adc_drained();
    expect_only_counter(counts_then, 3);
    check_event("HIST_DROP", IRQ_DROP);

    // FIFO_OVF: idle words while core_clk runs at a third of its rate
    read_drop_counters(counts_then);
    queue_idle(400);
    core_period = 3.0 * nominal;
    wait (adc_queue.size() == 0);
    core_period = nominal;
    #1000;
    expect_only_counter(counts_then, 1);
    check_event("FIFO_OVF", IRQ_DROP);

    // WIN_DROP, whose bit 3 stays set for a host that clears only bits 0 to 2
    read_drop_counters(counts_then);
    provoke_window_drop();
    expect_only_counter(counts_then, 0);
    check_event("WIN_DROP", IRQ_DROP | IRQ_WIN_DROP);
    #5000;
    expect_register(ADDR_IRQ_STATUS, IRQ_WIN_DROP, "IRQ_STATUS 5 us after clearing bits 0 to 2");
    expect_irq(1'b0, "5 us after clearing bits 0 to 2 with IRQ_MASK 0x7");
    spi_write(ADDR_IRQ_STATUS, IRQ_WIN_DROP);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing WIN_DROP");

    // REC_DROP: a record made while OUT_RST is set
    spi_write(ADDR_CTRL, CTRL_ACQ_EN | CTRL_OUT_RST);
    read_drop_counters(counts_then);
    queue_marker();
    queue_idle(10);
    queue_pulse(300, 1'b0);
    queue_idle(40);
    wait_adc_drained();
    expect_only_counter(counts_then, 2);
    check_event("REC_DROP", IRQ_DROP);
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);

    // FRAME_OVR: with FRAME_LEN 1 the next marker swaps, and one 5 us later finds the read-out
    // of about 46 us busy
    spi_write(ADDR_FRAME_LEN, 32'h1);
    read_drop_counters(counts_then);
    queue_marker();
    queue_idle(500);
    queue_marker();
    queue_idle(10);
    wait_adc_drained();
    expect_only_counter(counts_then, 4);
    spi_read(ADDR_IRQ_STATUS, value);
    if ((value & ~IRQ_FRAME_READY) !== IRQ_DROP)
      fail($sformatf("IRQ_STATUS 0x%08h after FRAME_OVR, expected DROP alone besides FRAME_READY", value));
    wait_readout_done();
    spi_write(ADDR_FRAME_LEN, 32'hFFFF);
    check_event("FRAME_OVR", IRQ_FRAME_READY | IRQ_DROP);
  endtask

  // irq is high through bits 0 to 2, and a clear of those bits lowers it even where bit 3 stays set
  task automatic check_event(string name, logic [31:0] expected);
    expect_register(ADDR_IRQ_STATUS, expected, {"IRQ_STATUS after ", name});
    expect_irq(1'b1, {"after ", name, " with IRQ_MASK 0x7"});
    spi_write(ADDR_IRQ_STATUS, IRQ_RELEASE_1_1);
    expect_irq_after_write(1'b0, {"clearing bits 0 to 2 after ", name});
    expect_register(ADDR_IRQ_STATUS, expected & IRQ_WIN_DROP, {"IRQ_STATUS after clearing bits 0 to 2 after ", name});
  endtask

  task automatic wait_readout_done();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      spi_read(ADDR_STATUS, status);
      if (!status[2]) return;
    end
    fail("read-out still busy after 40 reads of STATUS");
  endtask

  task automatic wait_bist_done();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      spi_read(ADDR_BIST_STATUS, status);
      if (status[16]) return;
    end
    fail("BIST not done after 40 reads of BIST_STATUS");
  endtask

  // REVISION beside registers one address bit away that hold other values
  localparam int NEIGHBOURS = 9;
  localparam logic [6:0] NEIGHBOUR_ADDRESSES [NEIGHBOURS] = '{ADDR_TPL_ROW0, ADDR_FIFO_OVF, ADDR_LAT_MAX, ADDR_BIST_CYCLES,
                                                              7'h1B, 7'h19, 7'h3A, 7'h5A, 7'h7A};

  task automatic check_neighbours(input logic [31:0] expected [NEIGHBOURS], input bit skip_cycles, input string when);
    expect_register(ADDR_REVISION, REVISION, {"REVISION ", when});
    for (int i = 0; i < NEIGHBOURS; i++) begin
      if (skip_cycles && NEIGHBOUR_ADDRESSES[i] == ADDR_BIST_CYCLES) continue;
      expect_register(NEIGHBOUR_ADDRESSES[i], expected[i], $sformatf("address 0x%02h %s", NEIGHBOUR_ADDRESSES[i], when));
    end
  endtask

  task automatic run_revision();
    logic [31:0] expected [NEIGHBOURS] = '{32'h1234_5678, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    logic [31:0] zeros [NEIGHBOURS] = '{default: 32'h0};
    logic [31:0] counters [9];
    logic [31:0] value;
    realtime nominal = core_period;

    setup_chip();
    spi_write(ADDR_TPL_ROW0, expected[0]);

    // LAT_MAX from one record, FIFO_OVF from a slow core_clk
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);
    queue_marker();
    queue_idle(10);
    queue_pulse(300, 1'b0);
    queue_idle(40);
    wait_adc_drained();
    queue_idle(400);
    core_period = 3.0 * nominal;
    wait (adc_queue.size() == 0);
    core_period = nominal;
    #1000;
    spi_write(ADDR_CTRL, 32'h0);
    spi_read(ADDR_FIFO_OVF, expected[1]);
    spi_read(ADDR_LAT_MAX, expected[2]);
    if (expected[1] == 0 || expected[2] == 0) fail("bench: FIFO_OVF or LAT_MAX still 0");
    check_neighbours(expected, 1'b0, "with acquisition stopped");

    // Writes to REVISION, with BIST free to start, change no counter and start nothing
    for (int i = 0; i < 9; i++) spi_read(ADDR_WIN_COUNT + 7'(i), counters[i]);
    spi_write(ADDR_REVISION, 32'hFFFF_FFFF);
    spi_write(ADDR_REVISION, 32'h0);
    for (int i = 0; i < 9; i++) expect_register(ADDR_WIN_COUNT + 7'(i), counters[i], $sformatf("counter 0x%02h after writes to REVISION", 8'h10 + i));
    expect_register(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after writes to REVISION");
    check_neighbours(expected, 1'b0, "after writes to REVISION");

    // Command bits 7:0 are ignored
    spi_command_read(16'h9A01, value);
    if (value !== REVISION) fail($sformatf("command 0x9A01 reads 0x%08h", value));
    spi_command_read(16'h9AFF, value);
    if (value !== REVISION) fail($sformatf("command 0x9AFF reads 0x%08h", value));
    spi_command_write(16'h04FF, IRQ_WIN_DROP);
    expect_register(ADDR_IRQ_MASK, IRQ_WIN_DROP, "IRQ_MASK written with command 0x04FF");
    spi_write(ADDR_IRQ_MASK, 32'h0);

    // During and after BIST
    spi_write(ADDR_BIST_CTRL, 32'h1);
    expect_register(ADDR_BIST_STATUS, 32'h2_0000, "BIST_STATUS after the start");
    check_neighbours(expected, 1'b1, "during BIST");
    wait_bist_done();
    spi_read(ADDR_BIST_CYCLES, expected[3]);
    if (expected[3] == 0) fail("BIST_CYCLES 0 after BIST");
    check_neighbours(expected, 1'b0, "after BIST");

    // After rst_n every neighbour is 0
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #100;
    check_neighbours(zeros, 1'b0, "after rst_n");
  endtask

  // Records lost to the host's own stalls set DROP and never WIN_DROP: host_ready held low, then
  // OUT_RST, each for 10 us of windows 20 core cycles apart with a marker during a read-out.
  task automatic run_stall();
    logic [31:0] win_drops;
    logic [31:0] record_drops;
    logic [31:0] overruns;
    logic [31:0] value;
    int rises;

    setup_chip();
    spi_write(ADDR_FRAME_LEN, 32'h1);
    spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);

    for (int stall = 0; stall < 2; stall++) begin
      string name = (stall == 0) ? "host_ready low" : "OUT_RST";

      // A read-out in progress
      for (int i = 0; i < 2; i++) begin
        queue_marker();
        queue_idle(20);
        wait_adc_drained();
        spi_read(ADDR_STATUS, value);
        if (value[2]) break;
      end
      if (!value[2]) fail("bench: no read-out started");
      spi_write(ADDR_IRQ_STATUS, 32'hF);
      spi_read(ADDR_WIN_DROP, win_drops);
      spi_read(ADDR_REC_DROP, record_drops);
      spi_read(ADDR_FRAME_OVR, overruns);
      rises = irq_rises;

      if (stall == 0) host_ready = 1'b0;
      else spi_write(ADDR_CTRL, CTRL_ACQ_EN | CTRL_OUT_RST);
      for (int i = 0; i < 60; i++) begin
        if (i == 30) queue_marker();
        queue_pulse(300, 1'(i % 2));
        queue_idle(9);
      end
      wait_adc_drained();
      if (irq_rises != rises || irq !== 1'b0) fail({"irq rose during ", name, " with IRQ_MASK 0x8"});
      expect_register(ADDR_WIN_DROP, win_drops, {"WIN_DROP after ", name});
      spi_read(ADDR_REC_DROP, value);
      if (value <= record_drops) fail({"REC_DROP did not rise during ", name});
      expect_register(ADDR_FRAME_OVR, overruns + 1, {"FRAME_OVR after a marker during ", name});
      spi_read(ADDR_IRQ_STATUS, value);
      if ((value & ~IRQ_FRAME_READY) !== IRQ_DROP)
        fail($sformatf("IRQ_STATUS 0x%08h after %s, expected DROP alone besides FRAME_READY", value, name));
      $display("stall: %s, REC_DROP rose from %0d, IRQ_STATUS 0x%0h", name, record_drops, value);

      if (stall == 0) host_ready = 1'b1;
      else spi_write(ADDR_CTRL, CTRL_ACQ_EN);
      wait_readout_done();
    end

    // The same mask lets a window drop through
    spi_write(ADDR_IRQ_STATUS, 32'hF);
    provoke_window_drop();
    expect_irq(1'b1, "after a window drop with IRQ_MASK 0x8");
    spi_read(ADDR_IRQ_STATUS, value);
    if ((value & ~IRQ_FRAME_READY) !== (IRQ_DROP | IRQ_WIN_DROP))
      fail($sformatf("IRQ_STATUS 0x%08h after a window drop, expected DROP and WIN_DROP", value));
  endtask

  // FE_RST with ACQ_EN still set restarts the baseline at 0, and noise on an ADC resting at code
  // 512 then opens windows faster than the engines take them. The sequence in the interface
  // specification, section Resets, clears ACQ_EN first and lets the baseline settle.
  task automatic run_baseline();
    logic [31:0] windows;
    logic [31:0] drops;
    logic [31:0] value;

    setup_chip();
    adc_rest = 512;
    adc_noisy = 1'b1;
    spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
    #6000;
    spi_read(ADDR_WIN_COUNT, windows);
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);
    #10000;
    expect_register(ADDR_WIN_COUNT, windows, "WIN_COUNT with a settled baseline");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS with a settled baseline");

    // FE_RST set and cleared with ACQ_EN kept at 1
    spi_write(ADDR_CTRL, CTRL_ACQ_EN | CTRL_FE_RST);
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);
    #10000;
    spi_read(ADDR_WIN_DROP, drops);
    spi_read(ADDR_IRQ_STATUS, value);
    $display("baseline: FE_RST with ACQ_EN set, then %0d windows dropped, IRQ_STATUS 0x%0h, irq %b", drops, value, irq);
    if (drops == 0 || value[3:2] !== 2'b11 || irq !== 1'b1)
      fail("no window drop after FE_RST with ACQ_EN kept set");

    // ACQ_EN cleared with FE_RST, the baseline settled, then ACQ_EN again
    spi_write(ADDR_CTRL, CTRL_FE_RST);
    spi_write(ADDR_CTRL, 32'h0);
    spi_write(ADDR_IRQ_STATUS, 32'hF);
    expect_irq_after_write(1'b0, "clearing IRQ_STATUS with acquisition stopped");
    #6000;
    spi_read(ADDR_WIN_DROP, drops);
    spi_read(ADDR_WIN_COUNT, windows);
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);
    #10000;
    expect_register(ADDR_WIN_DROP, drops, "WIN_DROP after FE_RST with ACQ_EN cleared first");
    expect_register(ADDR_WIN_COUNT, windows, "WIN_COUNT after FE_RST with ACQ_EN cleared first");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after FE_RST with ACQ_EN cleared first");
    expect_irq(1'b0, "after FE_RST with ACQ_EN cleared first");
  endtask

  // Sweeps
  // An SPI access, or rst_n, is placed at steps of a fraction of a core cycle around the cycle in
  // which a drop sets bits 2 and 3. The calibration measures when irq rises after the marker of
  // a burst (IRQ_MASK 0x8) and when it falls after the last SCLK rise of a clear, so offset 0 puts
  // the access in the cycle of the set, give or take a cycle of clock phase between bursts.
  localparam int SWEEP_STEPS = 29;
  localparam real SWEEP_FIRST = -3.5;
  localparam real SWEEP_STEP = 0.25;
  localparam real READ_COMMAND_RISE = SPI_HALF + 2.0 * SPI_HALF * 15;

  realtime set_delay;
  realtime access_delay;
  bit      calibrated = 1'b0;

  task automatic calibrate();
    longint marker_index;
    int rises;

    setup_chip();
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);
    spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
    rises = irq_rises;
    marker_index = adc_next_index() + 20;
    queue_idle(20);
    queue_marker();
    queue_idle(10);
    queue_drop_burst();
    queue_idle(40);
    wait_adc_drained();
    if (irq_rises == rises) begin
      fail("calibration: irq did not rise for a window drop with IRQ_MASK 0x8");
      return;
    end
    set_delay = irq_rose - adc_edge_time(marker_index);
    spi_write(ADDR_IRQ_STATUS, IRQ_DROP | IRQ_WIN_DROP);
    expect_irq_after_write(1'b0, "the calibration clear");
    access_delay = irq_fell - spi_last_rise;
    $display("sweep: irq rises %0.1f ns after the marker and falls %0.1f ns after a clear's last SCLK rise",
             set_delay, access_delay);
    calibrated = 1'b1;
  endtask

  // Queues a marker and a burst whose drop is far enough ahead for a whole SPI frame, and gives
  // the time at which irq rises for it with IRQ_MASK 0x8
  task automatic queue_burst_ahead(output realtime rise_at);
    longint marker_index = adc_next_index() + 20;
    while (adc_edge_time(marker_index) + set_delay < $realtime + WRITE_LAST_RISE + access_delay + 600.0)
      marker_index++;
    queue_idle(int'(marker_index - adc_next_index()));
    queue_marker();
    queue_idle(10);
    queue_drop_burst();
    queue_idle(40);
    rise_at = adc_edge_time(marker_index) + set_delay;
  endtask

  // Waits until a frame that starts now would put its effect at the given offset from the set
  task automatic wait_to_place(realtime rise_at, real offset, real frame_edge);
    realtime start = rise_at - access_delay + offset * core_period - frame_edge;
    if (start < $realtime || start < spi_cs_rise + 100.0) fail("bench: no room for the access before the drop");
    else #(start - $realtime);
  endtask

  // A clear of bits 2 and 3, from both bits clear. One in an earlier cycle finds nothing to clear,
  // one in the same cycle loses to the set, and one in a later cycle leaves an irq pulse, so irq
  // must rise in every trial and the two bits must end equal.
  task automatic sweep_clear();
    realtime rise_at;
    logic [31:0] value;
    int rises;
    string outcomes = "";

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real offset = SWEEP_FIRST + SWEEP_STEP * step;
      queue_burst_ahead(rise_at);
      rises = irq_rises;
      wait_to_place(rise_at, offset, WRITE_LAST_RISE);
      spi_write(ADDR_IRQ_STATUS, IRQ_DROP | IRQ_WIN_DROP);
      wait_adc_drained();
      spi_read(ADDR_IRQ_STATUS, value);
      if (irq_rises == rises) fail($sformatf("clear step %0d: irq never rose, so the clear beat the set", step));
      else if (irq_rose - rise_at > 2.0 * core_period || rise_at - irq_rose > 2.0 * core_period)
        fail($sformatf("clear step %0d: irq rose %0.1f ns off the calibration", step, irq_rose - rise_at));
      if (value[3] !== value[2]) fail($sformatf("clear step %0d: IRQ_STATUS 0x%h, DROP and WIN_DROP differ", step, value[3:0]));
      if (value[3] !== irq) fail($sformatf("clear step %0d: WIN_DROP %b but irq %b", step, value[3], irq));
      outcomes = {outcomes, value[3] ? "S" : "c"};
      spi_write(ADDR_IRQ_STATUS, IRQ_DROP | IRQ_WIN_DROP);
      expect_irq_after_write(1'b0, "the clear after a step");
    end
    $display("sweep: clears of 0xC from both bits clear: %s (S set, c cleared)", outcomes);
    if (!has(outcomes, "S") || !has(outcomes, "c")) fail("clear sweep missed the set");
  endtask

  // A clear of bit 3 while bits 2 and 3 are already set and irq is high, around a second drop.
  // A clear before the drop leaves irq low for whole cycles, one in the drop's cycle leaves no low
  // cycle at all, and one after it leaves bit 3 clear.
  task automatic sweep_clear_while_set();
    realtime rise_at;
    logic [31:0] value;
    int rises;
    int falls;
    string outcomes = "";

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real offset = SWEEP_FIRST + SWEEP_STEP * step;
      queue_marker();
      queue_idle(10);
      queue_drop_burst();
      queue_idle(40);
      wait_adc_drained();
      if (irq !== 1'b1) fail($sformatf("set step %0d: irq low after the first drop", step));
      queue_burst_ahead(rise_at);
      rises = irq_rises;
      falls = irq_falls;
      wait_to_place(rise_at, offset, WRITE_LAST_RISE);
      spi_write(ADDR_IRQ_STATUS, IRQ_WIN_DROP);
      wait_adc_drained();
      spi_read(ADDR_IRQ_STATUS, value);
      if (value[2] !== 1'b1) fail($sformatf("set step %0d: DROP cleared by a write of 0x8", step));
      if (value[3] !== irq) fail($sformatf("set step %0d: WIN_DROP %b but irq %b", step, value[3], irq));
      if (value[3] && irq_falls == falls && irq_rises == rises) begin
        outcomes = {outcomes, "S"};
      end else if (value[3] && irq_falls == falls + 1 && irq_rises == rises + 1) begin
        real low = (irq_rose - irq_fell) / core_period;
        if (low < 0.95 || low - $floor(low + 0.5) > 0.05 || $floor(low + 0.5) - low > 0.05)
          fail($sformatf("set step %0d: irq low for %0.2f core cycles", step, low));
        outcomes = {outcomes, (low < 1.5) ? "1" : "L"};
      end else if (!value[3] && irq_falls == falls + 1 && irq_rises == rises) begin
        outcomes = {outcomes, "c"};
      end else begin
        fail($sformatf("set step %0d: WIN_DROP %b after %0d falls and %0d rises of irq", step, value[3],
                       irq_falls - falls, irq_rises - rises));
      end
      spi_write(ADDR_IRQ_STATUS, IRQ_DROP | IRQ_WIN_DROP);
      expect_irq_after_write(1'b0, "the clear after a step");
    end
    $display("sweep: clears of 0x8 with both bits set: %s (L low for cycles, 1 low for one cycle, S no low cycle, c cleared)",
             outcomes);
    if (!has(outcomes, "S") || !has(outcomes, "1") || !has(outcomes, "c"))
      fail("clear sweep with both bits set missed the drop's cycle, the cycle after it or a later one");
  endtask

  // A clear of the WIN_DROP counter never stops the drop from setting bits 2 and 3, even where the
  // counter loses the drop
  task automatic sweep_counter_clear();
    realtime rise_at;
    logic [31:0] value;
    logic [31:0] drops;
    int rises;
    string outcomes = "";

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real offset = SWEEP_FIRST + SWEEP_STEP * step;
      queue_burst_ahead(rise_at);
      rises = irq_rises;
      wait_to_place(rise_at, offset, WRITE_LAST_RISE);
      spi_write(ADDR_WIN_DROP, 32'h0);
      wait_adc_drained();
      spi_read(ADDR_WIN_DROP, drops);
      spi_read(ADDR_IRQ_STATUS, value);
      if (irq_rises != rises + 1 || irq !== 1'b1) fail($sformatf("counter step %0d: irq did not rise and stay high", step));
      if (value[3:0] !== 4'hC) fail($sformatf("counter step %0d: IRQ_STATUS 0x%h, expected 0xC", step, value[3:0]));
      if (drops > 1) fail($sformatf("counter step %0d: WIN_DROP %0d after a clear and one drop", step, drops));
      outcomes = {outcomes, (drops == 0) ? "0" : "1"};
      spi_write(ADDR_IRQ_STATUS, IRQ_DROP | IRQ_WIN_DROP);
      expect_irq_after_write(1'b0, "the clear after a step");
    end
    $display("sweep: WIN_DROP after a counter clear and one drop: %s", outcomes);
    if (!has(outcomes, "0") || !has(outcomes, "1")) fail("counter sweep missed the drop");
  endtask

  // IRQ_MASK written from 0x8 to 0 around a drop: bit 3 always ends set and irq low, and a write
  // in the drop's cycle or before it leaves irq low throughout
  task automatic sweep_mask();
    realtime rise_at;
    logic [31:0] value;
    int rises;
    string outcomes = "";

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real offset = SWEEP_FIRST + SWEEP_STEP * step;
      spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
      queue_burst_ahead(rise_at);
      rises = irq_rises;
      wait_to_place(rise_at, offset, WRITE_LAST_RISE);
      spi_write(ADDR_IRQ_MASK, 32'h0);
      wait_adc_drained();
      spi_read(ADDR_IRQ_STATUS, value);
      if (value[3:0] !== 4'hC) fail($sformatf("mask step %0d: IRQ_STATUS 0x%h, expected 0xC", step, value[3:0]));
      if (irq !== 1'b0) fail($sformatf("mask step %0d: irq high with IRQ_MASK 0", step));
      outcomes = {outcomes, (irq_rises == rises) ? "-" : "p"};
      spi_write(ADDR_IRQ_STATUS, IRQ_DROP | IRQ_WIN_DROP);
    end
    $display("sweep: irq with IRQ_MASK written to 0 around a drop: %s (- never high, p pulse)", outcomes);
    if (!has(outcomes, "-") || !has(outcomes, "p")) fail("mask sweep missed the drop");
    spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
  endtask

  // A read of IRQ_STATUS around a drop sees both bits or neither
  task automatic sweep_read();
    realtime rise_at;
    logic [31:0] value;
    string outcomes = "";

    spi_write(ADDR_IRQ_MASK, 32'h0);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real offset = SWEEP_FIRST + SWEEP_STEP * step;
      queue_burst_ahead(rise_at);
      wait_to_place(rise_at, offset, READ_COMMAND_RISE);
      spi_read(ADDR_IRQ_STATUS, value);
      if (value !== 32'h0 && value !== 32'hC) fail($sformatf("read step %0d: IRQ_STATUS read as 0x%08h", step, value));
      outcomes = {outcomes, (value == 32'h0) ? "0" : "C"};
      wait_adc_drained();
      expect_register(ADDR_IRQ_STATUS, 32'hC, "IRQ_STATUS after a read step");
      spi_write(ADDR_IRQ_STATUS, IRQ_DROP | IRQ_WIN_DROP);
    end
    $display("sweep: IRQ_STATUS read around a drop: %s", outcomes);
    if (!has(outcomes, "0") || !has(outcomes, "C")) fail("read sweep missed the drop");
    spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
  endtask

  // FE_RST written around the dropped window. A window still being collected is discarded and
  // counted nowhere, one complete in the cycle that FE_RST takes effect is dispatched, so bits 2
  // and 3 must follow the counter in every trial.
  task automatic sweep_front_end_reset();
    realtime rise_at;
    logic [31:0] value;
    logic [31:0] drops [2];
    logic [31:0] windows [2];
    string outcomes = "";

    spi_write(ADDR_IRQ_MASK, 32'h0);
    for (int step = 0; step < 25; step++) begin
      real offset = -6.0 + 0.5 * step;
      spi_read(ADDR_WIN_DROP, drops[0]);
      spi_read(ADDR_WIN_COUNT, windows[0]);
      queue_burst_ahead(rise_at);
      wait_to_place(rise_at, offset, WRITE_LAST_RISE);
      spi_write(ADDR_CTRL, CTRL_ACQ_EN | CTRL_FE_RST);
      wait_adc_drained();
      spi_read(ADDR_WIN_DROP, drops[1]);
      spi_read(ADDR_WIN_COUNT, windows[1]);
      spi_read(ADDR_IRQ_STATUS, value);
      if (drops[1] - drops[0] > 1 || windows[1] - windows[0] + drops[1] - drops[0] > BURST_WINDOWS)
        fail($sformatf("FE_RST step %0d: %0d taken and %0d dropped of a burst of three", step,
                       windows[1] - windows[0], drops[1] - drops[0]));
      if (value[3:2] !== {2{drops[1] != drops[0]}})
        fail($sformatf("FE_RST step %0d: IRQ_STATUS 0x%h, WIN_DROP rose by %0d", step, value[3:0], drops[1] - drops[0]));
      outcomes = {outcomes, $sformatf("%0d", windows[1] - windows[0] + drops[1] - drops[0])};
      spi_write(ADDR_CTRL, CTRL_ACQ_EN);
      spi_write(ADDR_IRQ_STATUS, 32'hF);
    end
    $display("sweep: windows taken or dropped of a burst of three with FE_RST around the drop: %s", outcomes);
    if (!has(outcomes, "2") || !has(outcomes, "3")) fail("FE_RST sweep missed the dropped window");
    spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
  endtask

  // rst_n falling around a drop clears everything, and the first frame after it reads 0
  task automatic sweep_chip_reset();
    realtime rise_at;
    string outcomes = "";

    for (int step = 0; step < 7; step++) begin
      real offset = -3.0 + step;
      queue_burst_ahead(rise_at);
      wait_to_place(rise_at, offset - 1.0, -access_delay);
      outcomes = {outcomes, (irq === 1'b1) ? "h" : "l"};
      rst_n = 1'b0;
      #1;
      expect_irq(1'b0, $sformatf("1 ns into rst_n at reset step %0d", step));
      #99;
      rst_n = 1'b1;
      #100;
      expect_register(ADDR_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS in the first frame after reset step %0d", step));
      expect_register(ADDR_WIN_DROP, 32'h0, $sformatf("WIN_DROP after reset step %0d", step));
      expect_register(ADDR_IRQ_MASK, 32'h0, $sformatf("IRQ_MASK after reset step %0d", step));
      expect_irq(1'b0, $sformatf("after reset step %0d", step));
      wait_adc_drained();
      setup_chip();
      spi_write(ADDR_CTRL, CTRL_ACQ_EN);
      spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
    end
    $display("sweep: irq as rst_n fell around a drop: %s (h high, l low)", outcomes);
    if (!has(outcomes, "h") || !has(outcomes, "l")) fail("reset sweep missed the drop");
  endtask

  // rst_n during a write of 0x8 to IRQ_MASK, before its last bit or up to 7 core cycles after it
  task automatic sweep_reset_in_write();
    for (int step = -1; step <= 7; step++) begin
      realtime last_rise = spi_next_last_rise();
      realtime fall = (step < 0) ? last_rise - 150.0 : last_rise + step * core_period;
      fork
        spi_write(ADDR_IRQ_MASK, IRQ_WIN_DROP);
        begin
          #(fall - $realtime);
          rst_n = 1'b0;
          #100;
          rst_n = 1'b1;
        end
      join
      #100;
      expect_register(ADDR_IRQ_MASK, 32'h0, $sformatf("IRQ_MASK after rst_n %0d cycles from the last bit of its write", step));
      expect_irq(1'b0, "after rst_n in a write");
    end
  endtask

  function automatic realtime spi_next_last_rise();
    realtime start = ($realtime < spi_cs_rise + 100.0) ? spi_cs_rise + 100.0 : $realtime;
    return start + WRITE_LAST_RISE;
  endfunction

  function automatic bit has(string text, string letter);
    for (int i = 0; i < text.len(); i++) if (text.substr(i, i) == letter) return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_race();
    calibrate();
    if (!calibrated) return;
    sweep_clear();
    sweep_clear_while_set();
  endtask

  task automatic run_race_access();
    calibrate();
    if (!calibrated) return;
    sweep_counter_clear();
    sweep_mask();
    sweep_read();
  endtask

  task automatic run_race_reset();
    calibrate();
    if (!calibrated) return;
    sweep_front_end_reset();
    sweep_chip_reset();
    sweep_reset_in_write();
  endtask

  // Watchdog
  initial begin
    #(4.0e6);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $error("watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));

    // Power-up reset at its minimum length
    #60;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #100;

    case (test_name)
      "bits":        run_bits();
      "events":      run_events();
      "revision":    run_revision();
      "stall":       run_stall();
      "baseline":    run_baseline();
      "race":        run_race();
      "race_access": run_race_access();
      "race_reset":  run_race_reset();
      default:       fail({"unknown test ", test_name});
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
