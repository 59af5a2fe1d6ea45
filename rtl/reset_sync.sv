// Reset synchroniser: asserts asynchronously, releases on the second clock edge.
`ifdef CHINOOK_SYNC_MODEL
// The bench's model of late settling is read here too, so that the RTL builds alone with it.
`include "../tb/sync_model_pkg.sv"
`endif
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_1;
  logic stage_2;

`ifdef CHINOOK_SYNC_MODEL
  // Simulation only. The release may settle in stage_1 one cycle late, as in sync_2ff.
  logic held;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
      held    <= 1'b0;
    end else begin
      held <= 1'b0;
      if (!stage_1 && !held && sync_model_pkg::resolve_late()) begin
        held <= 1'b1;
      end else begin
        stage_1 <= 1'b1;
      end
      stage_2 <= stage_1;
    end
  end
`else
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end
`endif

  // In test mode the pad reset drives the flops directly, so scan controls it.
  assign rst_out_n = test_mode ? rst_in_n : stage_2;

endmodule
