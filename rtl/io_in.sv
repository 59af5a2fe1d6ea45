// Input pad
module io_in (
  input  wire  pad,
  output logic core
);

  // Pad supplies are joined by the pad ring, so only the signal pins are connected here.
  sg13g2_IOPadIn u_cell (
    .pad(pad),
    .p2c(core)
  );

endmodule
