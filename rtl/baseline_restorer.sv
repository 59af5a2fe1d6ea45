// Baseline restorer for two samples per word.
// Both samples of a word have B >> 6 subtracted, and B then moves once per word by
// (32 * (x0 + x1) - B) >>> BL_SHIFT, while acquisition is off or both results are below BL_THRESH.
// The baseline update is a loop of one cycle, so it works on the FIFO read register directly.
module baseline_restorer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        acq_on,
  input  logic [11:0] bl_thresh,
  input  logic [3:0]  bl_shift,
  input  logic        word_valid,
  input  logic [19:0] word_data,
  output logic        sample_valid,
  output logic [11:0] sample_early,
  output logic [11:0] sample_late
);

  logic [15:0] baseline;

  // Subtraction
  logic [11:0]        level;
  logic signed [11:0] early;
  logic signed [11:0] late;
  logic signed [11:0] threshold;
  logic               quiet;

  assign level = {2'b00, baseline[15:6]};
  assign early = {2'b00, word_data[9:0]} - level;
  assign late = {2'b00, word_data[19:10]} - level;
  assign threshold = bl_thresh;
  assign quiet = (early < threshold) & (late < threshold);

  // Baseline step
  logic [10:0]        pair_sum;
  logic [15:0]        target;
  logic signed [16:0] difference;
  logic [15:0]        step;
  logic [15:0]        baseline_next;

  assign pair_sum = {1'b0, word_data[9:0]} + {1'b0, word_data[19:10]};
  assign target = {pair_sum, 5'd0};
  assign difference = {1'b0, target} - {1'b0, baseline};
  assign step = 16'(difference >>> bl_shift);
  assign baseline_next = baseline + step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline <= '0;
    end else if (clear) begin
      baseline <= '0;
    end else if (word_valid & (~acq_on | quiet)) begin
      baseline <= baseline_next;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_early <= '0;
      sample_late <= '0;
    end else begin
      sample_valid <= word_valid & ~clear;
      if (word_valid) begin
        sample_early <= early;
        sample_late <= late;
      end
    end
  end

endmodule
