// Output pad, 30 mA, or 16 mA with STRONG cleared (irq)
module io_out #(
  parameter bit STRONG = 1'b1
) (
  input  logic core,
  output wire  pad
);

  if (STRONG) begin : g_30ma
    sg13g2_IOPadOut30mA u_cell (
      .pad(pad),
      .c2p(core)
    );
  end else begin : g_16ma
    sg13g2_IOPadOut16mA u_cell (
      .pad(pad),
      .c2p(core)
    );
  end

endmodule
