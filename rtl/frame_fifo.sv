// Histogram packets from the read-out stream, crossed to host_clk.
// Each packet is nine 32-bit entries, a header (first, copy and last flags, first bin / 8, frame
// number) and then eight bins, so every entry is two link words. The header is written in the
// cycle before the packet's first bin is taken. After an output-path reset the stream is skipped
// up to the next packet boundary, and the host side flushes the FIFO while it is reset.
module frame_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        ro_valid,
  output logic        ro_ready,
  input  logic [10:0] ro_bin,
  input  logic [31:0] ro_value,
  input  logic        ro_copy,
  input  logic [15:0] ro_frame,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_clear,
  input  logic        read,
  output logic        available,
  output logic [31:0] entry
);

  function automatic logic [3:0] to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  // Packet builder
  logic        full;
  logic        header_done;
  logic        packet_start;
  logic        header_write;
  logic        bin_write;
  logic        write;
  logic [31:0] header;
  logic [31:0] write_entry;

  assign packet_start = (ro_bin[2:0] == 3'd0);
  assign header_write = ro_valid & ~clear & ~full & ~header_done & packet_start;
  assign bin_write = ro_valid & ~clear & ~full & header_done;
  assign write = header_write | bin_write;
  assign ro_ready = ~clear & (header_done ? ~full : ~packet_start);

  assign header = {(ro_bin[10:3] == 8'd0), ro_copy, (ro_bin[10:3] == 8'd255), 5'd0,
                   ro_bin[10:3], ro_frame};
  assign write_entry = header_done ? ro_value : header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_done <= 1'b0;
    end else if (clear) begin
      header_done <= 1'b0;
    end else if (header_write) begin
      header_done <= 1'b1;
    end else if (bin_write & (ro_bin[2:0] == 3'd7)) begin
      header_done <= 1'b0;
    end
  end

  // Write side
  logic [3:0]  write_count;
  logic [3:0]  write_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_core;

  assign full = (write_gray == {~read_gray_core[3:2], read_gray_core[1:0]});
  assign write_next = write_count + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // Storage, one clock gate per entry
  logic [7:0][31:0] storage;

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clk;
    logic [31:0] held_entry;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write & (write_count[2:0] == 3'(index))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_entry <= write_entry;
    end

    assign storage[index] = held_entry;
  end

  // Pointer synchronisers
  logic [3:0] read_gray;
  logic [3:0] write_gray_host;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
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
  logic [3:0] read_count;
  logic [3:0] read_next;

  assign available = (read_gray != write_gray_host);
  assign entry = storage[read_count[2:0]];
  assign read_next = read_count + 4'd1;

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
