// One histogram copy in four two-port macros, an even and an odd bank each split into a low and a
// high half. An update reads its bin on port A (U0), takes the read data from the capture register
// at the macro pins (U1), adds with forwarding and saturation (U2) and writes on port B (U3). The
// macros have no collision handling, so U2 forwards from the write in U3 and from the two writes
// before it, the older of which lands on the same clock edge as the read. When idle, the copy
// streams bins 0 to 2047 out of the capture registers and clears each pair behind its read, and
// after reset it clears all 512 words of every macro in parallel.
module hist_copy #(
  parameter bit COPY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        even_valid,
  input  logic        even_copy,
  input  logic [9:0]  even_addr,
  input  logic [15:0] even_value,
  input  logic        odd_valid,
  input  logic        odd_copy,
  input  logic [9:0]  odd_addr,
  input  logic [15:0] odd_value,
  output logic        busy,
  input  logic        clear_start,
  input  logic        readout_start,
  output logic        ro_valid,
  input  logic        ro_ready,
  output logic [10:0] ro_bin,
  output logic [31:0] ro_value,
  output logic        done,
  input  logic        bist_en,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_access,
  input  logic        bist_port_b,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic [3:0]  bist_fault,
  output logic [3:0]  bist_fail
);

  // Updates for this copy, bank 0 even and bank 1 odd
  logic [1:0]  in_valid;
  logic [9:0]  in_addr [2];
  logic [15:0] in_value [2];

  assign in_valid[0] = even_valid & (even_copy == COPY);
  assign in_valid[1] = odd_valid & (odd_copy == COPY);
  assign in_addr[0]  = even_addr;
  assign in_addr[1]  = odd_addr;
  assign in_value[0] = even_value;
  assign in_value[1] = odd_value;

  // Clear and read-out state
  logic       clearing;
  logic [8:0] clear_addr;
  logic       clear_last;
  logic       ro_first;
  logic [9:0] ro_pair;
  logic       ro_odd;
  logic       pair_read;
  logic [9:0] next_pair;
  logic       ro_accept;

  assign next_pair = ro_pair + 10'd1;
  assign ro_accept  = ro_valid & ro_ready;

  // The next pair is read only once the odd bin of the last pair is taken, because the read
  // overwrites the capture registers that the stream is served from.
  assign pair_read = ro_first | (ro_accept & ro_odd & (ro_pair != 10'h3FF));

  // Pipeline control
  logic [1:0] u0_read_low;
  logic [1:0] u0_read_high;
  logic [1:0] u0_clear;
  logic [1:0] u1_read_low;
  logic [1:0] u1_read_high;
  logic [1:0] u1_clear;
  logic [1:0] u2_valid;
  logic [1:0] u3_valid;
  logic [1:0] u3_write_low;
  logic [1:0] u3_write_high;
  logic [1:0] w1_valid;
  logic [1:0] u0_valid;
  logic [1:0] u1_valid;

  assign u0_valid = u0_read_low | u0_read_high;
  assign u1_valid = u1_read_low | u1_read_high;

  // Pipeline data
  logic [9:0]  next_addr [2];
  logic [9:0]  u0_addr [2];
  logic [9:0]  u1_addr [2];
  logic [9:0]  u2_addr [2];
  logic [9:0]  u3_addr [2];
  logic [9:0]  w1_addr [2];
  logic [15:0] u0_value [2];
  logic [15:0] u1_value [2];
  logic [15:0] u2_value [2];
  logic [1:0]  take_u3;
  logic [1:0]  take_w1;
  logic [1:0]  take_w2;
  logic [1:0]  take_low;
  logic [1:0]  take_high;
  logic [31:0] u3_data [2];
  logic [31:0] w1_data [2];
  logic [31:0] w2_data [2];

  // Capture registers of the macros: even low, even high, odd low, odd high
  logic [31:0] macro_rdata [4];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      next_addr[bank] = pair_read ? next_pair : in_addr[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u0_read_low   <= 2'b00;
      u0_read_high  <= 2'b00;
      u0_clear      <= 2'b00;
      u1_read_low   <= 2'b00;
      u1_read_high  <= 2'b00;
      u1_clear      <= 2'b00;
      u2_valid      <= 2'b00;
      u3_valid      <= 2'b00;
      u3_write_low  <= 2'b00;
      u3_write_high <= 2'b00;
      w1_valid      <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        u0_read_low[bank]   <= (pair_read | in_valid[bank]) & ~next_addr[bank][9];
        u0_read_high[bank]  <= (pair_read | in_valid[bank]) & next_addr[bank][9];
        u0_clear[bank]      <= pair_read;
        u1_read_low[bank]   <= u0_read_low[bank];
        u1_read_high[bank]  <= u0_read_high[bank];
        u1_clear[bank]      <= u0_clear[bank];
        u2_valid[bank]      <= u1_valid[bank];
        u3_valid[bank]      <= u2_valid[bank];
        u3_write_low[bank]  <= clearing | (u2_valid[bank] & ~u2_addr[bank][9]);
        u3_write_high[bank] <= clearing | (u2_valid[bank] & u2_addr[bank][9]);
        w1_valid[bank]      <= u3_valid[bank];
      end
    end
  end

  // U1: source of the word that U2 adds to. The updates one, two and three steps ahead are in
  // U3, W1 and W2 by the time this one reaches U2, and the youngest match wins. A read-out op
  // takes no source and a zero value and writes zero.
  logic [1:0] match_u3;
  logic [1:0] match_w1;
  logic [1:0] match_w2;
  logic [1:0] match_any;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      match_u3[bank]  = u2_valid[bank] & (u2_addr[bank] == u1_addr[bank]);
      match_w1[bank]  = u3_valid[bank] & (u3_addr[bank] == u1_addr[bank]);
      match_w2[bank]  = w1_valid[bank] & (w1_addr[bank] == u1_addr[bank]);
      match_any[bank] = match_u3[bank] | match_w1[bank] | match_w2[bank];
    end
  end

  // U2: saturating add, built as carry select because this is the one-cycle loop through the U3
  // forwarding. Bits 15:8 are added for both carries beside bits 7:0, and bits 31:16 are
  // incremented (or saturated when they are all ones) beside both. The carries then only select.
  logic [31:0] base_word [2];
  logic [8:0]  sum_0 [2];
  logic [8:0]  sum_1_carry_0 [2];
  logic [8:0]  sum_1_carry_1 [2];
  logic [8:0]  sum_1 [2];
  logic [1:0]  high_full;
  logic [15:0] high_next [2];
  logic [1:0]  saturate;
  logic [31:0] new_word [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_add
    assign base_word[bank]     = ({32{take_u3[bank]}} & u3_data[bank])
                               | ({32{take_w1[bank]}} & w1_data[bank])
                               | ({32{take_w2[bank]}} & w2_data[bank])
                               | ({32{take_low[bank]}} & macro_rdata[2*bank])
                               | ({32{take_high[bank]}} & macro_rdata[2*bank+1]);
    assign sum_0[bank]         = {1'b0, base_word[bank][7:0]} + {1'b0, u2_value[bank][7:0]};
    assign sum_1_carry_0[bank] = {1'b0, base_word[bank][15:8]} + {1'b0, u2_value[bank][15:8]};
    assign sum_1_carry_1[bank] = {1'b0, base_word[bank][15:8]} + {1'b0, u2_value[bank][15:8]} + 9'd1;
    assign sum_1[bank]         = sum_0[bank][8] ? sum_1_carry_1[bank] : sum_1_carry_0[bank];
    assign high_full[bank]     = &base_word[bank][31:16];
    assign high_next[bank]     = high_full[bank] ? 16'hFFFF : base_word[bank][31:16] + 16'd1;
    assign saturate[bank]      = sum_1[bank][8] & high_full[bank];
    assign new_word[bank]      = {sum_1[bank][8] ? high_next[bank] : base_word[bank][31:16],
                                  saturate[bank] ? 16'hFFFF : {sum_1[bank][7:0], sum_0[bank][7:0]}};
  end

  // Datapath on the copy's gated clock
  logic copy_clk;
  logic datapath_enable;

  assign datapath_enable = pair_read
                         | (|in_valid)
                         | (|u0_valid)
                         | (|u1_valid)
                         | (|u2_valid)
                         | (|u3_valid)
                         | (|w1_valid)
                         | clearing;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(test_mode),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      u0_addr[bank]   <= next_addr[bank];
      u0_value[bank]  <= pair_read ? 16'd0 : in_value[bank];
      u1_addr[bank]   <= u0_addr[bank];
      u1_value[bank]  <= u0_value[bank];
      u2_addr[bank]   <= u1_addr[bank];
      u2_value[bank]  <= u1_value[bank];
      take_u3[bank]   <= match_u3[bank];
      take_w1[bank]   <= ~match_u3[bank] & match_w1[bank];
      take_w2[bank]   <= ~match_u3[bank] & ~match_w1[bank] & match_w2[bank];
      take_low[bank]  <= ~match_any[bank] & ~u1_clear[bank] & ~u1_addr[bank][9];
      take_high[bank] <= ~match_any[bank] & ~u1_clear[bank] & u1_addr[bank][9];
      u3_addr[bank]   <= clearing ? {1'b0, clear_addr} : u2_addr[bank];
      u3_data[bank]   <= clearing ? 32'd0 : new_word[bank];
      w1_addr[bank]   <= u3_addr[bank];
      w1_data[bank]   <= u3_data[bank];
      w2_data[bank]   <= w1_data[bank];
    end
  end

  // Clear after reset and read-out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_addr <= 9'd0;
      clear_last <= 1'b0;
      ro_first   <= 1'b0;
      ro_pair    <= 10'd0;
      ro_valid   <= 1'b0;
      ro_odd     <= 1'b0;
      done       <= 1'b0;
    end else begin
      ro_first   <= readout_start;
      clear_last <= clearing & (clear_addr == 9'd511);
      if (clear_start) begin
        clearing   <= 1'b1;
        clear_addr <= 9'd0;
      end else if (clearing) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_addr == 9'd511) begin
          clearing <= 1'b0;
        end
      end
      if (readout_start) begin
        ro_pair <= 10'h3FF;
      end else if (pair_read) begin
        ro_pair <= next_pair;
      end
      if (u1_clear[0]) begin
        ro_valid <= 1'b1;
        ro_odd   <= 1'b0;
      end else if (ro_accept & ~ro_odd) begin
        ro_odd <= 1'b1;
      end else if (ro_accept) begin
        ro_valid <= 1'b0;
      end
      if (clear_start | readout_start) begin
        done <= 1'b0;
      end else if (clear_last) begin
        done <= 1'b1;
      end else if (ro_accept & ro_odd & (ro_pair == 10'h3FF)) begin
        done <= 1'b1;
      end
    end
  end

  // Read-out stream
  logic [31:0] ro_even_word;
  logic [31:0] ro_odd_word;

  assign ro_even_word = ro_pair[9] ? macro_rdata[1] : macro_rdata[0];
  assign ro_odd_word  = ro_pair[9] ? macro_rdata[3] : macro_rdata[2];
  assign ro_value     = ro_odd ? ro_odd_word : ro_even_word;
  assign ro_bin       = {ro_pair, ro_odd};

  assign busy = (|u0_valid) | (|u1_valid) | (|u2_valid) | (|u3_valid);

  // Macro ports
  logic [3:0]  macro_enable;
  logic [3:0]  macro_read;
  logic [8:0]  macro_read_addr [4];
  logic [3:0]  macro_write;
  logic [8:0]  macro_write_addr [4];
  logic [31:0] macro_wdata [4];

  for (genvar bank = 0; bank < 2; bank++) begin : g_ports
    assign macro_read[2*bank]         = u0_read_low[bank];
    assign macro_read[2*bank+1]       = u0_read_high[bank];
    assign macro_read_addr[2*bank]    = u0_addr[bank][8:0];
    assign macro_read_addr[2*bank+1]  = u0_addr[bank][8:0];
    assign macro_write[2*bank]        = u3_write_low[bank];
    assign macro_write[2*bank+1]      = u3_write_high[bank];
    assign macro_write_addr[2*bank]   = u3_addr[bank][8:0];
    assign macro_write_addr[2*bank+1] = u3_addr[bank][8:0];
    assign macro_wdata[2*bank]        = u3_data[bank];
    assign macro_wdata[2*bank+1]      = u3_data[bank];
    assign macro_enable[2*bank]       = u0_read_low[bank] | u1_read_low[bank] | u3_write_low[bank];
    assign macro_enable[2*bank+1]     = u0_read_high[bank] | u1_read_high[bank] | u3_write_high[bank];
  end

  // Instance names carry the copy letter for the floorplan
  if (COPY == 1'b0) begin : g_macros

    sram_2p_512x32 u_hist_a_0 (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .clock_enable(macro_enable[0]),
      .a_read      (macro_read[0]),
      .a_addr      (macro_read_addr[0]),
      .a_rdata     (macro_rdata[0]),
      .b_write     (macro_write[0]),
      .b_addr      (macro_write_addr[0]),
      .b_wdata     (macro_wdata[0]),
      .bist_en     (bist_en),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_access (bist_access),
      .bist_port_b (bist_port_b),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fault  (bist_fault[0]),
      .bist_fail   (bist_fail[0])
    );

    sram_2p_512x32 u_hist_a_1 (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .clock_enable(macro_enable[1]),
      .a_read      (macro_read[1]),
      .a_addr      (macro_read_addr[1]),
      .a_rdata     (macro_rdata[1]),
      .b_write     (macro_write[1]),
      .b_addr      (macro_write_addr[1]),
      .b_wdata     (macro_wdata[1]),
      .bist_en     (bist_en),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_access (bist_access),
      .bist_port_b (bist_port_b),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fault  (bist_fault[1]),
      .bist_fail   (bist_fail[1])
    );

    sram_2p_512x32 u_hist_a_2 (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .clock_enable(macro_enable[2]),
      .a_read      (macro_read[2]),
      .a_addr      (macro_read_addr[2]),
      .a_rdata     (macro_rdata[2]),
      .b_write     (macro_write[2]),
      .b_addr      (macro_write_addr[2]),
      .b_wdata     (macro_wdata[2]),
      .bist_en     (bist_en),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_access (bist_access),
      .bist_port_b (bist_port_b),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fault  (bist_fault[2]),
      .bist_fail   (bist_fail[2])
    );

    sram_2p_512x32 u_hist_a_3 (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .clock_enable(macro_enable[3]),
      .a_read      (macro_read[3]),
      .a_addr      (macro_read_addr[3]),
      .a_rdata     (macro_rdata[3]),
      .b_write     (macro_write[3]),
      .b_addr      (macro_write_addr[3]),
      .b_wdata     (macro_wdata[3]),
      .bist_en     (bist_en),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_access (bist_access),
      .bist_port_b (bist_port_b),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fault  (bist_fault[3]),
      .bist_fail   (bist_fail[3])
    );

  end else begin : g_macros

    sram_2p_512x32 u_hist_b_0 (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .clock_enable(macro_enable[0]),
      .a_read      (macro_read[0]),
      .a_addr      (macro_read_addr[0]),
      .a_rdata     (macro_rdata[0]),
      .b_write     (macro_write[0]),
      .b_addr      (macro_write_addr[0]),
      .b_wdata     (macro_wdata[0]),
      .bist_en     (bist_en),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_access (bist_access),
      .bist_port_b (bist_port_b),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fault  (bist_fault[0]),
      .bist_fail   (bist_fail[0])
    );

    sram_2p_512x32 u_hist_b_1 (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .clock_enable(macro_enable[1]),
      .a_read      (macro_read[1]),
      .a_addr      (macro_read_addr[1]),
      .a_rdata     (macro_rdata[1]),
      .b_write     (macro_write[1]),
      .b_addr      (macro_write_addr[1]),
      .b_wdata     (macro_wdata[1]),
      .bist_en     (bist_en),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_access (bist_access),
      .bist_port_b (bist_port_b),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fault  (bist_fault[1]),
      .bist_fail   (bist_fail[1])
    );

    sram_2p_512x32 u_hist_b_2 (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .clock_enable(macro_enable[2]),
      .a_read      (macro_read[2]),
      .a_addr      (macro_read_addr[2]),
      .a_rdata     (macro_rdata[2]),
      .b_write     (macro_write[2]),
      .b_addr      (macro_write_addr[2]),
      .b_wdata     (macro_wdata[2]),
      .bist_en     (bist_en),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_access (bist_access),
      .bist_port_b (bist_port_b),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fault  (bist_fault[2]),
      .bist_fail   (bist_fail[2])
    );

    sram_2p_512x32 u_hist_b_3 (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .clock_enable(macro_enable[3]),
      .a_read      (macro_read[3]),
      .a_addr      (macro_read_addr[3]),
      .a_rdata     (macro_rdata[3]),
      .b_write     (macro_write[3]),
      .b_addr      (macro_write_addr[3]),
      .b_wdata     (macro_wdata[3]),
      .bist_en     (bist_en),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_access (bist_access),
      .bist_port_b (bist_port_b),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fault  (bist_fault[3]),
      .bist_fail   (bist_fail[3])
    );

  end

endmodule
