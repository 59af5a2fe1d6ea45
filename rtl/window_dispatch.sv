// Window dispatch to the fit engines, lowest free engine first.
// A window goes in the cycle it is offered, straight into the input register of an engine whose
// busy flag is low, or is dropped. Each engine holds at most two windows (one in its input register
// and one running), and their records leave in order, so a two-entry queue per engine keeps each
// window's copy bit and the stamp of its first word until the record appears.
module window_dispatch
  import chinook_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   win_valid,
  input  logic [6:0]             win_stamp,
  input  logic                   active_copy,
  input  logic [NUM_ENGINES-1:0] engine_busy,
  input  logic [NUM_ENGINES-1:0] rec_valid,
  output logic [NUM_ENGINES-1:0] engine_win_valid,
  output logic                   win_copy,
  output logic                   accept_pulse,
  output logic                   drop_pulse,
  output logic [6:0]             cycle,
  output logic [6:0]             rec_latency,
  output logic [1:0]             inflight
);

  // Core cycle count for the latency stamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 7'd1;
    end
  end

  // Engine select
  logic all_busy;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      engine_win_valid[engine] = win_valid & ~engine_busy[engine] & ~taken;
      taken = taken | ~engine_busy[engine];
    end
  end

  assign all_busy = &engine_busy;
  assign accept_pulse = win_valid & ~all_busy;
  assign drop_pulse = win_valid & all_busy;
  assign win_copy = active_copy;

  // Windows held by each engine, oldest in entry 0
  logic [7*NUM_ENGINES-1:0] oldest_stamp;
  logic [2*NUM_ENGINES-1:0] engine_inflight;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_queue
    logic            push;
    logic            pop;
    logic [1:0]      entry_valid;
    logic [1:0]      entry_copy;
    logic [1:0][6:0] entry_stamp;

    assign push = engine_win_valid[engine];
    assign pop = rec_valid[engine];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= '0;
        entry_copy <= '0;
        entry_stamp <= '0;
      end else begin
        if (pop) begin
          entry_valid[0] <= entry_valid[1];
          entry_copy[0] <= entry_copy[1];
          entry_stamp[0] <= entry_stamp[1];
          entry_valid[1] <= 1'b0;
        end

        if (push & (pop ? ~entry_valid[1] : ~entry_valid[0])) begin
          entry_valid[0] <= 1'b1;
          entry_copy[0] <= win_copy;
          entry_stamp[0] <= win_stamp;
        end else if (push) begin
          entry_valid[1] <= 1'b1;
          entry_copy[1] <= win_copy;
          entry_stamp[1] <= win_stamp;
        end
      end
    end

    assign oldest_stamp[7*engine +: 7] = entry_stamp[0];
    assign engine_inflight[2*engine] = |(entry_valid & ~entry_copy);
    assign engine_inflight[2*engine+1] = |(entry_valid & entry_copy);
  end

  // Record latency
  // Engines start E0 only in their own template slot, so no two records appear in one cycle.
  // The record reaches the FIFO two cycles after it leaves the engine.
  logic [6:0] record_stamp;

  always_comb begin
    record_stamp = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      record_stamp = record_stamp | ({7{rec_valid[engine]}} & oldest_stamp[7*engine +: 7]);
    end
  end

  assign rec_latency = cycle + 7'd2 - record_stamp;

  // Copies with windows in the engines
  always_comb begin
    inflight = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      inflight = inflight | engine_inflight[2*engine +: 2];
    end
  end

endmodule
