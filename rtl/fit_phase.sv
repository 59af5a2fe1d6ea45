// Sub-sample phase of the peak from its clamped neighbours, over E1 and E2.
// E1 forms n = b - a and d = 2p - a - b and cuts both to eight bits at the leading one of d.
// E2 divides the two eight-bit values and turns the quotient into the template phase.
module fit_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] peak,
  input  logic [16:0] left,
  input  logic [16:0] right,
  output logic [5:0]  phase
);

  // Numerator and denominator
  logic [18:0] denominator;
  logic        negative;
  logic [16:0] magnitude;

  assign denominator = {peak, 1'b0} - 19'(left) - 19'(right);
  assign negative = (left > right);
  assign magnitude = negative ? left - right : right - left;

  // Normalise at the leading one of d
  // A negative d only occurs for a negative peak, where n is 0, so its bit pattern is used as it is.
  logic [18:0] leading;
  logic [25:0] denominator_padded;
  logic [25:0] magnitude_padded;
  logic [7:0]  denominator_8;
  logic [7:0]  numerator_8;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int position = 18; position >= 0; position--) begin
      leading[position] = denominator[position] & ~seen;
      seen = seen | denominator[position];
    end
  end

  assign denominator_padded = {denominator, 7'd0};
  assign magnitude_padded = {2'd0, magnitude, 7'd0};

  always_comb begin
    denominator_8 = '0;
    numerator_8 = '0;
    for (int position = 0; position < 19; position++) begin
      denominator_8 = denominator_8 | ({8{leading[position]}} & denominator_padded[position +: 8]);
      numerator_8 = numerator_8 | ({8{leading[position]}} & magnitude_padded[position +: 8]);
    end
  end

  // E1 register
  logic [7:0] denominator_q;
  logic [7:0] numerator_q;
  logic       negative_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      denominator_q <= '0;
      numerator_q <= '0;
      negative_q <= 1'b0;
    end else begin
      denominator_q <= denominator_8;
      numerator_q <= numerator_8;
      negative_q <= negative;
    end
  end

  // Quotient
  // n8 never exceeds d8, so equal operands give 32 and the fraction n8 / d8 below one gives
  // the rest. The fraction takes one radix-2 step and two radix-4 steps, which compare the
  // remainder with d, 2d and 3d at once. 3d is formed beside the first step.
  logic [9:0] denominator_1;
  logic [9:0] denominator_2;
  logic [9:0] denominator_3;
  logic [8:0] doubled;
  logic       fraction_4;
  logic [7:0] remainder_1;
  logic [1:0] fraction_32;
  logic [7:0] remainder_2;
  logic [1:0] fraction_10;

  assign denominator_1 = {2'b00, denominator_q};
  assign denominator_2 = {1'b0, denominator_q, 1'b0};
  assign denominator_3 = denominator_1 + denominator_2;

  assign doubled = {numerator_q, 1'b0};
  assign fraction_4 = (doubled >= {1'b0, denominator_q});
  assign remainder_1 = fraction_4 ? 8'(doubled - {1'b0, denominator_q}) : doubled[7:0];

  function automatic logic [1:0] radix_4_digit(logic [9:0] scaled, logic [9:0] single, logic [9:0] twice, logic [9:0] thrice);
    if (scaled >= thrice) begin
      return 2'd3;
    end else if (scaled >= twice) begin
      return 2'd2;
    end else if (scaled >= single) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  always_comb begin
    logic [9:0] scaled;
    scaled = {remainder_1, 2'b00};
    fraction_32 = radix_4_digit(scaled, denominator_1, denominator_2, denominator_3);
    case (fraction_32)
      2'd3: remainder_2 = 8'(scaled - denominator_3);
      2'd2: remainder_2 = 8'(scaled - denominator_2);
      2'd1: remainder_2 = 8'(scaled - denominator_1);
      default: remainder_2 = scaled[7:0];
    endcase
    fraction_10 = radix_4_digit({remainder_2, 2'b00}, denominator_1, denominator_2, denominator_3);
  end

  // Phase
  // The phase is formed for each value of the last digit while that digit is still being
  // compared, so the last compare only drives a four-way select.
  function automatic logic [5:0] phase_of(logic [4:0] fraction, logic zero, logic equal, logic below);
    logic [5:0] quotient;
    if (zero) begin
      quotient = 6'd0;
    end else if (equal) begin
      quotient = 6'd32;
    end else begin
      quotient = {1'b0, fraction};
    end
    if (below) begin
      return 6'd32 - quotient;
    end else if (quotient[5]) begin
      return 6'd63;
    end
    return {1'b1, quotient[4:0]};
  endfunction

  logic       zero;
  logic       equal;
  logic [5:0] phases [4];

  assign zero = (denominator_q == 8'd0);
  assign equal = (numerator_q == denominator_q);

  for (genvar digit = 0; digit < 4; digit++) begin : g_phase
    assign phases[digit] = phase_of({fraction_4, fraction_32, 2'(digit)}, zero, equal, negative_q);
  end

  assign phase = phases[fraction_10];

endmodule
