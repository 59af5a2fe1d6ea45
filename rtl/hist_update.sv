// Histogram front end. It merges the ions of all engines, places each ion at x = 64*t + u and
// splits its count between bin b = x >> 6 and bin b + 1 by the fraction f = x & 63. Every ion
// gives one even-bank and one odd-bank update, and a nonzero share above bin 2047 is dropped and
// counted instead. Each engine's E6 keeps the phase of its template slot, so no two ions arrive in
// the same cycle and the merge needs no queue.
module hist_update
  import chinook_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [NUM_ENGINES-1:0]    ion_valid,
  input  logic [16*NUM_ENGINES-1:0] ion_count,
  input  logic [9*NUM_ENGINES-1:0]  ion_centroid,
  input  logic [24*NUM_ENGINES-1:0] ion_time,
  input  logic [NUM_ENGINES-1:0]    ion_copy,
  output logic                      even_valid,
  output logic                      even_copy,
  output logic [9:0]                even_addr,
  output logic [15:0]               even_value,
  output logic                      odd_valid,
  output logic                      odd_copy,
  output logic [9:0]                odd_addr,
  output logic [15:0]               odd_value,
  output logic [1:0]                busy_copy,
  output logic                      hist_drop_pulse
);

  // Merge
  logic        merged_valid;
  logic        merged_copy;
  logic [15:0] merged_count;
  logic [8:0]  merged_centroid;
  logic [23:0] merged_time;

  always_comb begin
    merged_valid    = 1'b0;
    merged_copy     = 1'b0;
    merged_count    = 16'd0;
    merged_centroid = 9'd0;
    merged_time     = 24'd0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      merged_valid    = merged_valid | ion_valid[engine];
      merged_copy     = merged_copy | (ion_valid[engine] & ion_copy[engine]);
      merged_count    = merged_count | ({16{ion_valid[engine]}} & ion_count[16*engine +: 16]);
      merged_centroid = merged_centroid | ({9{ion_valid[engine]}} & ion_centroid[9*engine +: 9]);
      merged_time     = merged_time | ({24{ion_valid[engine]}} & ion_time[24*engine +: 24]);
    end
  end

  // Stage 1: ion registered
  logic        ion_valid_1;
  logic        ion_copy_1;
  logic [15:0] count_1;
  logic [8:0]  centroid_1;
  logic [23:0] time_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ion_valid_1 <= 1'b0;
      ion_copy_1  <= 1'b0;
    end else begin
      ion_valid_1 <= merged_valid;
      ion_copy_1  <= merged_copy;
    end
  end

  always_ff @(posedge clk) begin
    count_1    <= merged_count;
    centroid_1 <= merged_centroid;
    time_1     <= merged_time;
  end

  // Stage 2: bin and high share
  logic [11:0] bin_sum;
  logic        low_over;
  logic [15:0] high_share;

  assign bin_sum    = {1'b0, time_1[10:0]} + {9'd0, centroid_1[8:6]};
  assign low_over   = (|time_1[23:11]) | bin_sum[11];
  assign high_share = 16'((22'(count_1) * 22'(centroid_1[5:0])) >> 6);

  logic        ion_valid_2;
  logic        ion_copy_2;
  logic [10:0] bin_2;
  logic        low_over_2;
  logic [15:0] count_2;
  logic [15:0] high_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ion_valid_2 <= 1'b0;
      ion_copy_2  <= 1'b0;
    end else begin
      ion_valid_2 <= ion_valid_1;
      ion_copy_2  <= ion_copy_1;
    end
  end

  always_ff @(posedge clk) begin
    bin_2      <= bin_sum[10:0];
    low_over_2 <= low_over;
    count_2    <= count_1;
    high_2     <= high_share;
  end

  // Stage 3: shares to banks
  logic [15:0] low_share;
  logic        high_over;
  logic        low_nonzero;
  logic        high_nonzero;
  logic        low_kept;
  logic        high_kept;
  logic        low_dropped;
  logic        high_dropped;
  logic        odd_bin;

  assign low_share    = count_2 - high_2;
  assign high_over    = low_over_2 | (&bin_2);
  assign low_nonzero  = |low_share;
  assign high_nonzero = |high_2;
  assign low_kept     = ion_valid_2 & ~low_over_2 & low_nonzero;
  assign high_kept    = ion_valid_2 & ~high_over & high_nonzero;
  assign low_dropped  = ion_valid_2 & low_over_2 & low_nonzero;
  assign high_dropped = ion_valid_2 & high_over & high_nonzero;
  assign odd_bin      = bin_2[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
      odd_valid  <= 1'b0;
      even_copy  <= 1'b0;
      odd_copy   <= 1'b0;
    end else begin
      even_valid <= odd_bin ? high_kept : low_kept;
      odd_valid  <= odd_bin ? low_kept : high_kept;
      even_copy  <= ion_copy_2;
      odd_copy   <= ion_copy_2;
    end
  end

  always_ff @(posedge clk) begin
    even_addr  <= bin_2[10:1] + {9'd0, odd_bin};
    even_value <= odd_bin ? high_2 : low_share;
    odd_addr   <= bin_2[10:1];
    odd_value  <= odd_bin ? low_share : high_2;
  end

  // Drop pulses. An ion can drop both shares, and the second pulse then waits in a small count.
  // Each engine gives at most one ion in eight cycles, which keeps the count at NUM_ENGINES or less.
  logic [1:0] drops_waiting;
  logic [2:0] drops_total;

  assign drops_total = {1'b0, drops_waiting} + {2'd0, low_dropped} + {2'd0, high_dropped};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_waiting   <= 2'd0;
      hist_drop_pulse <= 1'b0;
    end else begin
      drops_waiting   <= (drops_total == 3'd0) ? 2'd0 : 2'(drops_total - 3'd1);
      hist_drop_pulse <= drops_total != 3'd0;
    end
  end

  // Updates still in flight, per copy
  logic [NUM_ENGINES-1:0] ion_copy_a;
  logic [NUM_ENGINES-1:0] ion_copy_b;

  assign ion_copy_a = ion_valid & ~ion_copy;
  assign ion_copy_b = ion_valid & ion_copy;

  assign busy_copy[0] = (|ion_copy_a)
                      | (ion_valid_1 & ~ion_copy_1)
                      | (ion_valid_2 & ~ion_copy_2)
                      | (even_valid & ~even_copy)
                      | (odd_valid & ~odd_copy);
  assign busy_copy[1] = (|ion_copy_b)
                      | (ion_valid_1 & ion_copy_1)
                      | (ion_valid_2 & ion_copy_2)
                      | (even_valid & even_copy)
                      | (odd_valid & odd_copy);

endmodule
