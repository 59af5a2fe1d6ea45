// One residual of the window and its scaled template subtraction.
// E5 reduces pu * T for the tap that lands on this residual to two carry-save rows.
// E6 subtracts the rounded product and saturates to 18 bits. The rounding, the shift and
// the subtraction are one add, so the saturation flag is known in E6, in time for the record.
module fit_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [13:0]  tap,
  input  logic [8:0]   negative,
  input  logic [8:0]   one,
  input  logic [8:0]   two,
  input  logic [17:0]  sample,
  input  logic         load,
  input  logic         update,
  output logic [17:0]  residual,
  output logic         saturated
);

  // Scaled tap in carry-save form
  logic [30:0] sum;
  logic [30:0] carry;
  logic [30:0] sum_q;
  logic [30:0] carry_q;

  fit_product #(
    .OPERAND_WIDTH(14),
    .WIDTH        (31)
  ) u_product (
    .negative(negative),
    .one     (one),
    .two     (two),
    .operand (tap),
    .sum     (sum),
    .carry   (carry)
  );

  // Loaded every cycle; only the value taken at the end of E5 is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      sum_q <= sum;
      carry_q <= carry;
    end
  end

  // Subtraction with rounding
  // r - floor((X + 2048) / 4096) equals floor((4096 r + 2047 - X) / 4096), and -X is
  // ~sum + ~carry + 2, which gives the 0x801 in the low bits of the minuend.
  logic [30:0] minuend;
  logic [18:0] difference;
  logic [17:0] next_residual;

  assign minuend = {residual[17], residual, 12'h801};
  assign difference = 19'((minuend + ~sum_q + ~carry_q) >> 12);
  assign saturated = difference[18] ^ difference[17];

  always_comb begin
    if (!saturated) begin
      next_residual = difference[17:0];
    end else if (difference[18]) begin
      next_residual = 18'h20000;
    end else begin
      next_residual = 18'h1ffff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else if (load) begin
      residual <= sample;
    end else if (update) begin
      residual <= next_residual;
    end
  end

endmodule
