// Record FIFO from the engines to the host link, one 64-bit record per entry.
// Records first pass a transport register, the one register stage between the engines and the
// east end, and are written in the next cycle with their sequence number. A record that finds the
// FIFO full, or arrives while the output path is reset, is dropped and counted. The host side
// flushes the FIFO while it is reset, so no pointer is reset across the crossing.
module rec_fifo
  import chinook_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      clear,
  input  logic [NUM_ENGINES-1:0]    rec_valid,
  input  logic [24*NUM_ENGINES-1:0] rec_time,
  input  logic [3*NUM_ENGINES-1:0]  rec_ions,
  input  logic [9*NUM_ENGINES-1:0]  rec_centroid,
  input  logic [16*NUM_ENGINES-1:0] rec_count,
  input  logic [NUM_ENGINES-1:0]    rec_copy,
  input  logic [NUM_ENGINES-1:0]    rec_edge,
  input  logic [NUM_ENGINES-1:0]    rec_sat,
  input  logic [6:0]                rec_latency,
  output logic                      drop_pulse,
  output logic                      latency_valid,
  output logic [6:0]                latency,
  input  logic                      host_clk,
  input  logic                      host_rst_n,
  input  logic                      host_clear,
  input  logic                      read,
  output logic                      available,
  output logic [63:0]               record
);

  function automatic logic [4:0] to_gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  // Engine merge
  // Engines start E0 only in their own template slot, so at most one record arrives per cycle.
  logic        merged_valid;
  logic [55:0] merged;

  always_comb begin
    merged = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      logic [55:0] fields;
      fields = {rec_time[24*engine +: 24],
                rec_ions[3*engine +: 3],
                rec_centroid[9*engine +: 9],
                rec_count[16*engine +: 16],
                rec_copy[engine],
                1'(engine),
                rec_edge[engine],
                rec_sat[engine]};
      merged = merged | ({56{rec_valid[engine]}} & fields);
    end
  end

  assign merged_valid = |rec_valid;

  // Transport register
  logic        transport_valid;
  logic [55:0] transport;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
      transport <= '0;
      latency <= '0;
    end else begin
      transport_valid <= merged_valid;
      if (merged_valid) begin
        transport <= merged;
        latency <= rec_latency;
      end
    end
  end

  // Write side
  logic [4:0]  write_count;
  logic [4:0]  write_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_core;
  logic [7:0]  sequence_number;
  logic        full;
  logic        write;

  assign full = (write_gray == {~read_gray_core[4:3], read_gray_core[2:0]});
  assign write = transport_valid & ~full & ~clear;
  assign write_next = write_count + 5'd1;
  assign drop_pulse = transport_valid & ~write;
  assign latency_valid = write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      sequence_number <= '0;
    end else begin
      if (write) begin
        write_count <= write_next;
        write_gray <= to_gray(write_next);
      end

      if (clear) begin
        sequence_number <= '0;
      end else if (transport_valid) begin
        sequence_number <= sequence_number + 8'd1;
      end
    end
  end

  // Storage, one clock gate per entry
  logic [15:0][63:0] storage;

  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write & (write_count[3:0] == 4'(index))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {transport, sequence_number};
    end

    assign storage[index] = entry;
  end

  // Pointer synchronisers
  logic [4:0] read_gray;
  logic [4:0] write_gray_host;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    sync_2ff u_read_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_core[bit_index])
    );

    sync_2ff u_write_sync (
      .clk  (host_clk),
      .rst_n(host_rst_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_host[bit_index])
    );
  end

  // Read side
  // The flush moves the read pointer by several Gray steps at once. The core side stays cleared
  // until two core cycles after the flush ends, so it never uses the pointer while it settles.
  logic [4:0] read_count;
  logic [4:0] read_next;

  assign available = (read_gray != write_gray_host);
  assign record = storage[read_count[3:0]];
  assign read_next = read_count + 5'd1;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (host_clear) begin
      read_count <= from_gray(write_gray_host);
      read_gray <= write_gray_host;
    end else if (read & available) begin
      read_count <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

endmodule
