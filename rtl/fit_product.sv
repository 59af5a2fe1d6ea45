// Booth partial products of one signed operand, reduced to two carry-save rows.
// The rows are kept modulo 2**WIDTH, and sum + carry is the exact product whenever it fits.
// The +1 of each negative partial product sits in the free low bits of the next row,
// so nine rows need four carry-save levels.
module fit_product #(
  parameter int OPERAND_WIDTH = 14,
  parameter int WIDTH = 31
) (
  input  logic [8:0]               negative,
  input  logic [8:0]               one,
  input  logic [8:0]               two,
  input  logic [OPERAND_WIDTH-1:0] operand,
  output logic [WIDTH-1:0]         sum,
  output logic [WIDTH-1:0]         carry
);

  logic [WIDTH-1:0] rows [9];
  logic [WIDTH-1:0] level_1 [6];
  logic [WIDTH-1:0] level_2 [4];
  logic [WIDTH-1:0] level_3 [3];

  // Partial product rows
  logic signed [OPERAND_WIDTH:0] single;
  logic signed [OPERAND_WIDTH:0] double;

  assign single = {operand[OPERAND_WIDTH-1], operand};
  assign double = {operand, 1'b0};

  for (genvar digit = 0; digit < 9; digit++) begin : g_row
    logic [OPERAND_WIDTH:0] selected;
    logic [OPERAND_WIDTH:0] signed_product;
    logic [WIDTH-1:0]       extended;

    assign selected = ({(OPERAND_WIDTH + 1){one[digit]}} & single) | ({(OPERAND_WIDTH + 1){two[digit]}} & double);
    assign signed_product = selected ^ {(OPERAND_WIDTH + 1){negative[digit]}};
    assign extended = WIDTH'(signed'(signed_product));

    if (digit == 0) begin : g_first
      assign rows[digit] = extended;
    end else begin : g_next
      assign rows[digit] = (extended << (2 * digit)) | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  // Carry-save reduction 9 to 6 to 4 to 3 to 2
  function automatic logic [WIDTH-1:0] add_sum(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] add_carry(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  for (genvar group = 0; group < 3; group++) begin : g_level_1
    assign level_1[2*group] = add_sum(rows[3*group], rows[3*group+1], rows[3*group+2]);
    assign level_1[2*group+1] = add_carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
  end

  assign level_2[0] = add_sum(level_1[0], level_1[1], level_1[2]);
  assign level_2[1] = add_carry(level_1[0], level_1[1], level_1[2]);
  assign level_2[2] = add_sum(level_1[3], level_1[4], level_1[5]);
  assign level_2[3] = add_carry(level_1[3], level_1[4], level_1[5]);

  assign level_3[0] = add_sum(level_2[0], level_2[1], level_2[2]);
  assign level_3[1] = add_carry(level_2[0], level_2[1], level_2[2]);
  assign level_3[2] = level_2[3];

  assign sum = add_sum(level_3[0], level_3[1], level_3[2]);
  assign carry = add_carry(level_3[0], level_3[1], level_3[2]);

endmodule
