// Fit engine: explains a window of eight samples as a sum of up to four single-ion pulses.
// Each iteration takes eight cycles (E0 to E7). It finds the peak residual and its phase,
// reads that template row in its own slot and subtracts the scaled row from the residuals.
// A second window waits in the input register and starts in the first slot after the fourth E7.
module fit_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [17:0]  fit_min,
  input  logic         win_valid,
  input  logic [95:0]  win_sample,
  input  logic [23:0]  win_time,
  input  logic         win_copy,
  output logic         busy,
  input  logic         tpl_slot,
  output logic         tpl_read,
  output logic [5:0]   tpl_phase,
  input  logic [127:0] tpl_row,
  output logic         ion_valid,
  output logic [15:0]  ion_count,
  output logic [8:0]   ion_centroid,
  output logic [23:0]  ion_time,
  output logic         ion_copy,
  output logic         rec_valid,
  output logic [23:0]  rec_time,
  output logic [2:0]   rec_ions,
  output logic [8:0]   rec_centroid,
  output logic [15:0]  rec_count,
  output logic         rec_copy,
  output logic         rec_edge,
  output logic         rec_sat
);

  // Scan chains are stitched by the flow, so the ports stay open here.
  logic unused_scan;

  assign unused_scan = ^{scan_in, scan_en};
  assign scan_out = 2'b00;

  // Window input register
  logic        slot_q;
  logic        take;
  logic        input_full;
  logic [95:0] input_sample;
  logic [23:0] input_time;
  logic        input_copy;

  assign take = win_valid & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      input_sample <= '0;
      input_time <= '0;
      input_copy <= 1'b0;
    end else begin
      slot_q <= tpl_slot;
      if (take) begin
        input_sample <= win_sample;
        input_time <= win_time;
        input_copy <= win_copy;
      end
    end
  end

  // Iteration counters
  logic       start;
  logic       running;
  logic       last;
  logic [2:0] cycle;
  logic [1:0] iteration;
  logic       input_full_next;
  logic       running_next;
  logic [2:0] cycle_next;
  logic [1:0] iteration_next;
  logic       busy_next;

  assign start = slot_q & input_full & ~running;
  assign last = running & (iteration == 2'd3) & (cycle == 3'd7);

  assign input_full_next = take | (input_full & ~start);
  assign running_next = start | (running & ~last);
  assign cycle_next = (start | running) ? cycle + 3'd1 : 3'd0;
  assign iteration_next = (running && cycle == 3'd7) ? iteration + 2'd1 : iteration;

  // A running window stops holding off the next one once it is 28 cycles old.
  assign busy_next = input_full_next | (running_next & ~((iteration_next == 2'd3) & cycle_next[2]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_full <= 1'b0;
      running <= 1'b0;
      cycle <= '0;
      iteration <= '0;
      busy <= 1'b0;
    end else begin
      input_full <= input_full_next;
      running <= running_next;
      cycle <= cycle_next;
      iteration <= iteration_next;
      busy <= busy_next;
    end
  end

  // Stage strobes
  logic e0;
  logic e1;
  logic e2;
  logic e3;
  logic e4;
  logic e6;

  assign e0 = start | (running & (cycle == 3'd0));
  assign e1 = running & (cycle == 3'd1);
  assign e2 = running & (cycle == 3'd2);
  assign e3 = running & (cycle == 3'd3);
  assign e4 = running & (cycle == 3'd4);
  assign e6 = running & (cycle == 3'd6);

  // Datapath clock
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (start | running),
    .test_enable(test_mode),
    .gated_clk  (datapath_clk)
  );

  // E0 operands
  // The residuals are loaded from the input register at the end of the first E0, so only
  // that cycle reads the input register.
  logic             first;
  logic [8*18-1:0]  samples;
  logic [8*18-1:0]  residuals;
  logic [8*18-1:0]  operands;

  assign first = (iteration == 2'd0);

  for (genvar position = 0; position < 8; position++) begin : g_operand
    assign samples[18*position +: 18] = {{6{input_sample[12*position+11]}}, input_sample[12*position +: 12]};
  end

  assign operands = first ? samples : residuals;

  // E0 peak search
  logic [17:0] peak;
  logic [2:0]  index;
  logic [16:0] left;
  logic [16:0] right;
  logic [17:0] peak_q;
  logic [2:0]  index_q;
  logic [16:0] left_q;
  logic [16:0] right_q;

  fit_argmax u_argmax (
    .residual(operands),
    .peak    (peak),
    .index   (index),
    .left    (left),
    .right   (right)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_q <= '0;
      index_q <= '0;
      left_q <= '0;
      right_q <= '0;
    end else if (e0) begin
      peak_q <= peak;
      index_q <= index;
      left_q <= left;
      right_q <= right;
    end
  end

  // E1 ion test and scale
  // The scale clamps a negative peak to 0, which can only pass the test when FIT_MIN <= 0.
  logic signed [17:0] peak_signed;
  logic signed [17:0] minimum_signed;
  logic               found;
  logic [15:0]        scale;
  logic [8:0]         booth_negative;
  logic [8:0]         booth_one;
  logic [8:0]         booth_two;
  logic               found_q;
  logic [8:0]         negative_q;
  logic [8:0]         one_q;
  logic [8:0]         two_q;

  assign peak_signed = peak_q;
  assign minimum_signed = fit_min;
  assign found = (peak_signed >= minimum_signed);

  always_comb begin
    if (peak_q[17]) begin
      scale = 16'd0;
    end else if (peak_q[16]) begin
      scale = 16'hffff;
    end else begin
      scale = peak_q[15:0];
    end
  end

  fit_booth u_booth (
    .scale   (scale),
    .negative(booth_negative),
    .one     (booth_one),
    .two     (booth_two)
  );

  // Without an ion the digits are zero, so the products are zero and the residuals stay.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q <= 1'b0;
      negative_q <= '0;
      one_q <= '0;
      two_q <= '0;
    end else if (e1) begin
      found_q <= found;
      negative_q <= found ? booth_negative : 9'd0;
      one_q <= found ? booth_one : 9'd0;
      two_q <= found ? booth_two : 9'd0;
    end
  end

  // E1 and E2 phase
  logic [5:0] phase;

  fit_phase u_phase (
    .clk  (datapath_clk),
    .rst_n(rst_n),
    .peak (peak_q),
    .left (left_q),
    .right(right_q),
    .phase(phase)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_read <= 1'b0;
      tpl_phase <= '0;
    end else begin
      tpl_read <= e2 & found_q;
      if (e2) begin
        tpl_phase <= phase;
      end
    end
  end

  // E3 centroid
  logic [9:0] centroid_offset;
  logic [8:0] centroid_q;
  logic       edge_q;

  assign centroid_offset = {1'b0, index_q, 6'd0} + {4'd0, tpl_phase} - 10'd32;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      centroid_q <= '0;
      edge_q <= 1'b0;
    end else if (e3) begin
      centroid_q <= centroid_offset[9] ? 9'd0 : centroid_offset[8:0];
      edge_q <= (index_q == 3'd0) | (index_q == 3'd7);
    end
  end

  // E4 template input register
  logic [127:0] row_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q <= '0;
    end else if (e4) begin
      row_q <= tpl_row;
    end
  end

  // E5 and E6 lanes
  // Tap j lands on residual k + j - 3, and a residual with no tap gets zero.
  logic [7:0] lane_saturated;

  for (genvar position = 0; position < 8; position++) begin : g_lane
    logic [7:0][13:0] candidates;

    for (genvar peak_position = 0; peak_position < 8; peak_position++) begin : g_candidate
      localparam int TapIndex = position + 3 - peak_position;

      if (TapIndex >= 0 && TapIndex <= 7) begin : g_inside
        assign candidates[peak_position] = row_q[14*TapIndex +: 14];
      end else begin : g_outside
        assign candidates[peak_position] = '0;
      end
    end

    fit_lane u_lane (
      .clk       (datapath_clk),
      .rst_n     (rst_n),
      .tap       (candidates[index_q]),
      .negative  (negative_q),
      .one       (one_q),
      .two       (two_q),
      .sample    (samples[18*position +: 18]),
      .load      (start),
      .update    (e6),
      .residual  (residuals[18*position +: 18]),
      .saturated (lane_saturated[position])
    );
  end

  // E5 and E6 count
  logic [15:0] count;

  fit_count u_count (
    .clk       (datapath_clk),
    .rst_n     (rst_n),
    .reciprocal(row_q[127:112]),
    .negative  (negative_q),
    .one       (one_q),
    .two       (two_q),
    .count     (count)
  );

  // Window totals
  logic [23:0] window_time;
  logic        window_copy;
  logic [2:0]  ion_total;
  logic [8:0]  first_centroid;
  logic [15:0] first_count;
  logic        first_edge;
  logic        saturation_seen;
  logic        first_ion;
  logic        saturated;

  assign first_ion = found_q & (ion_total == 3'd0);
  assign saturated = |lane_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_time <= '0;
      window_copy <= 1'b0;
      ion_total <= '0;
      first_centroid <= '0;
      first_count <= '0;
      first_edge <= 1'b0;
      saturation_seen <= 1'b0;
    end else if (start) begin
      window_time <= input_time;
      window_copy <= input_copy;
      ion_total <= '0;
      first_centroid <= '0;
      first_count <= '0;
      first_edge <= 1'b0;
      saturation_seen <= 1'b0;
    end else if (e6) begin
      ion_total <= ion_total + 3'(found_q);
      saturation_seen <= saturation_seen | saturated;
      if (first_ion) begin
        first_centroid <= centroid_q;
        first_count <= count;
        first_edge <= edge_q;
      end
    end
  end

  // Ion output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ion_valid <= 1'b0;
      ion_count <= '0;
      ion_centroid <= '0;
      ion_time <= '0;
      ion_copy <= 1'b0;
    end else begin
      ion_valid <= e6 & found_q;
      if (e6 & found_q) begin
        ion_count <= count;
        ion_centroid <= centroid_q;
        ion_time <= window_time;
        ion_copy <= window_copy;
      end
    end
  end

  // Record
  // The fourth subtraction is decided in E6, so its saturation still reaches the record.
  logic record;

  assign record = e6 & (iteration == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_time <= '0;
      rec_ions <= '0;
      rec_centroid <= '0;
      rec_count <= '0;
      rec_copy <= 1'b0;
      rec_edge <= 1'b0;
      rec_sat <= 1'b0;
    end else begin
      rec_valid <= record;
      if (record) begin
        rec_time <= window_time;
        rec_ions <= ion_total + 3'(found_q);
        rec_centroid <= first_ion ? centroid_q : first_centroid;
        rec_count <= first_ion ? count : first_count;
        rec_copy <= window_copy;
        rec_edge <= first_ion ? edge_q : first_edge;
        rec_sat <= saturation_seen | saturated;
      end
    end
  end

endmodule
