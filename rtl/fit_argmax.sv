// Largest residual, its index and its two neighbours clamped at zero.
// All 28 pairs are compared at once, and a residual wins when it beats every other one,
// where a tie goes to the lower index. Exactly one residual wins, and it drives the outputs
// through an AND-OR select, so E0 holds one compare and no chain of compares.
module fit_argmax (
  input  logic [8*18-1:0] residual,
  output logic [17:0]     peak,
  output logic [2:0]      index,
  output logic [16:0]     left,
  output logic [16:0]     right
);

  logic signed [17:0] values [8];
  logic [16:0]        left_values [8];
  logic [16:0]        right_values [8];

  function automatic logic [16:0] clamp_at_zero(logic [17:0] value);
    return value[17] ? 17'd0 : value[16:0];
  endfunction

  // Candidates and their neighbours
  for (genvar position = 0; position < 8; position++) begin : g_candidate
    assign values[position] = residual[18*position +: 18];

    if (position > 0) begin : g_left
      assign left_values[position] = clamp_at_zero(residual[18*(position-1) +: 18]);
    end else begin : g_left_edge
      assign left_values[position] = '0;
    end

    if (position < 7) begin : g_right
      assign right_values[position] = clamp_at_zero(residual[18*(position+1) +: 18]);
    end else begin : g_right_edge
      assign right_values[position] = '0;
    end
  end

  // Pairwise compares
  logic [7:0] beats [8];
  logic [7:0] winner;

  for (genvar position = 0; position < 8; position++) begin : g_row
    for (genvar other = 0; other < 8; other++) begin : g_column
      if (other > position) begin : g_lower
        assign beats[position][other] = (values[position] >= values[other]);
      end else if (other < position) begin : g_upper
        assign beats[position][other] = ~beats[other][position];
      end else begin : g_self
        assign beats[position][other] = 1'b1;
      end
    end

    assign winner[position] = &beats[position];
  end

  // Select
  always_comb begin
    peak = '0;
    index = '0;
    left = '0;
    right = '0;
    for (int position = 0; position < 8; position++) begin
      peak = peak | ({18{winner[position]}} & values[position]);
      index = index | ({3{winner[position]}} & 3'(position));
      left = left | ({17{winner[position]}} & left_values[position]);
      right = right | ({17{winner[position]}} & right_values[position]);
    end
  end

endmodule
