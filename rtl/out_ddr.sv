// Host link: arbiter and DDR launch on host_clk.
// Each host_clk cycle sends one 32-bit unit as two words, the upper half first. A record is two
// units and a histogram packet nine, and a waiting record always goes first at a packet boundary.
// Every east output has its own pair of flops, one per edge, and a mux selected by host_clk at its
// pad, and out_clk comes out of the same structure with constant inputs.
module out_ddr (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_clear,
  input  logic        host_ready,
  input  logic        test_mode,
  input  logic [7:0]  scan_out,
  input  logic        rec_available,
  input  logic [63:0] rec_data,
  output logic        rec_read,
  input  logic        frame_available,
  input  logic [31:0] frame_entry,
  output logic        frame_read,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_frame,
  output logic        out_clk
);

  // Host ready
  logic ready;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_ready_sync (
    .clk  (host_clk),
    .rst_n(host_rst_n),
    .d    (host_ready),
    .q    (ready)
  );

  // Arbiter
  typedef enum logic [1:0] {
    Boundary,
    RecordLow,
    Packet
  } link_state_t;

  link_state_t state;
  logic [3:0]  packet_entry;
  logic        go;
  logic        record_high;
  logic        record_low;
  logic        packet_header;
  logic        packet_bins;
  logic        send;
  logic [31:0] unit;

  assign go = ready & ~host_clear;
  assign record_high = go & (state == Boundary) & rec_available;
  assign record_low = go & (state == RecordLow);
  assign packet_header = go & (state == Boundary) & ~rec_available & frame_available;
  assign packet_bins = go & (state == Packet) & frame_available;
  assign send = record_high | record_low | packet_header | packet_bins;
  assign rec_read = record_low;
  assign frame_read = packet_header | packet_bins;

  always_comb begin
    if (record_high) begin
      unit = rec_data[63:32];
    end else if (record_low) begin
      unit = rec_data[31:0];
    end else begin
      unit = frame_entry;
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      state <= Boundary;
      packet_entry <= '0;
    end else if (host_clear) begin
      state <= Boundary;
      packet_entry <= '0;
    end else if (record_high) begin
      state <= RecordLow;
    end else if (record_low) begin
      state <= Boundary;
    end else if (packet_header) begin
      state <= Packet;
      packet_entry <= 4'd1;
    end else if (packet_bins) begin
      packet_entry <= packet_entry + 4'd1;
      if (packet_entry == 4'd8) begin
        state <= Boundary;
      end
    end
  end

  // Launch
  // The rising-edge flops take the first word and show it in the low half of the cycle. The
  // second word waits in a hold register for the falling-edge flops, which show it in the
  // following high half.
  logic [17:0] first;
  logic [17:0] second;
  logic [17:0] hold;
  logic [17:0] rise_q;
  logic [17:0] fall_q;

  assign first = {send, packet_header, unit[31:16]};
  assign second = {send, 1'b0, unit[15:0]};

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      rise_q <= '0;
      hold <= '0;
    end else begin
      rise_q[17:16] <= first[17:16];
      hold[17:16] <= second[17:16];
      if (send) begin
        rise_q[15:0] <= first[15:0];
        hold[15:0] <= second[15:0];
      end
    end
  end

  always_ff @(negedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      fall_q <= '0;
    end else begin
      fall_q[17] <= hold[17] & ~host_clear;
      fall_q[16:0] <= hold[16:0];
    end
  end

  // Forwarded clock flops
  // Constant inputs and no reset, so the clock keeps running through every reset. They are kit
  // cells because synthesis would otherwise fold a flop with a constant input into a tie cell.
  logic host_clk_n;
  logic clock_rise_q;
  logic clock_fall_q;

  assign host_clk_n = ~host_clk;

  sg13g2_dfrbpq_1 u_clock_rise (
    .CLK    (host_clk),
    .D      (1'b0),
    .RESET_B(1'b1),
    .Q      (clock_rise_q)
  );

  sg13g2_dfrbpq_1 u_clock_fall (
    .CLK    (host_clk_n),
    .D      (1'b1),
    .RESET_B(1'b1),
    .Q      (clock_fall_q)
  );

  // Pad muxes
  // Every east output passes the same two kit muxes, the edge select and the test select, so
  // the data and the forwarded clock see the same cells. In test mode out_data[7:0] carry the
  // scan outputs and the other outputs are held low.
  logic [18:0] rise_bits;
  logic [18:0] fall_bits;
  logic [18:0] test_bits;
  logic [18:0] edge_bits;
  logic [18:0] pad_bits;

  assign rise_bits = {clock_rise_q, rise_q};
  assign fall_bits = {clock_fall_q, fall_q};
  assign test_bits = {11'd0, scan_out};

  for (genvar bit_index = 0; bit_index < 19; bit_index++) begin : g_pad
    clock_mux u_edge_mux (
      .clk_0  (rise_bits[bit_index]),
      .clk_1  (fall_bits[bit_index]),
      .select (host_clk),
      .clk_out(edge_bits[bit_index])
    );

    clock_mux u_test_mux (
      .clk_0  (edge_bits[bit_index]),
      .clk_1  (test_bits[bit_index]),
      .select (test_mode),
      .clk_out(pad_bits[bit_index])
    );
  end

  assign out_data = pad_bits[15:0];
  assign out_frame = pad_bits[16];
  assign out_valid = pad_bits[17];
  assign out_clk = pad_bits[18];

endmodule
