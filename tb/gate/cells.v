// Kit cells for the gate-level simulations that Liberty gives no usable function for

// Lock-up latch
// The output moves in the NBA region, so that a flop clocked on the edge that opens the latch
// takes the old value, as the silicon does. A level-sensitive latch lets it take the new one.
module sg13g2_dllrq_1 (
  input      D,
  input      GATE_N,
  input      RESET_B,
  output reg Q
);

  always @(negedge GATE_N or RESET_B or D) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else if (!GATE_N) begin
      Q <= D;
    end
  end

endmodule

// Clock gates
module sg13g2_slgcp_1 (
  input  GATE,
  input  CLK,
  input  SCE,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  input  GATE,
  input  CLK,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
