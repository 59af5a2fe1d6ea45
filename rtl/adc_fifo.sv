// ADC word FIFO from adc_clk to core_clk.
// The write side stores one pair of words per adc_clk cycle in eight pair entries, so it holds
// sixteen words. The read side loads one word per core cycle into its read register, the earlier
// word of a pair first, and passes a pair entry back once both words are read. A pair that finds
// the FIFO full is lost, and a Gray count of lost pairs crosses to the core for FIFO_OVF.
module adc_fifo (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        test_mode,
  input  logic        pair_valid,
  input  logic [41:0] pair_word,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  output logic        word_valid,
  output logic [20:0] word,
  output logic        overflow_pulse
);

  function automatic logic [3:0] to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // Write pointer
  logic [3:0] write_count;
  logic [3:0] write_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_adc;
  logic       full;
  logic       write;

  assign full = (write_gray == {~read_gray_adc[3:2], read_gray_adc[1:0]});
  assign write = pair_valid & ~full;
  assign write_next = write_count + 4'd1;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // Storage, one clock gate per entry
  // Eight entries cover the pointer round trip even when both synchronisers settle a cycle
  // late. Four entries were enough only when neither did.
  logic [7:0][41:0] storage;

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clk;
    logic [41:0] entry;

    clock_gate u_clock_gate (
      .clk        (adc_clk),
      .enable     (write & (write_count[2:0] == 3'(index))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= pair_word;
    end

    assign storage[index] = entry;
  end

  // Lost pairs, as a two-bit Gray count
  logic [1:0] lost_gray;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      lost_gray <= '0;
    end else if (pair_valid & full) begin
      lost_gray <= {lost_gray[0], ~lost_gray[1]};
    end
  end

  // Pointer synchronisers
  logic [3:0] read_gray;
  logic [3:0] write_gray_core;
  logic [1:0] lost_gray_core;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_2ff u_read_sync (
      .clk  (adc_clk),
      .rst_n(adc_rst_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_adc[bit_index])
    );

    sync_2ff u_write_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_core[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_lost_sync
    sync_2ff u_lost_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (lost_gray[bit_index]),
      .q    (lost_gray_core[bit_index])
    );
  end

  // Read side
  logic [3:0] read_count;
  logic [3:0] read_next;
  logic       second;
  logic       empty;
  logic       take;
  logic [41:0] head;

  assign empty = (read_gray == write_gray_core);
  assign take = ~clear & ~empty;
  assign read_next = read_count + 4'd1;
  assign head = storage[read_count[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_gray <= '0;
      second <= 1'b0;
    end else if (clear) begin
      read_count <= '0;
      read_gray <= '0;
      second <= 1'b0;
    end else if (take) begin
      second <= ~second;
      if (second) begin
        read_count <= read_next;
        read_gray <= to_gray(read_next);
      end
    end
  end

  // Read register, the first register of the core domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= take;
      if (take) begin
        word <= second ? head[41:21] : head[20:0];
      end
    end
  end

  // Lost pairs seen in the core
  // FE_RST returns the Gray count to 0, which must not count as a loss.
  logic [1:0] lost_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_seen <= '0;
    end else begin
      lost_seen <= lost_gray_core;
    end
  end

  assign overflow_pulse = ~clear & (lost_seen != lost_gray_core);

endmodule
