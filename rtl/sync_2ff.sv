// Two-flop synchroniser for a level that is stable for several destination cycles.
`ifdef CHINOOK_SYNC_MODEL
// The bench's model of late settling is read here too, so that the RTL builds alone with it.
`include "../tb/sync_model_pkg.sv"
`endif
module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_1;

`ifdef CHINOOK_SYNC_MODEL
  // Simulation only. A change of d may settle in stage_1 one cycle late, as after
  // metastability, by the testbench's seeded choice. It is never late twice in a row.
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= RESET_VALUE;
      q       <= RESET_VALUE;
      held    <= 1'b0;
    end else begin
      held <= 1'b0;
      if (d != stage_1 && !held && sync_model_pkg::resolve_late()) begin
        held <= 1'b1;
      end else begin
        stage_1 <= d;
      end
      q <= stage_1;
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= RESET_VALUE;
      q       <= RESET_VALUE;
    end else begin
      stage_1 <= d;
      q       <= stage_1;
    end
  end
`endif

endmodule
