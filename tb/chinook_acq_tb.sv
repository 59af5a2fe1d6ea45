// Chinook-ACQ chip testbench: ADC source, host receiver and SPI master at the pins
`timescale 1ns / 1ps

module chinook_acq_tb;

  // Register map
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS  = 7'h03;
  localparam logic [6:0] ADDR_IRQ_MASK    = 7'h04;
  localparam logic [6:0] ADDR_BL_CFG      = 7'h05;
  localparam logic [6:0] ADDR_TRIG_THRESH = 7'h06;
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
  localparam logic [6:0] ADDR_FRAME_COUNT = 7'h16;
  localparam logic [6:0] ADDR_ION_COUNT   = 7'h17;
  localparam logic [6:0] ADDR_LAT_MAX     = 7'h18;
  localparam logic [6:0] ADDR_BIST_CTRL   = 7'h1C;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h1D;
  localparam logic [6:0] ADDR_BIST_CYCLES = 7'h1E;
  localparam logic [6:0] ADDR_BIST_FAULT  = 7'h1F;

  localparam logic [31:0] CHIP_ID = 32'h4348_4B41;
  localparam logic [31:0] CTRL_ACQ_EN = 32'h1;
  localparam logic [31:0] CTRL_FE_RST = 32'h2;
  localparam logic [31:0] CTRL_OUT_RST = 32'h4;
  localparam logic [31:0] IRQ_FRAME_READY = 32'h1;
  localparam logic [31:0] IRQ_BIST_DONE = 32'h2;
  localparam logic [31:0] IRQ_DROP = 32'h4;

  localparam int RECORD_LATENCY_LIMIT = 43;
  localparam int BIST_CYCLE_LIMIT = 12000;
  localparam int ERROR_PRINT_LIMIT = 30;
  localparam int MAX_ADC_WORDS = 65536;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_FRAMES = 8;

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
  bit          powered_up = 1'b0;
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
  string test_name = "workload";
  string case_dir = "tests/cases/chip";
  int    seed = 1;
  int    errors = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // Clocks
  // adc_clk and host_clk share a period but not a phase, and neither is related to core_clk.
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

  function automatic realtime host_rise_at_or_after(realtime at);
    longint k = longint'($ceil((at - HOST_OFFSET) / (2.0 * HOST_HALF)));
    if (k < 0) k = 0;
    return HOST_OFFSET + 2.0 * HOST_HALF * k;
  endfunction

  function automatic realtime host_edge_after(realtime at, int edges);
    longint k = longint'($floor((at - HOST_OFFSET) / HOST_HALF)) + edges;
    return HOST_OFFSET + HOST_HALF * k;
  endfunction

  // ADC source
  // Word k is held from 2.5 ns before to 2.5 ns after edge k of adc_clk, with random data between.
  logic [20:0] adc_queue [$];
  logic [20:0] adc_idle = '0;
  longint      adc_pop_index = 0;

  function automatic realtime adc_edge_time(longint index);
    return ADC_OFFSET + ADC_HALF * index;
  endfunction

  function automatic longint adc_next_index();
    return adc_pop_index + adc_queue.size();
  endfunction

  initial begin
    logic [20:0] word;
    #(ADC_OFFSET - 2.5);
    forever begin
      word = (adc_queue.size() > 0) ? adc_queue.pop_front() : adc_idle;
      {adc_marker, adc_data} = word;
      adc_pop_index++;
      #2.5;
      adc_clk = ~adc_clk;
      #2.5;
      {adc_marker, adc_data} = 21'(next_random());
      #(ADC_HALF - 5.0);
    end
  end

  task automatic wait_adc_drained();
    while (adc_queue.size() > 0) #100;
    #200;
  endtask

  // SPI master, mode 0
  realtime spi_cs_rise = -1000.0;
  realtime spi_last_rise = 0.0;

  // One process shifts every frame. Verilator inlines a task at each call, and the frame loop
  // inlined at every register access made the generated C++ take minutes to build.
  logic [55:0] spi_bits;
  int          spi_clocks;
  int          spi_stop_after;
  logic [31:0] spi_miso_word;
  bit          spi_busy = 1'b0;

  task automatic spi_frame(input logic [55:0] bits, input int clocks, input int stop_after,
                           output logic [31:0] miso_word);
    wait (!spi_busy);
    spi_bits = bits;
    spi_clocks = clocks;
    spi_stop_after = stop_after;
    spi_busy = 1'b1;
    wait (!spi_busy);
    miso_word = spi_miso_word;
  endtask

  initial forever begin
    wait (spi_busy);
    shift_frame(spi_bits, spi_clocks, spi_stop_after, spi_miso_word);
    spi_busy = 1'b0;
  end

  task automatic shift_frame(input logic [55:0] bits, input int clocks, input int stop_after,
                             output logic [31:0] miso_word);
    miso_word = '0;
    if ($realtime < spi_cs_rise + 100.0) #(spi_cs_rise + 100.0 - $realtime);
    spi_cs_n = 1'b0;
    spi_mosi = bits[clocks - 1];
    #(SPI_HALF);
    for (int i = 0; i < clocks && i < stop_after; i++) begin
      spi_sclk = 1'b1;
      if (i >= 24) miso_word = {miso_word[30:0], spi_miso};
      spi_last_rise = $realtime;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      #10;
      if (i + 1 < clocks) spi_mosi = bits[clocks - 2 - i];
      if (i + 1 < clocks && i + 1 < stop_after) #(SPI_HALF - 10.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise = $realtime;
  endtask

  // Time of the last rising SCLK edge of a frame that starts now
  function automatic realtime spi_next_last_rise(int clocks);
    realtime start = ($realtime < spi_cs_rise + 100.0) ? spi_cs_rise + 100.0 : $realtime;
    return start + SPI_HALF + 2.0 * SPI_HALF * (clocks - 1);
  endfunction

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame({8'h00, 1'b0, address, 8'h00, data}, 48, 48, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b1, address, 8'h00, 40'h0}, 56, 56, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string name);
    logic [31:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, value, expected, mask));
  endtask

  // irq edges
  realtime irq_rose = -1.0;
  realtime irq_fell = -1.0;

  always @(posedge irq) irq_rose = $realtime;
  always @(negedge irq) irq_fell = $realtime;

  task automatic wait_irq(logic level, realtime timeout_ns);
    realtime limit = $realtime + timeout_ns;
    while (irq !== level && $realtime < limit) #1;
  endtask

  // Host receiver
  // Words are taken 5 ns after each out_clk edge, since the data is edge-aligned to the clock.
  localparam real SAMPLE_DELAY = 5.0;

  logic [15:0] packet [18];
  int          packet_fill = 0;
  int          packet_length = 0;
  bit          link_silent = 1'b1;
  realtime     link_silent_from = 0.0;
  realtime     link_open_from = 0.0;
  realtime     ready_fell = -1.0;
  int          words_after_ready_fell = 0;
  int          worst_words_after_ready = 0;
  int          ready_pauses = 0;
  int          packet_pauses = 0;

  always @(negedge host_ready) begin
    ready_fell = $realtime;
    words_after_ready_fell = 0;
    ready_pauses++;
    if (packet_fill > 0 && packet_length == 18) packet_pauses++;
  end

  task automatic flush_receiver();
    packet_fill = 0;
    packet_length = 0;
  endtask

  // Close the link from the first host_clk rising edge at or after a time
  task automatic close_link(realtime from);
    link_silent = 1'b1;
    link_silent_from = host_rise_at_or_after(from);
  endtask

  always @(out_clk) begin
    realtime launched;
    #(SAMPLE_DELAY);
    launched = $realtime - SAMPLE_DELAY;
    if (out_valid === 1'b1 && powered_up) begin
      if (link_silent && launched >= link_silent_from - 0.01)
        fail($sformatf("out_valid high while the link must be silent (word 0x%04h)", out_data));
      else if (!link_silent && launched < link_open_from - 0.01)
        fail($sformatf("word 0x%04h sent before the third host_clk edge after the reset ended", out_data));
      if (host_ready === 1'b0 && ready_fell >= 0.0 && launched > ready_fell) begin
        words_after_ready_fell++;
        if (words_after_ready_fell > worst_words_after_ready) worst_words_after_ready = words_after_ready_fell;
        if (words_after_ready_fell == 9) fail("more than 8 words after host_ready fell");
      end
      receive_word(out_data, out_frame);
    end
  end

  task automatic receive_word(logic [15:0] word, logic frame);
    if (packet_fill == 0) begin
      packet_length = frame ? 18 : 4;
    end else if (frame === 1'b1) begin
      fail($sformatf("out_frame high in word %0d of a packet", packet_fill));
    end
    packet[packet_fill] = word;
    packet_fill++;
    if (packet_fill == packet_length) begin
      if (packet_length == 4) receive_record({packet[0], packet[1], packet[2], packet[3]});
      else receive_histogram_packet();
      packet_fill = 0;
      packet_length = 0;
    end
  endtask

  // out_clk must toggle once for every host_clk edge, with full-width pulses
  logic    out_clk_before = 1'b0;
  realtime out_clk_edge = -1.0;
  int      host_edges = 0;

  always @(host_clk) begin
    #2.0;
    host_edges++;
    if (host_edges > 4 && out_clk === out_clk_before) fail("out_clk missed a host_clk edge");
    out_clk_before = out_clk;
  end

  always @(out_clk) begin
    if (host_edges > 4 && $realtime - out_clk_edge < 0.9 * HOST_HALF)
      fail($sformatf("out_clk pulse of %0.2f ns", $realtime - out_clk_edge));
    out_clk_edge = $realtime;
  end

  // Record scoreboard
  // Expected records carry eng and seq as zero. With allow_missing set, received records need
  // only be a subsequence of the expected list. The sequence number counts either the records
  // received or, where the record FIFO drops, every record the engines produced.
  localparam logic [63:0] RECORD_MASK = 64'hFFFF_FFFF_FFFF_FB00;

  logic [63:0] expected_records [$];
  int          record_pointer = 0;
  bit          allow_missing = 1'b0;
  bit          sequence_counts_produced = 1'b0;
  int          sequence_base = 0;
  int          records_received = 0;
  int          records_since_reset = 0;
  int          records_missing = 0;
  int          records_by_engine [2] = '{0, 0};
  int          record_engine [int];
  int          ions_received = 0;

  task automatic receive_record(logic [63:0] record);
    int found = -1;
    logic [7:0] expected_sequence;

    records_received++;
    ions_received += int'(record[39:37]);
    records_by_engine[record[10]]++;

    for (int i = record_pointer; i < expected_records.size(); i++) begin
      if ((expected_records[i] & RECORD_MASK) == (record & RECORD_MASK)) begin
        found = i;
        break;
      end
      if (!allow_missing) break;
    end
    if (found < 0) begin
      if (record_pointer < expected_records.size())
        fail($sformatf("record %0d: %016h, expected %016h (eng and seq not compared)",
                       records_received - 1, record, expected_records[record_pointer]));
      else
        fail($sformatf("record %016h not expected", record));
      if (!allow_missing && record_pointer < expected_records.size()) record_pointer++;
      records_since_reset++;
      return;
    end
    records_missing += found - record_pointer;
    record_pointer = found + 1;
    record_engine[found] = int'(record[10]);

    expected_sequence = 8'(sequence_counts_produced ? (found - sequence_base) : records_since_reset);
    if (record[7:0] !== expected_sequence)
      fail($sformatf("record %016h: seq %0d, expected %0d", record, record[7:0], expected_sequence));
    records_since_reset++;
  endtask

  // Records that can no longer arrive, after a reset of the output path
  task automatic drop_pending_records();
    records_missing += expected_records.size() - record_pointer;
    record_pointer = expected_records.size();
    sequence_base = expected_records.size();
    records_since_reset = 0;
  endtask

  // Frame scoreboard
  logic [31:0] expected_bins [$];
  int          expected_frame_number [$];
  int          expected_frame_copy [$];
  int          frames_received = 0;
  bit          frame_open = 1'b0;
  int          frame_next_packet = 0;
  int          frame_copy = 0;
  int          frame_number = 0;
  bit          frame_gap_allowed = 1'b0;
  bit          hold_bin_check = 1'b0;
  logic [31:0] received_bins [int];
  int          frame_gaps = 0;
  int          packets_received = 0;
  int          frame_errors_reported = 0;
  realtime     frame_started_at = -1.0;

  task automatic receive_histogram_packet();
    bit first = packet[0][15];
    bit copy = packet[0][14];
    bit last = packet[0][13];
    int group = int'(packet[0][7:0]);
    int frame_index = frames_received;

    packets_received++;
    if (first) begin
      frame_started_at = $realtime;
      if (frame_open) fail($sformatf("frame %0d restarted at packet %0d", frame_number, frame_next_packet));
      if (group != 0) fail($sformatf("first packet of a frame starts at bin %0d", group * 8));
      frame_open = 1'b1;
      frame_copy = copy;
      frame_number = int'(packet[1]);
      frame_next_packet = 0;
    end else if (!frame_open) begin
      fail($sformatf("histogram packet for bin %0d outside a frame", group * 8));
      return;
    end
    if (group != frame_next_packet) begin
      if (frame_gap_allowed && group > frame_next_packet) begin
        frame_gaps++;
        frame_gap_allowed = 1'b0;
      end else begin
        fail($sformatf("packet for bin %0d, expected bin %0d", group * 8, frame_next_packet * 8));
      end
    end
    if (copy != frame_copy || int'(packet[1]) != frame_number)
      fail("copy bit or frame number changes within a frame");
    if (last != (group == 255)) fail($sformatf("last-packet bit %b on bin %0d", last, group * 8));
    frame_next_packet = group + 1;

    if (frame_index >= expected_frame_number.size()) begin
      fail("histogram frame not expected");
    end else begin
      if (first && (frame_number != expected_frame_number[frame_index] || frame_copy != expected_frame_copy[frame_index]))
        fail($sformatf("frame %0d, copy %0d, expected frame %0d, copy %0d", frame_number, frame_copy,
                       expected_frame_number[frame_index], expected_frame_copy[frame_index]));
      for (int j = 0; j < 8; j++) begin
        logic [31:0] value = {packet[2 + 2 * j], packet[3 + 2 * j]};
        logic [31:0] expected = expected_bins[frame_index * 2048 + group * 8 + j];
        if (hold_bin_check) begin
          received_bins[frame_index * 2048 + group * 8 + j] = value;
        end else if (value !== expected) begin
          frame_errors_reported++;
          if (frame_errors_reported <= 10)
            fail($sformatf("frame %0d bin %0d: %0d, expected %0d", frame_number, group * 8 + j, value, expected));
          else
            errors++;
        end
      end
    end
    if (last) begin
      frame_open = 1'b0;
      frames_received++;
    end
  endtask

  // Predictor for the bench's own stimulus
  // The bench's pulses give one ion each, fitted with template rows that hold only the centre
  // tap (4096) and a reciprocal of 16384, so an ion's count equals its peak residual. The counts
  // run loads another reciprocal, and the count is then (peak * reciprocal) >> 14.
  localparam int SIMPLE_RECIPROCAL = 16384;
  localparam int SIMPLE_FIT_MIN = 150;
  localparam int NEIGHBOUR = 40;
  localparam realtime READOUT_MIN_NS = 42000.0;
  localparam realtime READOUT_MAX_NS = 53000.0;
  localparam realtime READOUT_START_NS = 3000.0;

  bit          rows_loaded [64];
  int          trigger_threshold = 64;
  int          reciprocal = SIMPLE_RECIPROCAL;
  bit          zero_templates = 1'b0;
  bit          predict_acq = 1'b0;
  longint      predict_marker_sample = -1;
  int          predict_frame_len = 16;
  int          predict_extractions = 0;
  int          predict_active_copy = 0;
  int          predict_frame_count = 0;
  bit          predict_readout_busy = 1'b0;
  realtime     predict_readout_start = 0.0;
  int          predict_windows = 0;
  int          predict_ions = 0;
  int          predict_hist_drop = 0;
  int          predict_frame_ovr = 0;
  int          predict_fifo_ovf = 0;
  logic [31:0] predict_bins [2][2048];

  task automatic predictor_reset();
    predict_acq = 1'b0;
    predict_marker_sample = -1;
    predict_frame_len = 16;
    predict_extractions = 0;
    predict_active_copy = 0;
    predict_frame_count = 0;
    predict_readout_busy = 1'b0;
    predict_windows = 0;
    predict_ions = 0;
    predict_hist_drop = 0;
    predict_frame_ovr = 0;
    predict_fifo_ovf = 0;
    trigger_threshold = 64;
    reciprocal = SIMPLE_RECIPROCAL;
    zero_templates = 1'b0;
    foreach (rows_loaded[i]) rows_loaded[i] = 1'b0;
    for (int c = 0; c < 2; c++)
      for (int b = 0; b < 2048; b++) predict_bins[c][b] = '0;
  endtask

  function automatic int phase_of(int p, int a_in, int b_in);
    int a = (a_in < 0) ? 0 : a_in;
    int b = (b_in < 0) ? 0 : b_in;
    int n = b - a;
    int d = 2 * p - a - b;
    int magnitude = (n < 0) ? -n : n;
    int z = 0;
    int d8;
    int n8;
    int q;
    if (d > 0) while ((d << (z + 1)) < (1 << 19)) z++;
    d8 = (d << z) >>> 11;
    n8 = (magnitude << z) >>> 11;
    q = (d8 == 0) ? 0 : (32 * n8) / d8;
    if (n >= 0) return (32 + q > 63) ? 63 : 32 + q;
    return 32 - q;
  endfunction

  task automatic add_share(int copy, longint bin, int share);
    if (share == 0) return;
    if (bin > 2047) begin
      predict_hist_drop++;
      return;
    end
    if (longint'(predict_bins[copy][bin]) + share > 64'hFFFF_FFFF) predict_bins[copy][bin] = '1;
    else predict_bins[copy][bin] = predict_bins[copy][bin] + share;
  endtask

  task automatic queue_marker();
    longint index = adc_next_index();
    realtime at = adc_edge_time(index);

    adc_queue.push_back({1'b1, adc_idle[19:0]});
    predict_marker_sample = 2 * index;
    if (!predict_acq) return;
    if (predict_extractions < predict_frame_len) begin
      predict_extractions++;
      return;
    end
    if (predict_readout_busy && at < predict_readout_start + READOUT_MIN_NS) begin
      predict_frame_ovr++;
      return;
    end
    if (predict_readout_busy && at < predict_readout_start + READOUT_MAX_NS)
      fail("bench: a marker falls too close to the end of a read-out");
    for (int b = 0; b < 2048; b++) begin
      expected_bins.push_back(predict_bins[predict_active_copy][b]);
      predict_bins[predict_active_copy][b] = '0;
    end
    predict_frame_count++;
    expected_frame_number.push_back(predict_frame_count);
    expected_frame_copy.push_back(predict_active_copy);
    predict_active_copy ^= 1;
    predict_extractions = 1;
    predict_readout_busy = 1'b1;
    predict_readout_start = at;
  endtask

  task automatic queue_idle(int words);
    repeat (words) adc_queue.push_back(adc_idle);
  endtask

  // One pulse in eight words: samples at the idle level, a rising neighbour, the peak and a
  // falling neighbour. The record, ion and bin shares it gives are added to the predictions.
  int pulse_height;
  int pulse_after;
  bit pulse_odd;
  int pulse_level_offset;
  bit pulse_busy = 1'b0;

  // The 1 ps step keeps a long train from being one time step, which Verilator would refuse as
  // an active region that does not converge.
  task automatic queue_pulse(int height, int after, bit odd, int level_offset);
    #0.001;
    wait (!pulse_busy);
    pulse_height = height;
    pulse_after = after;
    pulse_odd = odd;
    pulse_level_offset = level_offset;
    pulse_busy = 1'b1;
    wait (!pulse_busy);
  endtask

  initial forever begin
    wait (pulse_busy);
    predict_pulse(pulse_height, pulse_after, pulse_odd, pulse_level_offset);
    pulse_busy = 1'b0;
  end

  task automatic predict_pulse(int height, int after, bit odd, int level_offset);
    longint first_word = adc_next_index();
    int start = odd ? 1 : 2;
    int level = int'(adc_idle[9:0]);
    int raw [16];
    int y [16];
    int trigger = -1;
    int w;
    int window [8];
    int p;
    int k;
    int phase;
    int second;
    int count;
    int centroid;
    longint timestamp;
    longint position;
    int high_share;

    for (int i = 0; i < 16; i++) raw[i] = level;
    raw[start] = level + NEIGHBOUR;
    raw[start + 1] = level + height;
    raw[start + 2] = level + after;
    for (int i = 0; i < 8; i++) adc_queue.push_back({1'b0, 10'(raw[2 * i + 1]), 10'(raw[2 * i])});
    if (!predict_acq) return;

    for (int i = 0; i < 16; i++) y[i] = raw[i] - level + level_offset;
    for (int i = 1; i < 16 && trigger < 0; i++)
      if (y[i] >= trigger_threshold && y[i] > y[i - 1]) trigger = i;
    if (trigger < 0) return;
    w = trigger - 2;
    p = -1000000;
    k = 0;
    for (int i = 0; i < 8; i++) begin
      window[i] = y[w + i];
      if (window[i] > p) begin
        p = window[i];
        k = i;
      end
    end
    predict_windows++;
    if (p < SIMPLE_FIT_MIN) begin
      fail("bench: pulse below FIT_MIN");
      return;
    end
    phase = phase_of(p, (k > 0) ? window[k - 1] : 0, (k < 7) ? window[k + 1] : 0);
    centroid = 64 * k + phase - 32;
    if (centroid < 0) centroid = 0;
    if (centroid > 511) centroid = 511;
    timestamp = (predict_marker_sample < 0) ? 64'hFF_FFFF : 2 * first_word + w - predict_marker_sample;
    if (timestamp > 64'hFF_FFFF) timestamp = 64'hFF_FFFF;

    // A zero row leaves the residuals as they are, so all four iterations find the same ion
    // with a count of 0.
    if (zero_templates) begin
      predict_ions += 4;
      expected_records.push_back({24'(timestamp), 3'd4, 9'(centroid), 16'd0, 1'(predict_active_copy),
                                  1'b0, 1'(k == 0 || k == 7), 1'b0, 8'h00});
      return;
    end
    if (!rows_loaded[phase]) fail($sformatf("bench: pulse needs template row %0d", phase));
    second = -1000000;
    for (int i = 0; i < 8; i++) if (i != k && window[i] > second) second = window[i];
    if (second >= SIMPLE_FIT_MIN) fail("bench: pulse would give a second ion");

    count = int'((longint'(p) * reciprocal) >>> 14);
    if (count > 65535) count = 65535;
    predict_ions++;

    expected_records.push_back({24'(timestamp), 3'd1, 9'(centroid), 16'(count), 1'(predict_active_copy),
                                1'b0, 1'(k == 0 || k == 7), 1'b0, 8'h00});
    position = 64 * timestamp + centroid;
    high_share = (count * int'(position & 63)) >>> 6;
    add_share(predict_active_copy, position >> 6, count - high_share);
    add_share(predict_active_copy, (position >> 6) + 1, high_share);
  endtask

  // Chip control
  task automatic load_simple_row(int phase);
    logic [127:0] row = {16'(reciprocal), 112'h0};
    row[3 * 14 +: 14] = 14'd4096;
    for (int i = 0; i < 4; i++) spi_write(ADDR_TPL_ROW0 + 7'(i), row[32 * i +: 32]);
    spi_write(ADDR_TPL_WRITE, 32'(phase));
    rows_loaded[phase] = 1'b1;
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      spi_read(ADDR_STATUS, status);
      if (status[0]) return;
    end
    fail("STATUS.CLEAR_DONE never rose");
  endtask

  task automatic reset_chip(realtime low_ns);
    rst_n = 1'b0;
    close_link($realtime);
    flush_receiver();
    drop_pending_records();
    frame_open = 1'b0;
    while (expected_frame_number.size() > frames_received) begin
      void'(expected_frame_number.pop_back());
      void'(expected_frame_copy.pop_back());
      repeat (2048) void'(expected_bins.pop_back());
    end
    adc_queue.delete();
    adc_idle = '0;
    predictor_reset();
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // Setup for the bench's own pulses
  task automatic setup_simple(int frame_len, int asymmetric_after);
    wait_clear_done();
    spi_write(ADDR_FIT_MIN, SIMPLE_FIT_MIN);
    spi_write(ADDR_FRAME_LEN, frame_len);
    predict_frame_len = (frame_len == 0) ? 1 : frame_len;
    load_simple_row(32);
    if (asymmetric_after > 0)
      load_simple_row(phase_of(400, NEIGHBOUR, asymmetric_after));
  endtask

  task automatic enable_acquisition();
    wait_adc_drained();
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);
    #100;
    predict_acq = 1'b1;
    flush_receiver();
    link_silent = 1'b0;
  endtask

  // Pulses at a steady rate
  task automatic queue_train(int pulses, int spacing_words, int asymmetric_after);
    for (int i = 0; i < pulses; i++) begin
      if (asymmetric_after > 0 && i % 3 == 2) queue_pulse(400, asymmetric_after, 1'b0, 0);
      else queue_pulse(random_range(SIMPLE_FIT_MIN + 10, 1000), NEIGHBOUR, 1'(i % 2), 0);
      queue_idle(spacing_words - 8);
    end
  endtask

  task automatic wait_records(int timeout_us);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (record_pointer < expected_records.size() && $realtime < limit) #200;
    #500;
  endtask

  task automatic wait_frames(int timeout_us);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (frames_received < expected_frame_number.size() && $realtime < limit) #500;
    if (frames_received < expected_frame_number.size())
      fail($sformatf("%0d of %0d frames received", frames_received, expected_frame_number.size()));
    predict_readout_busy = 1'b0;
  endtask

  task automatic check_records_complete();
    if (record_pointer < expected_records.size() && !allow_missing)
      fail($sformatf("%0d of %0d records received", record_pointer, expected_records.size()));
  endtask

  task automatic check_predicted_counters(int record_drops);
    expect_register(ADDR_WIN_COUNT, '1, predict_windows, "WIN_COUNT");
    expect_register(ADDR_WIN_DROP, '1, 0, "WIN_DROP");
    expect_register(ADDR_FIFO_OVF, '1, predict_fifo_ovf, "FIFO_OVF");
    expect_register(ADDR_REC_DROP, '1, record_drops, "REC_DROP");
    expect_register(ADDR_HIST_DROP, '1, predict_hist_drop, "HIST_DROP");
    expect_register(ADDR_FRAME_OVR, '1, predict_frame_ovr, "FRAME_OVR");
    expect_register(ADDR_FRAME_COUNT, '1, predict_frame_count, "FRAME_COUNT");
    expect_register(ADDR_ION_COUNT, '1, predict_ions, "ION_COUNT");
  endtask

  task automatic report_latency();
    logic [31:0] latency;
    spi_read(ADDR_LAT_MAX, latency);
    $display("FIGURE record_latency_cycles %0d", latency);
    if (latency > RECORD_LATENCY_LIMIT) fail($sformatf("LAT_MAX %0d above %0d", latency, RECORD_LATENCY_LIMIT));
    if (latency < 32) fail($sformatf("LAT_MAX %0d is shorter than a fit", latency));
  endtask

  // Model scenarios
  logic [23:0]  case_adc [MAX_ADC_WORDS];
  logic [39:0]  case_regs [64];
  logic [63:0]  case_records [MAX_RECORDS];
  logic [32:0]  case_bins [MAX_FRAMES * 2048];
  logic [127:0] case_templates [64];
  int           case_words = 0;
  int           case_reg_count = 0;
  int           case_record_count = 0;
  int           case_frames = 0;
  longint       summary_values [string];
  int           summary_frame_number [$];
  int           summary_frame_copy [$];
  longint       stream_start = 0;

  function automatic bit readable(string path);
    int file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic read_summary(string path);
    int file = $fopen(path, "r");
    string line;
    string key;
    longint value;
    int number;
    int copy;
    int word;

    if (file == 0) begin
      fail({"cannot read ", path});
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "frame %d %d %d", number, copy, word) == 3) begin
        summary_frame_number.push_back(number);
        summary_frame_copy.push_back(copy);
      end else if ($sscanf(line, "%s", key) == 1) begin
        if (key == "idle_word") void'($sscanf(line, "%s %h", key, value));
        else void'($sscanf(line, "%s %d", key, value));
        summary_values[key] = value;
      end
    end
    $fclose(file);
  endtask

  function automatic longint summary(string key);
    if (!summary_values.exists(key)) begin
      fail({"summary has no ", key});
      return 0;
    end
    return summary_values[key];
  endfunction

  task automatic load_scenario(string name, bit with_frames);
    string missing = "";

    foreach (case_adc[i]) case_adc[i] = '1;
    foreach (case_regs[i]) case_regs[i] = '1;
    foreach (case_records[i]) case_records[i] = '1;
    foreach (case_bins[i]) case_bins[i] = '1;
    foreach (case_templates[i]) case_templates[i] = '1;

    if (readable({case_dir, "/adc_", name, ".hex"})) $readmemh({case_dir, "/adc_", name, ".hex"}, case_adc);
    else missing = {missing, " adc_", name, ".hex"};
    if (readable({case_dir, "/regs_", name, ".hex"})) $readmemh({case_dir, "/regs_", name, ".hex"}, case_regs);
    else missing = {missing, " regs_", name, ".hex"};
    if (readable({case_dir, "/records_", name, ".hex"})) $readmemh({case_dir, "/records_", name, ".hex"}, case_records);
    else missing = {missing, " records_", name, ".hex"};
    if (with_frames) begin
      if (readable({case_dir, "/hist_", name, ".hex"})) $readmemh({case_dir, "/hist_", name, ".hex"}, case_bins);
      else missing = {missing, " hist_", name, ".hex"};
    end
    if (readable({case_dir, "/templates.hex"})) $readmemh({case_dir, "/templates.hex"}, case_templates);
    else missing = {missing, " templates.hex"};
    if (missing != "") begin
      fail({"cannot read from ", case_dir, ":", missing});
      return;
    end
    read_summary({case_dir, "/", name, ".txt"});

    while (case_words < MAX_ADC_WORDS && case_adc[case_words][23:21] == 0) case_words++;
    while (case_reg_count < 64 && case_regs[case_reg_count][39] == 0) case_reg_count++;
    while (case_record_count < MAX_RECORDS && case_records[case_record_count][10] == 0) case_record_count++;
    while (case_frames < MAX_FRAMES && case_bins[case_frames * 2048][32] == 0) case_frames++;
    foreach (case_templates[i]) if (case_templates[i] === '1) fail($sformatf("templates.hex has no row %0d", i));

    if (case_words != summary("adc_words")) fail("adc file and summary disagree on the word count");
    if (case_record_count != summary("windows")) fail("records file and summary disagree on the window count");
    if (with_frames && (case_frames != summary("frames") || summary_frame_number.size() != case_frames))
      fail("hist file and summary disagree on the frame count");

    for (int i = 0; i < case_record_count; i++) expected_records.push_back(case_records[i]);
    for (int f = 0; f < case_frames && with_frames; f++) begin
      for (int b = 0; b < 2048; b++) expected_bins.push_back(case_bins[f * 2048 + b][31:0]);
      expected_frame_number.push_back(summary_frame_number[f]);
      expected_frame_copy.push_back(summary_frame_copy[f]);
    end
    $display("scenario %s: %0d ADC words, %0d register writes, %0d records, %0d frames",
             name, case_words, case_reg_count, case_record_count, case_frames);
  endtask

  // Registers, templates, then the stream with ACQ_EN written so that it lands at acq_en_word
  task automatic play_scenario(bit poll_during_stream);
    longint start_index;
    longint enable_index;
    longint landed;
    logic [31:0] value;
    logic [31:0] last_count = 0;

    wait_clear_done();
    for (int i = 0; i < case_reg_count; i++) spi_write(case_regs[i][38:32], case_regs[i][31:0]);
    for (int phase = 0; phase < 64; phase++) begin
      for (int i = 0; i < 4; i++) spi_write(ADDR_TPL_ROW0 + 7'(i), case_templates[phase][32 * i +: 32]);
      spi_write(ADDR_TPL_WRITE, 32'(phase));
    end

    // The last data bit of a write comes 4750 ns after CS_N falls.
    start_index = adc_next_index();
    enable_index = start_index + summary("acq_en_word");
    while (adc_edge_time(enable_index) - 4750.0 - 30.0 < $realtime + 200.0) begin
      adc_queue.push_back('0);
      start_index++;
      enable_index++;
    end
    for (int i = 0; i < case_words; i++) adc_queue.push_back(case_adc[i][20:0]);
    stream_start = start_index;
    #(adc_edge_time(enable_index) - 4750.0 - 30.0 - $realtime);
    flush_receiver();
    link_silent = 1'b0;
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);
    landed = longint'((spi_last_rise - ADC_OFFSET) / ADC_HALF) - start_index;
    if (landed < summary("acq_en_first") + 10 || landed > summary("acq_en_last") - 10)
      fail($sformatf("bench: ACQ_EN landed at word %0d", landed));
    adc_idle = 21'(summary("idle_word"));

    // Counters read during acquisition must never fall
    while (adc_queue.size() > 0) begin
      if (poll_during_stream) begin
        spi_read(ADDR_WIN_COUNT, value);
        if (value < last_count) fail($sformatf("WIN_COUNT fell from %0d to %0d", last_count, value));
        last_count = value;
        #(random_range(1000, 20000));
      end else begin
        #1000;
      end
    end
  endtask

  // With windows_dropped set, the window and ion counters are left to the caller
  task automatic check_summary_counters(bit windows_dropped = 1'b0);
    string names [9] = '{"WIN_COUNT", "WIN_DROP", "FIFO_OVF", "REC_DROP", "HIST_DROP", "FRAME_OVR",
                         "FRAME_COUNT", "ION_COUNT", "LAT_MAX"};
    logic [6:0] addresses [9] = '{ADDR_WIN_COUNT, ADDR_WIN_DROP, ADDR_FIFO_OVF, ADDR_REC_DROP,
                                  ADDR_HIST_DROP, ADDR_FRAME_OVR, ADDR_FRAME_COUNT, ADDR_ION_COUNT,
                                  ADDR_LAT_MAX};
    for (int i = 0; i < 9; i++) begin
      if (windows_dropped && (names[i] == "WIN_COUNT" || names[i] == "WIN_DROP" || names[i] == "ION_COUNT"))
        continue;
      if (summary_values.exists(names[i])) expect_register(addresses[i], '1, 32'(summary_values[names[i]]), names[i]);
    end
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] irq_status;

    load_scenario("workload", 1'b1);
    if (errors > 0) return;
    spi_write(ADDR_IRQ_MASK, IRQ_FRAME_READY);
    play_scenario(1'b1);
    wait_frames(400);
    wait_records(50);
    check_records_complete();
    if (irq !== 1'b1) fail("irq low after frames were read out with FRAME_READY unmasked");
    spi_read(ADDR_IRQ_STATUS, irq_status);
    if (irq_status[0] !== 1'b1) fail("IRQ_STATUS.FRAME_READY not set");
    spi_write(ADDR_IRQ_STATUS, IRQ_FRAME_READY);
    #100;
    if (irq !== 1'b0) fail("irq still high after FRAME_READY was cleared");
    check_summary_counters();
    if (records_by_engine[0] == 0 || records_by_engine[1] == 0)
      fail($sformatf("records by engine %0d and %0d, both engines must fit", records_by_engine[0], records_by_engine[1]));
    report_window_interval();
    report_latency();
  endtask

  // First sample of every expected window, counted like the ADC source's words, from its
  // timestamp and the marker it counts from. A window without a marker before it gets -1.
  longint window_sample [$];
  int     window_extraction [$];

  task automatic locate_windows();
    longint markers [$];
    int      extraction = 0;
    longint  previous = -1;

    window_sample.delete();
    window_extraction.delete();
    for (int i = 0; i < case_words; i++)
      if (case_adc[i][20]) markers.push_back(2 * (stream_start + i));
    foreach (expected_records[r]) begin
      longint time_field = longint'(expected_records[r][63:40]);
      if (time_field == 64'hFF_FFFF || markers.size() == 0) begin
        window_sample.push_back(-1);
        window_extraction.push_back(-1);
        continue;
      end
      while (extraction + 1 < markers.size()
             && (markers[extraction + 1] <= markers[extraction] + time_field
                 || markers[extraction] + time_field < previous))
        extraction++;
      previous = markers[extraction] + time_field;
      window_sample.push_back(previous);
      window_extraction.push_back(extraction);
    end
  endtask

  // Mean core cycles between accepted windows, over the stretches of the train between the
  // quiet gaps at the markers. Every record must have arrived, so the expected list can be used.
  task automatic report_window_interval();
    int      segment = -1;
    longint  first = 0;
    longint  last = 0;
    int      windows = 0;
    real     elapsed_ns = 0.0;
    int      intervals = 0;

    if (record_pointer != expected_records.size() || records_missing != 0) begin
      fail("window interval needs every record of the train");
      return;
    end
    locate_windows();
    foreach (window_sample[r]) begin
      longint sample = window_sample[r];
      int extraction = window_extraction[r];
      if (sample < 0) continue;
      if (extraction != segment) begin
        if (windows > 1) begin
          elapsed_ns += 5.0 * real'(last - first);
          intervals += windows - 1;
        end
        segment = extraction;
        first = sample;
        windows = 0;
      end
      last = sample;
      windows++;
    end
    if (windows > 1) begin
      elapsed_ns += 5.0 * real'(last - first);
      intervals += windows - 1;
    end
    if (intervals == 0) fail("no stretch of the train to measure the window interval on");
    else $display("FIGURE window_interval_cycles %0.2f", elapsed_ns / core_period / real'(intervals));
  endtask

  // Workload with late synchronisers
  // Two engines that hold a window for 32 cycles each take one window every 16 cycles, and a
  // window that comes sooner is dropped and counted. Late cycles at the ADC crossing bring some
  // windows of the train 14 or 15 cycles after the one before, so records may be missing here,
  // but only for windows dropped that way.
  task automatic run_metastable();
    logic [31:0] irq_status;
    logic [31:0] win_count;
    logic [31:0] win_drop;
    logic [31:0] ion_count;
    int dropped_ions = 0;

    load_scenario("workload", 1'b1);
    if (errors > 0) return;
    if (summary("HIST_DROP") != 0) fail("bench: the metastable run needs a scenario without HIST_DROP");
    allow_missing = 1'b1;
    hold_bin_check = 1'b1;
    spi_write(ADDR_IRQ_MASK, IRQ_FRAME_READY);
    play_scenario(1'b1);
    wait_frames(400);
    wait_records(50);
    records_missing += expected_records.size() - record_pointer;
    record_pointer = expected_records.size();

    if (irq !== 1'b1) fail("irq low after frames were read out with FRAME_READY unmasked");
    spi_read(ADDR_IRQ_STATUS, irq_status);
    if (irq_status[0] !== 1'b1) fail("IRQ_STATUS.FRAME_READY not set");
    spi_write(ADDR_IRQ_STATUS, IRQ_FRAME_READY);
    #100;
    if (irq !== 1'b0) fail("irq still high after FRAME_READY was cleared");

    // Counters
    foreach (expected_records[r])
      if (!record_engine.exists(r)) dropped_ions += int'(expected_records[r][39:37]);
    spi_read(ADDR_WIN_COUNT, win_count);
    spi_read(ADDR_WIN_DROP, win_drop);
    spi_read(ADDR_ION_COUNT, ion_count);
    $display("metastable: %0d records received, %0d missing, WIN_COUNT %0d, WIN_DROP %0d",
             records_received, records_missing, win_count, win_drop);
    if (win_drop != records_missing) fail($sformatf("WIN_DROP %0d, but %0d records are missing", win_drop, records_missing));
    if (win_count != records_received) fail($sformatf("WIN_COUNT %0d, but %0d records arrived", win_count, records_received));
    if (win_count + win_drop != summary("windows")) fail("WIN_COUNT + WIN_DROP differs from the windows detected");
    if (ion_count != ions_received) fail($sformatf("ION_COUNT %0d, records carry %0d ions", ion_count, ions_received));
    if (ion_count + dropped_ions != summary("ions"))
      fail($sformatf("ION_COUNT %0d and %0d ions in dropped windows, the model has %0d", ion_count, dropped_ions, summary("ions")));
    check_summary_counters(1'b1);

    locate_windows();
    check_drops_too_soon();
    check_bins_after_drops();
    if (records_by_engine[0] == 0 || records_by_engine[1] == 0)
      fail($sformatf("records by engine %0d and %0d, both engines must fit", records_by_engine[0], records_by_engine[1]));
    $display("metastable: %0d windows dropped", records_missing);
    report_latency();
  endtask

  // Dropped windows against the engines' hold time
  // A window may be dropped only while each engine holds one that it took less than 32 cycles
  // before. Dispatch cycles cannot be seen at the pins, so a window is timed from the adc_clk
  // edge that writes the pair holding its last word, one core cycle later for the later word of
  // the pair. The crossing adds up to one cycle of clock phase and one of a late synchroniser
  // to that, so a drop in the last allowed cycle (31) may read as up to 33 cycles.
  localparam int HOLD_CYCLES = 32;
  localparam int CROSSING_SPREAD_CYCLES = 2;

  function automatic realtime window_complete_at(longint first_sample);
    longint word = (first_sample + 7) / 2;
    return adc_edge_time(2 * (word / 2) + 2) + ((word % 2 == 1) ? core_period : 0.0);
  endfunction

  task automatic check_drops_too_soon();
    for (int d = 0; d < expected_records.size(); d++) begin
      string distances = "";
      if (record_engine.exists(d)) continue;
      if (window_sample[d] < 0) begin
        fail($sformatf("window %0d dropped before the first marker, where the bench cannot time it", d));
        continue;
      end
      for (int engine = 0; engine < 2; engine++) begin
        int held = -1;
        real distance;
        for (int i = d - 1; i >= 0 && held < 0; i--)
          if (record_engine.exists(i) && record_engine[i] == engine) held = i;
        if (held < 0 || window_sample[held] < 0) begin
          fail($sformatf("window %0d dropped with no earlier window on engine %0d", d, engine));
          continue;
        end
        distance = (window_complete_at(window_sample[d]) - window_complete_at(window_sample[held])) / core_period;
        distances = $sformatf("%s %0.1f", distances, distance);
        if (distance >= real'(HOLD_CYCLES - 1 + CROSSING_SPREAD_CYCLES))
          fail($sformatf("window %0d dropped %0.1f cycles after window %0d on engine %0d, which no longer held it",
                         d, distance, held, engine));
      end
      $display("metastable: window %0d dropped, cycles after the latest windows of engines 0 and 1:%s", d, distances);
    end
  endtask

  // Bins of the frames read out, less the ions of the dropped windows
  // A record gives only the first ion of its window. The other ions of a dropped window lie in
  // bins t to t + 8 of its timestamp t, each with a count below 65536, so there a bin may fall
  // short of the model's by up to that much.
  longint bin_expected [MAX_FRAMES * 2048];
  longint bin_shortfall [MAX_FRAMES * 2048];

  task automatic check_bins_after_drops();
    int frame = 0;
    int reported = 0;

    foreach (expected_bins[i]) begin
      bin_expected[i] = longint'(expected_bins[i]);
      bin_shortfall[i] = 0;
    end
    foreach (expected_records[r]) begin
      logic [63:0] record = expected_records[r];
      longint time_field = longint'(record[63:40]);
      int ions = int'(record[39:37]);
      int count = int'(record[27:12]);
      longint position = 64 * time_field + longint'(record[36:28]);
      int high_share = (count * int'(position & 63)) >>> 6;
      int base = frame * 2048;

      if (r > 0 && record[11] != expected_records[r - 1][11]) begin
        frame++;
        base = frame * 2048;
      end
      if (frame >= expected_frame_number.size()) break;
      if (record_engine.exists(r) || ions == 0 || time_field == 64'hFF_FFFF) continue;
      if (int'(record[11]) != expected_frame_copy[frame]) begin
        fail($sformatf("bench: window %0d on copy %0d falls in frame %0d of copy %0d", r, record[11], frame,
                       expected_frame_copy[frame]));
        return;
      end
      if ((position >> 6) <= 2047) bin_expected[base + int'(position >> 6)] -= count - high_share;
      if ((position >> 6) + 1 <= 2047) bin_expected[base + int'(position >> 6) + 1] -= high_share;
      if (ions > 1)
        for (longint b = time_field; b <= time_field + 8 && b <= 2047; b++)
          bin_shortfall[base + int'(b)] += longint'(ions - 1) * 65535;
    end

    if (received_bins.num() != expected_bins.size())
      fail($sformatf("%0d bins received, expected %0d", received_bins.num(), expected_bins.size()));
    foreach (expected_bins[i]) begin
      longint value;
      if (!received_bins.exists(i)) continue;
      value = longint'(received_bins[i]);
      if (value > bin_expected[i] || value < bin_expected[i] - bin_shortfall[i]) begin
        reported++;
        if (reported <= 10)
          fail($sformatf("frame %0d bin %0d: %0d, expected %0d less at most %0d", expected_frame_number[i / 2048],
                         i % 2048, value, bin_expected[i], bin_shortfall[i]));
        else
          errors++;
      end
    end
  endtask

  task automatic run_dense();
    logic [31:0] win_count;
    logic [31:0] win_drop;
    logic [31:0] ion_count;

    load_scenario("dense", 1'b0);
    if (errors > 0) return;
    allow_missing = 1'b1;
    play_scenario(1'b0);
    #20000;
    records_missing += expected_records.size() - record_pointer;
    spi_read(ADDR_WIN_COUNT, win_count);
    spi_read(ADDR_WIN_DROP, win_drop);
    spi_read(ADDR_ION_COUNT, ion_count);
    $display("dense: %0d records received, %0d missing, WIN_COUNT %0d, WIN_DROP %0d",
             records_received, records_missing, win_count, win_drop);
    if (records_missing == 0) fail("dense scenario dropped no window");
    if (win_drop != records_missing) fail($sformatf("WIN_DROP %0d, but %0d records are missing", win_drop, records_missing));
    if (win_count != records_received) fail($sformatf("WIN_COUNT %0d, but %0d records arrived", win_count, records_received));
    if (win_count + win_drop != summary("windows")) fail("WIN_COUNT + WIN_DROP differs from the windows detected");
    if (ion_count != ions_received) fail($sformatf("ION_COUNT %0d, records carry %0d ions", ion_count, ions_received));
    check_summary_counters();
    report_latency();
  endtask

  task automatic run_hist();
    load_scenario("hist", 1'b1);
    if (errors > 0) return;
    play_scenario(1'b0);
    wait_frames(200);
    wait_records(50);
    check_records_complete();
    check_summary_counters();
    report_latency();
  endtask

  // Swaps, read-out and clear, and overrun: FRAME_LEN 2 with a marker every 13.5 us, against a
  // read-out of about 46 us, so two markers pass during every read-out after the first.
  task automatic run_frames();
    localparam int SPACING = 1350;
    logic [31:0] value;
    logic [31:0] status;
    longint marker_word;
    int after = 120;

    setup_simple(2, after);
    spi_write(ADDR_IRQ_MASK, IRQ_FRAME_READY);
    enable_acquisition();
    expect_register(ADDR_STATUS, 32'h2, 32'h0, "STATUS.ACTIVE_COPY before the first swap");
    for (int marker = 0; marker < 15; marker++) begin
      marker_word = adc_next_index();
      queue_marker();
      queue_idle(20);
      queue_train(10, 100, after);
      // One ion on bins 2047 and 2048, one on bin 2048 alone
      if (marker == 3) begin
        queue_idle(int'(marker_word + 1022 - adc_next_index()));
        queue_pulse(400, after, 1'b0, 0);
      end else if (marker == 4) begin
        queue_idle(int'(marker_word + 1023 - adc_next_index()));
        queue_pulse(500, NEIGHBOUR, 1'b1, 0);
      end
      queue_idle(int'(marker_word + SPACING - adc_next_index()));
      if (marker == 7) begin
        spi_read(ADDR_STATUS, status);
        if (status[2] !== 1'b1) fail("STATUS.READOUT_BUSY low during a read-out");
      end
      while (adc_queue.size() > 300) #1000;
    end
    queue_marker();
    wait_adc_drained();
    wait_frames(200);
    wait_records(20);
    check_records_complete();
    if (frame_gaps != 0) fail("gaps in a frame without an output reset");
    if (irq !== 1'b1) fail("irq low after a frame was read out");
    check_predicted_counters(0);
    spi_read(ADDR_IRQ_STATUS, value);
    if (value[0] !== 1'b1) fail("FRAME_READY not set");
    if (value[2] !== 1'b1) fail("IRQ_STATUS.DROP not set after HIST_DROP counted");
    expect_register(ADDR_STATUS, 32'h2, 32'(predict_active_copy) << 1, "STATUS.ACTIVE_COPY");
    spi_write(ADDR_FRAME_OVR, 32'h0);
    expect_register(ADDR_FRAME_OVR, '1, 0, "FRAME_OVR after a clear");
    $display("frames: %0d frames, FRAME_OVR %0d, HIST_DROP %0d", frames_received, predict_frame_ovr, predict_hist_drop);
    predict_frame_ovr = 0;

    // Swaps in the middle of a steady train of windows, once to each copy. Windows tagged with
    // the new active copy must not hold back the read-out of the idle one.
    for (int swap = 0; swap < 2; swap++) begin
      realtime swapped;
      while (predict_extractions < predict_frame_len) begin
        queue_marker();
        queue_idle(40);
      end
      wait_adc_drained();
      frame_started_at = -1.0;
      queue_train(20, 15, 0);
      swapped = adc_edge_time(adc_next_index());
      queue_marker();
      queue_train(120, 15, 0);
      wait_adc_drained();
      if (frame_started_at < 0.0) begin
        fail($sformatf("no read-out started during the train after swap %0d", swap));
      end else begin
        $display("frames: first packet %0.0f ns after swap %0d", frame_started_at - swapped, swap);
        if (frame_started_at - swapped > READOUT_START_NS)
          fail($sformatf("first packet %0.0f ns after the marker that swapped", frame_started_at - swapped));
      end
      wait_frames(200);
    end
    wait_records(20);
    check_records_complete();
    check_predicted_counters(0);
    report_latency();
  endtask

  // host_ready pauses in mid-packet, then a hold long enough to fill the record FIFO
  task automatic run_ready();
    int kept;
    int produced;
    int missing_before;
    int packets_before;
    logic [31:0] value;
    logic [31:0] drops;

    setup_simple(1, 0);
    enable_acquisition();
    allow_missing = 1'b1;
    sequence_counts_produced = 1'b1;

    // The second marker swaps, and frame 1 is read out while host_ready pauses
    queue_marker();
    queue_idle(20);
    queue_train(30, 30, 0);
    queue_idle(200);
    queue_marker();
    queue_idle(20);
    fork
      queue_train(150, 30, 0);
      begin
        #2000;
        for (int i = 0; i < 60; i++) begin
          #(random_range(300, 1500));
          host_ready = 1'b0;
          #(random_range(20, 900));
          host_ready = 1'b1;
        end
      end
    join
    wait_frames(200);
    wait_records(20);
    if (records_missing != 0) fail($sformatf("%0d records lost in short pauses", records_missing));
    if (packet_pauses == 0) fail("no pause hit a histogram packet");

    // Hold during the read-out of frame 2, which drops records beyond the FIFO and stops packets
    wait_adc_drained();
    missing_before = records_missing;
    produced = expected_records.size();
    queue_marker();
    queue_idle(20);
    queue_train(60, 30, 0);
    queue_idle(100);
    #1000;
    host_ready = 1'b0;
    #1000;
    packets_before = packets_received;
    wait_adc_drained();
    #5000;
    if (packets_received != packets_before) fail("histogram packets moved during a host_ready hold");
    host_ready = 1'b1;
    #5000;
    records_missing += expected_records.size() - record_pointer;
    record_pointer = expected_records.size();
    kept = (expected_records.size() - produced) - (records_missing - missing_before);
    spi_read(ADDR_REC_DROP, drops);
    $display("ready: %0d pauses, %0d in a packet, worst %0d words after host_ready fell, hold kept %0d of %0d records, REC_DROP %0d",
             ready_pauses, packet_pauses, worst_words_after_ready, kept, expected_records.size() - produced, drops);
    if (drops != records_missing) fail($sformatf("REC_DROP %0d, %0d records missing", drops, records_missing));
    if (kept < 16) fail($sformatf("only %0d records kept during the hold, the FIFO holds 16", kept));
    spi_read(ADDR_IRQ_STATUS, value);
    if (value[2] !== 1'b1) fail("IRQ_STATUS.DROP not set after REC_DROP counted");

    // The link recovers
    allow_missing = 1'b0;
    queue_train(10, 40, 0);
    wait_adc_drained();
    wait_records(20);
    wait_frames(100);
    check_records_complete();
    check_predicted_counters(int'(drops));
    report_latency();
  endtask

  // rst_n at its minimum length in mid-traffic, at a different phase each time
  task automatic run_resets();
    logic [31:0] status;

    // After the power-up reset, from whatever state the flops and macros started in, registers
    // are at their reset values, both copies read out as zeros and a clean BIST passes.
    wait_clear_done();
    check_reset_values();
    spi_write(ADDR_FRAME_LEN, 1);
    predict_frame_len = 1;
    enable_acquisition();
    queue_marker();
    queue_idle(300);
    queue_marker();
    wait_adc_drained();
    wait_frames(100);
    queue_marker();
    wait_adc_drained();
    wait_frames(100);
    spi_write(ADDR_CTRL, 32'h0);
    predict_acq = 1'b0;
    spi_write(ADDR_IRQ_MASK, IRQ_BIST_DONE);
    spi_write(ADDR_BIST_CTRL, 32'h1);
    wait_irq(1'b1, 200000.0);
    spi_read(ADDR_BIST_STATUS, status);
    if (status[16] !== 1'b1 || status[9:0] !== 10'h0)
      fail($sformatf("BIST after power-up: DONE %b, FAIL 0x%03h", status[16], status[9:0]));
    spi_write(ADDR_IRQ_STATUS, IRQ_BIST_DONE);
    spi_write(ADDR_IRQ_MASK, 32'h0);

    for (int step = 0; step < 8; step++) begin
      int kind = step % 4;
      realtime offset = 0.3 + step * 2.7 - 20.0 * $floor(step * 2.7 / 20.0);

      setup_simple(1, 0);
      enable_acquisition();
      queue_marker();
      queue_idle(20);
      queue_train(40, 24, 0);

      // Reset during a record on the link (0), after an ADC edge (1), after a core edge (2) or
      // while an SPI command crosses to the core (3)
      case (kind)
        0: begin
          int target = records_received + 3;
          wait (records_received >= target);
          wait (packet_fill > 0);
          #(offset);
          reset_chip(100.0);
        end
        1: begin
          #3000;
          @(posedge adc_clk);
          #(offset);
          reset_chip(100.0);
        end
        2: begin
          #3000;
          @(posedge core_clk);
          #(offset / 2.5);
          reset_chip(100.0);
        end
        default: begin
          realtime last_rise;
          #2000;
          last_rise = spi_next_last_rise(48);
          fork
            spi_write(ADDR_IRQ_MASK, 32'h7);
            begin
              #(last_rise - $realtime + 6.0 * offset / 2.7);
              reset_chip(100.0);
            end
          join
        end
      endcase
      $display("reset %0d, case %0d, released at %0.1f ns", step, kind, $realtime);

      // The first frame may start 100 ns after rst_n rises, and it takes effect
      if (kind != 3) begin
        #100;
        spi_write(ADDR_TRIG_THRESH, 32'h050);
        expect_register(ADDR_TRIG_THRESH, 32'hFFF, 32'h050, "TRIG_THRESH written in the first frame after reset");
        spi_write(ADDR_TRIG_THRESH, 32'h040);
      end
      expect_register(ADDR_CTRL, 32'h7, 32'h0, "CTRL after reset");
      expect_register(ADDR_IRQ_MASK, 32'h7, 32'h0, "IRQ_MASK after reset");
      expect_register(ADDR_FIT_MIN, 32'h3FFFF, 32'h20, "FIT_MIN after reset");
      expect_register(ADDR_WIN_COUNT, '1, 0, "WIN_COUNT after reset");
      expect_register(ADDR_LAT_MAX, '1, 0, "LAT_MAX after reset");
      expect_register(ADDR_STATUS, 32'h3F, 32'h1, "STATUS after reset");
    end

    // Traffic after the last reset, with records from sequence number 0
    setup_simple(1, 0);
    enable_acquisition();
    queue_marker();
    queue_idle(20);
    queue_train(20, 30, 0);
    wait_adc_drained();
    wait_records(20);
    check_records_complete();
    check_predicted_counters(0);
    report_latency();
  endtask

  // FE_RST and OUT_RST alone, then every reset at once
  task automatic run_domains();
    realtime cleared;
    realtime last_rise;
    longint first_edge;
    int baseline = 0;
    int drops_expected;
    int packets_before;

    // Settle a baseline of 80 with acquisition off, then hold it with BL_SHIFT 15
    adc_idle = {1'b0, 10'd80, 10'd80};
    setup_simple(1, 0);
    spi_write(ADDR_TRIG_THRESH, 32'd150);
    trigger_threshold = 150;
    for (int i = 0; i < 400; i++) baseline = baseline + ((((80 + 80) << 5) - baseline) >>> 4);
    spi_write(ADDR_BL_CFG, 32'h000F_0010);
    enable_acquisition();
    queue_marker();
    queue_idle(20);
    for (int i = 0; i < 10; i++) begin
      queue_pulse(300 + 10 * i, NEIGHBOUR, 1'(i % 2), 80 - (baseline >>> 6));
      queue_idle(30);
    end
    wait_adc_drained();
    wait_records(10);
    check_records_complete();

    // FE_RST in mid-traffic. Windows already taken are fitted, words that arrive while it is
    // set are not taken.
    queue_idle(100);
    for (int i = 0; i < 5; i++) begin
      queue_pulse(300, NEIGHBOUR, 1'b0, 80 - (baseline >>> 6));
      queue_idle(22);
    end
    predict_acq = 1'b0;
    last_rise = spi_next_last_rise(48);
    fork
      spi_write(ADDR_CTRL, CTRL_ACQ_EN | CTRL_FE_RST);
      begin
        #(last_rise - $realtime + 300.0);
        for (int i = 0; i < 20; i++) begin
          queue_pulse(350, NEIGHBOUR, 1'b0, 0);
          queue_idle(12);
          if (i == 10) queue_marker();
        end
      end
    join
    wait_adc_drained();

    // After the clear the baseline is 0 and the timestamp saturated until the next marker
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);
    cleared = spi_last_rise + 6.0 * core_period + 3.0 * 2.0 * ADC_HALF;
    while ($realtime < cleared) #1;
    predict_acq = 1'b1;
    predict_marker_sample = -1;
    queue_idle(30);
    queue_pulse(300, NEIGHBOUR, 1'b0, 80);
    queue_idle(60);
    wait_adc_drained();
    wait_records(10);
    check_records_complete();

    // FE_RST again, then a marker on the first ADC edge that must be taken after the clear
    spi_write(ADDR_CTRL, CTRL_ACQ_EN | CTRL_FE_RST);
    last_rise = spi_next_last_rise(48);
    cleared = last_rise + 6.0 * core_period + 3.0 * 2.0 * ADC_HALF;
    first_edge = longint'($ceil((cleared - ADC_OFFSET) / ADC_HALF));
    fork
      spi_write(ADDR_CTRL, CTRL_ACQ_EN);
      begin
        wait (adc_next_index() >= first_edge);
        if (adc_next_index() != first_edge) fail("bench: missed the first ADC edge after FE_RST");
        queue_marker();
        queue_idle(10);
        queue_pulse(420, NEIGHBOUR, 1'b1, 80);
        queue_idle(100);
      end
    join
    wait_adc_drained();
    wait_records(10);
    check_records_complete();
    expect_register(ADDR_FIFO_OVF, '1, 0, "FIFO_OVF after FE_RST");
    wait_frames(100);

    // With the baseline at 0 since FE_RST, an idle level of 0 keeps it there
    adc_idle = '0;
    queue_idle(50);

    // OUT_RST in the middle of a frame read-out
    queue_marker();
    queue_idle(20);
    queue_train(20, 30, 0);
    wait_adc_drained();
    wait_records(5);
    last_rise = spi_next_last_rise(48);
    close_link(last_rise + 6.0 * core_period + 4.0 * 2.0 * HOST_HALF);
    spi_write(ADDR_CTRL, CTRL_ACQ_EN | CTRL_OUT_RST);
    #300;
    flush_receiver();
    frame_gap_allowed = 1'b1;
    drops_expected = expected_records.size();
    queue_idle(20);
    queue_train(12, 40, 0);
    queue_idle(100);
    wait_adc_drained();
    drops_expected = expected_records.size() - drops_expected;
    drop_pending_records();
    last_rise = spi_next_last_rise(48);
    link_open_from = host_edge_after(last_rise, 3);
    link_silent = 1'b0;
    packets_before = packets_received;
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);
    #3000;
    if (packets_received == packets_before) fail("read-out did not resume after OUT_RST");
    queue_train(10, 40, 0);
    wait_adc_drained();
    wait_frames(100);
    wait_records(10);
    check_records_complete();
    expect_register(ADDR_REC_DROP, '1, drops_expected, "REC_DROP after OUT_RST");
    if (frame_gaps != 1) fail($sformatf("the frame cut by OUT_RST shows %0d gaps in its packets", frame_gaps));

    // Every reset at once
    spi_write(ADDR_CTRL, CTRL_ACQ_EN | CTRL_FE_RST | CTRL_OUT_RST);
    predict_acq = 1'b0;
    queue_train(20, 30, 0);
    #1500;
    reset_chip(100.0);
    #100;
    spi_write(ADDR_IRQ_MASK, 32'h1);
    expect_register(ADDR_IRQ_MASK, 32'h7, 32'h1, "IRQ_MASK written in the first frame after reset");
    expect_register(ADDR_CTRL, 32'h7, 32'h0, "CTRL after reset");
    expect_register(ADDR_BL_CFG, 32'h000F_0FFF, 32'h0004_0010, "BL_CFG after reset");
    setup_simple(1, 0);
    enable_acquisition();
    queue_marker();
    queue_idle(20);
    queue_train(20, 30, 0);
    wait_adc_drained();
    wait_records(20);
    check_records_complete();
    check_predicted_counters(0);
    report_latency();
  endtask

  // Count rounding, LAT_MAX of single windows and HIST_DROP past 2**14
  // Peaks of 391 and 782 with a reciprocal of 19401 put 16382 or 16383 in the low 14 bits of
  // pu * R, so a carry lost or added below bit 14 changes the count.
  localparam int ROUNDING_RECIPROCAL = 19401;
  localparam int ROUNDING_AFTER = 120;
  localparam int DROP_PULSES = 8256;

  task automatic run_counts();
    int heights [2] = '{391, 782};
    logic [31:0] latency;
    string single_latencies = "";

    wait_clear_done();
    reciprocal = ROUNDING_RECIPROCAL;
    setup_simple(16, 0);
    foreach (heights[i]) load_simple_row(phase_of(heights[i], NEIGHBOUR, ROUNDING_AFTER));
    enable_acquisition();

    // A window on an idle engine, starting on the later sample of its word (five words) or on
    // the earlier one (four words). From the last word's load, the record needs one cycle of
    // baseline and trigger, one of dispatch, 31 from E0 to rec_*, one of transport and the FIFO
    // write, so the latency is at least 39 or 38 cycles.
    for (int i = 0; i < 6; i++) begin
      bit odd = 1'(i % 2);
      spi_write(ADDR_LAT_MAX, 32'h0);
      queue_idle(10);
      queue_pulse(random_range(SIMPLE_FIT_MIN + 10, 1000), NEIGHBOUR, odd, 0);
      queue_idle(30);
      wait_adc_drained();
      wait_records(10);
      spi_read(ADDR_LAT_MAX, latency);
      single_latencies = $sformatf("%s %0d", single_latencies, latency);
      if (latency < (odd ? 38 : 39) || latency > RECORD_LATENCY_LIMIT)
        fail($sformatf("LAT_MAX %0d after one %s-word window", latency, odd ? "four" : "five"));
    end
    check_records_complete();

    // Before the first marker every share lands above bin 2047, so each ion drops two shares.
    // Pulses go in pairs of one height, so that both engines fit both heights.
    for (int i = 0; i < DROP_PULSES; i++) begin
      queue_pulse(heights[(i / 2) % 2], ROUNDING_AFTER, 1'b0, 0);
      queue_idle(7);
      while (adc_queue.size() > 2000) #2000;
    end
    wait_adc_drained();
    wait_records(20);
    check_records_complete();
    if (predict_hist_drop <= 16384) fail("bench: HIST_DROP does not pass 16384");
    if (records_by_engine[0] == 0 || records_by_engine[1] == 0)
      fail($sformatf("records by engine %0d and %0d, both engines must fit", records_by_engine[0], records_by_engine[1]));
    check_predicted_counters(0);
    $display("counts: LAT_MAX of single windows%s, %0d records, HIST_DROP %0d", single_latencies,
             records_received, predict_hist_drop);

    check_fifo_overflow();
    report_latency();
  endtask

  // ADC words lost while core_clk runs at a third of its rate
  // Timestamps count the samples that reach the core, so every lost word takes 2 off the
  // timestamps after it. The records that follow then show how many words were lost.
  task automatic check_fifo_overflow();
    realtime nominal = core_period;
    logic [31:0] lost;
    logic [31:0] value;

    queue_marker();
    queue_idle(20);
    queue_train(4, 30, 0);
    wait_adc_drained();
    wait_records(10);
    check_records_complete();
    expect_register(ADDR_FIFO_OVF, '1, 0, "FIFO_OVF before the slow core clock");
    spi_write(ADDR_IRQ_STATUS, IRQ_DROP);

    queue_idle(400);
    core_period = 3.0 * nominal;
    wait (adc_queue.size() == 0);
    core_period = nominal;
    #1000;
    spi_read(ADDR_FIFO_OVF, lost);
    if (lost == 0 || lost[0] !== 1'b0) fail($sformatf("FIFO_OVF %0d after a slow core clock, expected an even count above 0", lost));
    predict_fifo_ovf = int'(lost);
    predict_marker_sample += 2 * longint'(lost);
    spi_read(ADDR_IRQ_STATUS, value);
    if (value[2] !== 1'b1) fail("IRQ_STATUS.DROP not set after FIFO_OVF counted");

    queue_train(4, 30, 0);
    wait_adc_drained();
    wait_records(10);
    check_records_complete();
    check_predicted_counters(0);
    $display("counts: FIFO_OVF %0d words lost while core_clk ran at %0.2f ns", lost, 3.0 * nominal);
  endtask

  // Every register at its reset value
  task automatic check_reset_values();
    logic [6:0] unlisted [7] = '{7'h09, 7'h0F, 7'h19, 7'h1B, 7'h20, 7'h40, 7'h7F};

    expect_register(ADDR_ID, '1, CHIP_ID, "ID");
    expect_register(ADDR_CTRL, 32'h7, 32'h0, "CTRL");
    expect_register(ADDR_STATUS, 32'h3F, 32'h1, "STATUS");
    expect_register(ADDR_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS");
    expect_register(ADDR_IRQ_MASK, 32'h7, 32'h0, "IRQ_MASK");
    expect_register(ADDR_BL_CFG, 32'h000F_0FFF, 32'h0004_0010, "BL_CFG");
    expect_register(ADDR_TRIG_THRESH, 32'hFFF, 32'h040, "TRIG_THRESH");
    expect_register(ADDR_FIT_MIN, 32'h3FFFF, 32'h00020, "FIT_MIN");
    expect_register(ADDR_FRAME_LEN, 32'hFFFF, 32'h0010, "FRAME_LEN");
    for (int i = 0; i < 4; i++) expect_register(ADDR_TPL_ROW0 + 7'(i), '1, 0, $sformatf("TPL_ROW%0d", i));
    for (int a = ADDR_WIN_COUNT; a <= ADDR_LAT_MAX; a++) expect_register(7'(a), '1, 0, $sformatf("counter 0x%02h", a));
    expect_register(ADDR_BIST_STATUS, 32'h3_03FF, 32'h0, "BIST_STATUS");
    expect_register(ADDR_BIST_CYCLES, '1, 32'h0, "BIST_CYCLES");
    expect_register(ADDR_BIST_FAULT, 32'h3FF, 32'h0, "BIST_FAULT");
    foreach (unlisted[i]) expect_register(unlisted[i], '1, 0, $sformatf("unlisted address 0x%02h", unlisted[i]));
  endtask

  // SPI reset values, fields, frame boundaries, write timing and access during acquisition
  task automatic run_spi();
    logic [31:0] value;
    logic [31:0] unused;

    wait_clear_done();

    check_reset_values();

    // Writes and read-back, fields that read back differently, writes that are ignored
    spi_write(ADDR_BL_CFG, 32'h0000_0F80);
    expect_register(ADDR_BL_CFG, 32'h000F_0FFF, 32'h0001_0F80, "BL_CFG with BL_SHIFT 0");
    spi_write(ADDR_FRAME_LEN, 32'h0);
    expect_register(ADDR_FRAME_LEN, 32'hFFFF, 32'h1, "FRAME_LEN 0");
    spi_write(ADDR_FIT_MIN, 32'h2_ABCD);
    spi_write(ADDR_TRIG_THRESH, 32'h9A5);
    spi_write(ADDR_BIST_FAULT, 32'h2A5);
    for (int i = 0; i < 4; i++) spi_write(ADDR_TPL_ROW0 + 7'(i), 32'h1234_5670 + i);
    spi_write(ADDR_ID, 32'h0);
    spi_write(7'h09, 32'hFFFF_FFFF);
    spi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    spi_write(ADDR_BIST_CYCLES, 32'hFFFF_FFFF);
    expect_register(ADDR_FIT_MIN, 32'h3FFFF, 32'h2_ABCD, "FIT_MIN");
    expect_register(ADDR_TRIG_THRESH, 32'hFFF, 32'h9A5, "TRIG_THRESH");
    expect_register(ADDR_BIST_FAULT, 32'h3FF, 32'h2A5, "BIST_FAULT");
    for (int i = 0; i < 4; i++) expect_register(ADDR_TPL_ROW0 + 7'(i), '1, 32'h1234_5670 + i, $sformatf("TPL_ROW%0d", i));
    expect_register(ADDR_ID, '1, CHIP_ID, "ID after a write");
    expect_register(7'h09, '1, 0, "unlisted address after a write");
    expect_register(ADDR_STATUS, 32'h3F, 32'h1, "STATUS after a write");
    expect_register(ADDR_BIST_CYCLES, '1, 32'h0, "BIST_CYCLES after a write");
    spi_write(ADDR_BIST_FAULT, 32'h0);
    spi_write(ADDR_TRIG_THRESH, 32'h040);
    spi_write(ADDR_BL_CFG, 32'h0004_0010);

    // A frame that ends before its last bit is ignored
    spi_frame({8'h00, 1'b0, ADDR_FIT_MIN, 8'h00, 32'h0000_0055}, 48, 47, unused);
    spi_frame({8'h00, 1'b0, ADDR_FIT_MIN, 8'h00, 32'h0000_0066}, 48, 20, unused);
    expect_register(ADDR_FIT_MIN, 32'h3FFFF, 32'h2_ABCD, "FIT_MIN after cut frames");
    spi_frame({1'b1, ADDR_FIT_MIN, 8'h00, 40'h0}, 56, 30, unused);
    expect_register(ADDR_FIT_MIN, 32'h3FFFF, 32'h2_ABCD, "FIT_MIN after a cut read");

    // A second command made by CS_N rising would repeat or zero one of these writes
    spi_write(ADDR_IRQ_MASK, 32'h5);
    spi_write(ADDR_FRAME_LEN, 32'h0123);
    expect_register(ADDR_IRQ_MASK, 32'h7, 32'h5, "IRQ_MASK");
    expect_register(ADDR_FRAME_LEN, 32'hFFFF, 32'h0123, "FRAME_LEN");
    expect_register(ADDR_FRAME_LEN, 32'hFFFF, 32'h0123, "FRAME_LEN read twice");

    // A share dropped before the first marker sets IRQ_STATUS.DROP; irq follows IRQ_MASK
    setup_simple(1, 0);
    spi_write(ADDR_IRQ_MASK, 32'h0);
    enable_acquisition();
    queue_idle(10);
    queue_pulse(300, NEIGHBOUR, 1'b0, 0);
    queue_idle(50);
    wait_adc_drained();
    wait_records(10);
    expect_register(ADDR_HIST_DROP, '1, 1, "HIST_DROP from a pulse before the first marker");
    expect_register(ADDR_IRQ_STATUS, 32'h7, IRQ_DROP, "IRQ_STATUS after a drop");
    if (irq !== 1'b0) fail("irq high with IRQ_MASK 0");
    spi_write(ADDR_IRQ_MASK, IRQ_DROP);
    wait_irq(1'b1, 1000.0);
    if (irq !== 1'b1) fail("irq did not rise after IRQ_MASK was written");
    else if (irq_rose - spi_last_rise > 6.0 * core_period + 0.5)
      fail($sformatf("IRQ_MASK write took effect %0.1f ns after its last bit", irq_rose - spi_last_rise));
    spi_write(ADDR_IRQ_STATUS, IRQ_FRAME_READY | IRQ_BIST_DONE);
    expect_register(ADDR_IRQ_STATUS, 32'h7, IRQ_DROP, "IRQ_STATUS after clearing other bits");
    if (irq !== 1'b1) fail("irq fell after other IRQ_STATUS bits were cleared");
    spi_write(ADDR_IRQ_STATUS, IRQ_DROP);
    wait_irq(1'b0, 1000.0);
    if (irq !== 1'b0) fail("irq stayed high after DROP was cleared");
    else if (irq_fell - spi_last_rise > 6.0 * core_period + 0.5)
      fail($sformatf("IRQ_STATUS write took effect %0.1f ns after its last bit", irq_fell - spi_last_rise));
    spi_write(ADDR_HIST_DROP, 32'h1234);
    expect_register(ADDR_HIST_DROP, '1, 0, "HIST_DROP after a clear");
    predict_hist_drop = 0;

    // Access during acquisition
    queue_marker();
    queue_idle(20);
    fork
      queue_train(200, 30, 0);
      begin
        logic [31:0] last_count = 0;
        repeat (8) begin
          spi_read(ADDR_WIN_COUNT, value);
          if (value < last_count) fail("WIN_COUNT fell");
          last_count = value;
          expect_register(ADDR_FRAME_LEN, 32'hFFFF, 32'h1, "FRAME_LEN during acquisition");
        end
      end
    join
    wait_adc_drained();
    wait_records(10);
    check_records_complete();
    check_predicted_counters(0);
    report_latency();

    // A frame cut by rst_n is ignored, even when its clocks go on after the reset
    fork
      spi_write(ADDR_FRAME_LEN, 32'h0077);
      begin
        #2000;
        reset_chip(100.0);
      end
    join
    expect_register(ADDR_FRAME_LEN, 32'hFFFF, 32'h0010, "FRAME_LEN after a frame cut by rst_n");

    // A frame entirely within rst_n is ignored
    fork
      reset_chip(5300.0);
      begin
        #50;
        spi_write(ADDR_FRAME_LEN, 32'h0078);
      end
    join
    #100;
    expect_register(ADDR_FRAME_LEN, 32'hFFFF, 32'h0010, "FRAME_LEN after a frame during rst_n");
    expect_register(ADDR_LAT_MAX, '1, 0, "LAT_MAX after reset");
  endtask

  // Memory BIST, a clean run and then one fault per macro
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] cycles;
    realtime started;
    realtime elapsed;
    int clean_cycles = 0;

    wait_clear_done();
    spi_write(ADDR_IRQ_MASK, IRQ_BIST_DONE);

    // Ignored while acquisition is enabled
    spi_write(ADDR_CTRL, CTRL_ACQ_EN);
    spi_write(ADDR_BIST_CTRL, 32'h1);
    expect_register(ADDR_BIST_STATUS, 32'h3_0000, 32'h0, "BIST_STATUS after a start during acquisition");
    spi_write(ADDR_CTRL, 32'h0);

    for (int run = 0; run <= 10; run++) begin
      logic [31:0] fault = (run == 0) ? 32'h0 : 32'h1 << (run - 1);
      spi_write(ADDR_BIST_FAULT, fault);
      spi_write(ADDR_BIST_CTRL, 32'h1);
      started = spi_last_rise;
      if (run == 0) begin
        // Template writes, ACQ_EN and a second start are held off while BIST runs
        load_simple_row(32);
        rows_loaded[32] = 1'b0;
        spi_write(ADDR_CTRL, CTRL_ACQ_EN);
        spi_read(ADDR_STATUS, status);
        if (status[4] !== 1'b1 || status[5] !== 1'b0)
          fail($sformatf("STATUS 0x%02h during BIST, expected BIST_BUSY 1 and ACQ_ON 0", status[5:0]));
        spi_write(ADDR_BIST_CTRL, 32'h1);
        spi_write(ADDR_CTRL, 32'h0);
      end
      wait_irq(1'b1, 200000.0);
      if (irq !== 1'b1) begin
        fail($sformatf("BIST run %0d never finished", run));
        return;
      end
      elapsed = irq_rose - started;
      spi_read(ADDR_BIST_STATUS, status);
      spi_read(ADDR_BIST_CYCLES, cycles);
      if (status[16] !== 1'b1 || status[17] !== 1'b0) fail("BIST_STATUS DONE or BUSY wrong after BIST");
      if (status[9:0] !== fault[9:0])
        fail($sformatf("BIST_FAULT 0x%03h gives FAIL 0x%03h", fault[9:0], status[9:0]));
      if (cycles > BIST_CYCLE_LIMIT) fail($sformatf("BIST_CYCLES %0d above %0d", cycles, BIST_CYCLE_LIMIT));
      if (real'(cycles) * core_period > elapsed + 2.0 * core_period || real'(cycles) * core_period < elapsed - 12.0 * core_period)
        fail($sformatf("BIST_CYCLES %0d, but BIST_DONE came %0.0f core cycles after the start", cycles, elapsed / core_period));
      if (run == 0) clean_cycles = int'(cycles);
      spi_write(ADDR_IRQ_STATUS, IRQ_BIST_DONE);
      wait_irq(1'b0, 100.0);
      if (irq !== 1'b0) fail("irq high after BIST_DONE was cleared");
    end
    $display("FIGURE bist_cycles %0d", clean_cycles);

    // After a clean BIST both copies and the template rows hold zeros
    spi_write(ADDR_BIST_FAULT, 32'h0);
    spi_write(ADDR_BIST_CTRL, 32'h1);
    wait_irq(1'b1, 200000.0);
    spi_write(ADDR_IRQ_STATUS, IRQ_BIST_DONE);
    spi_write(ADDR_FIT_MIN, SIMPLE_FIT_MIN);
    spi_write(ADDR_FRAME_LEN, 1);
    predict_frame_len = 1;
    zero_templates = 1'b1;
    enable_acquisition();
    queue_marker();
    queue_idle(20);
    queue_train(4, 30, 0);
    queue_idle(300);
    queue_marker();
    wait_adc_drained();
    wait_frames(100);
    queue_marker();
    wait_adc_drained();
    wait_frames(100);
    wait_records(10);
    check_records_complete();
    check_predicted_counters(0);
    report_latency();
  endtask

  // Synchronisers that settle late
  // Only the RTL carries the model. A netlist shows no change to it, and the run then checks the
  // workload with every change settling on time.
  task automatic report_late_sync();
    if (sync_model_pkg::changes == 0) begin
      $display("metastable: no synchroniser model in this design, every change settled on time");
      return;
    end
    $display("metastable: %0d of %0d synchroniser input changes settled one cycle late",
             sync_model_pkg::late, sync_model_pkg::changes);
    if (sync_model_pkg::late == 0) fail("metastable: no change settled late");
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
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    if (test_name == "metastable" || $test$plusargs("late_sync")) sync_model_pkg::start(seed);
    predictor_reset();

    // Power-up reset at its minimum length. The chip runs from its random
    // start for a few clocks first, so that rst_n falls on every reset net
    // and reaches flops whose clocks are gated off.
    #60;
    rst_n = 1'b0;
    close_link($realtime);
    #20;
    flush_receiver();
    powered_up = 1'b1;
    #80;
    rst_n = 1'b1;
    #100;

    case (test_name)
      "workload": run_workload();
      "metastable": run_metastable();
      "dense":    run_dense();
      "hist":     run_hist();
      "frames":   run_frames();
      "ready":    run_ready();
      "resets":   run_resets();
      "domains":  run_domains();
      "spi":      run_spi();
      "bist":     run_bist();
      "counts":   run_counts();
      default:    fail({"unknown test ", test_name});
    endcase

    if (sync_model_pkg::enable) report_late_sync();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
