// Ion count pu * R / 2**14, split over E5 and E6 and saturated to 16 bits
module fit_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] reciprocal,
  input  logic [8:0]  negative,
  input  logic [8:0]  one,
  input  logic [8:0]  two,
  output logic [15:0] count
);

  // E5 carry-save rows
  // The product of two unsigned 16-bit values is below 2**32, so 32 bits hold it exactly.
  logic [31:0] sum;
  logic [31:0] carry;
  logic [31:0] sum_q;
  logic [31:0] carry_q;

  fit_product #(
    .OPERAND_WIDTH(17),
    .WIDTH        (32)
  ) u_product (
    .negative(negative),
    .one     (one),
    .two     (two),
    .operand ({1'b0, reciprocal}),
    .sum     (sum),
    .carry   (carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      sum_q <= sum;
      carry_q <= carry;
    end
  end

  // E6 add and saturate
  logic [17:0] scaled;

  assign scaled = 18'((sum_q + carry_q) >> 14);
  assign count = (scaled[17:16] != 2'b00) ? 16'hffff : scaled[15:0];

endmodule
