// Clock select; a kit mux cell so that the tree builder sees one fixed cell.
module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0(clk_0),
    .A1(clk_1),
    .S (select),
    .X (clk_out)
  );

endmodule
