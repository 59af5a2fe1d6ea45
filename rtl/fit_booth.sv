// Radix-4 Booth digits of the 16-bit unsigned scale
module fit_booth (
  input  logic [15:0] scale,
  output logic [8:0]  negative,
  output logic [8:0]  one,
  output logic [8:0]  two
);

  // Two zero bits on top keep the scale unsigned, so digit 8 is 0 or +1.
  logic [18:0] extended;

  assign extended = {2'b00, scale, 1'b0};

  for (genvar digit = 0; digit < 9; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = extended[2*digit+2];
    assign middle = extended[2*digit+1];
    assign low = extended[2*digit];

    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high & ~(middle & low);
  end

endmodule
