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
  // The difference 32 * (x0 + x1) - B is summed in one carry-save layer and a single adder,
  // since a sum of the samples ahead of the subtraction put two carry chains on the loop. The
  // three terms are 32 * x0, 32 * x1 and the complement of B, and the complement's +1 enters
  // as the adder's carry in.
  logic [16:0]        term_early;
  logic [16:0]        term_late;
  logic [16:0]        term_baseline;
  logic [16:0]        save_sum;
  logic [16:0]        save_carry;
  logic signed [16:0] difference;
  logic [15:0]        step;
  logic [15:0]        baseline_next;

  assign term_early = {2'b00, word_data[9:0], 5'd0};
  assign term_late = {2'b00, word_data[19:10], 5'd0};
  assign term_baseline = {1'b1, ~baseline};
  assign save_sum = term_early ^ term_late ^ term_baseline;
  assign save_carry = {(term_early[15:0] & term_late[15:0]) | (term_early[15:0] & term_baseline[15:0])
                       | (term_late[15:0] & term_baseline[15:0]), 1'b1};
  assign difference = save_sum + save_carry;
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
