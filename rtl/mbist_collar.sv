// BIST collar of one macro, which registers the command bus beside the macro and checks its read data.
module mbist_collar #(
  parameter int ADDR_BITS     = 9,
  parameter int DATA_BITS     = 32,
  parameter bit TWO_PORT      = 1'b1,
  parameter int COMPARE_DELAY = 2,
  parameter bit SPLIT_COMPARE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 cmd_active,
  input  logic                 cmd_clear,
  input  logic                 cmd_access,
  input  logic                 cmd_port_b,
  input  logic                 cmd_write,
  input  logic [8:0]           cmd_addr,
  input  logic                 cmd_data,
  input  logic                 fault,
  input  logic [DATA_BITS-1:0] read_data,
  output logic                 access_a,
  output logic                 access_b,
  output logic                 write,
  output logic                 read,
  output logic [ADDR_BITS-1:0] address,
  output logic                 data,
  output logic                 capture_port_b,
  output logic                 fail
);

  logic collar_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (cmd_active),
    .test_enable(test_mode),
    .gated_clk  (collar_clk)
  );

  // Address range of this macro
  logic in_range;

  if (ADDR_BITS < 9) begin : g_short
    // The sequencer sweeps 512 words, and a smaller macro takes part only on the addresses it has.
    assign in_range = ~|cmd_addr[8:ADDR_BITS];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // Macro BIST pins
  logic expected_flip;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_a <= 1'b0;
      access_b <= 1'b0;
    end else begin
      access_a <= cmd_access & ~cmd_port_b & in_range;
      access_b <= cmd_access & cmd_port_b & TWO_PORT;
    end
  end

  always_ff @(posedge collar_clk) begin
    write         <= cmd_write;
    read          <= ~cmd_write;
    address       <= cmd_addr[ADDR_BITS-1:0];
    data          <= cmd_data;
    expected_flip <= cmd_data ^ fault;
  end

  // Read check, one stage per cycle of read latency
  logic [COMPARE_DELAY-1:0] check;
  logic [COMPARE_DELAY-1:0] expected;
  logic [COMPARE_DELAY-1:0] expected_bit0;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check          <= '0;
      capture_port_b <= 1'b0;
    end else begin
      check[0]       <= (access_a | access_b) & read;
      capture_port_b <= access_b;
      for (int stage = 1; stage < COMPARE_DELAY; stage++) begin
        check[stage] <= check[stage-1];
      end
    end
  end

  always_ff @(posedge collar_clk) begin
    expected[0]      <= data;
    expected_bit0[0] <= expected_flip;
    for (int stage = 1; stage < COMPARE_DELAY; stage++) begin
      expected[stage]      <= expected[stage-1];
      expected_bit0[stage] <= expected_bit0[stage-1];
    end
  end

  logic [DATA_BITS-1:0] expected_word;
  logic [DATA_BITS-1:0] difference;
  logic                 mismatch;
  logic                 compare;

  assign expected_word = {{(DATA_BITS-1){expected[COMPARE_DELAY-1]}}, expected_bit0[COMPARE_DELAY-1]};
  assign difference    = read_data ^ expected_word;

  if (SPLIT_COMPARE) begin : g_split
    // Read data that comes straight from the macro leaves too little of the cycle for any
    // compare, so it is registered beside the macro first. Bytes are then compared in the next
    // cycle and combined in the one after.
    localparam int GROUPS = DATA_BITS / 8;

    logic [DATA_BITS-1:0] read_q;
    logic                 expected_q;
    logic                 expected_bit0_q;
    logic [DATA_BITS-1:0] difference_q;
    logic [GROUPS-1:0]    group_mismatch;
    logic                 check_mid;
    logic                 check_late;

    always_ff @(posedge collar_clk) begin
      read_q          <= read_data;
      expected_q      <= expected[COMPARE_DELAY-1];
      expected_bit0_q <= expected_bit0[COMPARE_DELAY-1];
    end

    assign difference_q = read_q ^ {{(DATA_BITS-1){expected_q}}, expected_bit0_q};

    always_ff @(posedge collar_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_mismatch <= '0;
        check_mid      <= 1'b0;
        check_late     <= 1'b0;
      end else begin
        for (int group = 0; group < GROUPS; group++) begin
          group_mismatch[group] <= |difference_q[group*8 +: 8];
        end
        check_mid  <= check[COMPARE_DELAY-1];
        check_late <= check_mid;
      end
    end

    assign mismatch = |group_mismatch;
    assign compare  = check_late;
  end else begin : g_direct
    assign mismatch = |difference;
    assign compare  = check[COMPARE_DELAY-1];
  end

  // Sticky fail
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (cmd_clear) begin
      fail <= 1'b0;
    end else if (compare & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
