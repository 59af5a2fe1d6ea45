// Template rows for the fit engines, held in two 64x64 macros that are read together as one
// 128-bit row. Read slots repeat every TPL_SLOT_PERIOD cycles and engine e owns slot e, and each
// engine's E3 address goes straight to the macro pins in that slot. A host write waits for a
// cycle in which the slot owner is not reading, and writes both halves of the row at once.
module template_store
  import chinook_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  output logic [NUM_ENGINES-1:0]   tpl_slot,
  input  logic [NUM_ENGINES-1:0]   tpl_read,
  input  logic [6*NUM_ENGINES-1:0] tpl_phase,
  output logic [127:0]             tpl_row,
  input  logic                     wr_pulse,
  input  logic [5:0]               wr_phase,
  input  logic [127:0]             wr_row,
  input  logic                     bist_en,
  input  logic                     bist_active,
  input  logic                     bist_clear,
  input  logic                     bist_access,
  input  logic                     bist_port_b,
  input  logic                     bist_write,
  input  logic [8:0]               bist_addr,
  input  logic                     bist_data,
  input  logic [1:0]               bist_fault,
  output logic [1:0]               bist_fail
);

  localparam int PERIOD = TPL_SLOT_PERIOD;

  // Slot ring, bit s high in slot s
  logic [PERIOD-1:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= PERIOD'(1);
    end else begin
      slot <= {slot[PERIOD-2:0], slot[PERIOD-1]};
    end
  end

  // An engine registers tpl_slot and starts E0 in the next cycle, which puts its E3 four cycles
  // after tpl_slot. The slot shown is therefore the one four cycles before the engine's slot.
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_slot
    localparam int AHEAD = (engine + 4 * PERIOD - 4) % PERIOD;
    assign tpl_slot[engine] = slot[AHEAD];
  end

  // Read by the slot owner
  logic       read_now;
  logic [5:0] read_phase;

  always_comb begin
    read_now   = 1'b0;
    read_phase = 6'd0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      read_now   = read_now | (slot[engine] & tpl_read[engine]);
      read_phase = read_phase | ({6{slot[engine]}} & tpl_phase[6*engine +: 6]);
    end
  end

  // Host write in a free slot
  logic       write_pending;
  logic [5:0] write_phase;
  logic       write_now;

  assign write_now = write_pending & ~read_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (bist_en) begin
      write_pending <= 1'b0;
    end else if (wr_pulse) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_pulse) begin
      write_phase <= wr_phase;
    end
  end

  // Macros. The row registers behind wr_row hold still for the few cycles a write waits.
  logic [5:0] macro_addr;

  assign macro_addr = write_now ? write_phase : read_phase;

  sram_1p_64x64 u_tpl_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read       (read_now),
    .write      (write_now),
    .addr       (macro_addr),
    .wdata      (wr_row[63:0]),
    .rdata      (tpl_row[63:0]),
    .bist_en    (bist_en),
    .bist_active(bist_active),
    .bist_clear (bist_clear),
    .bist_access(bist_access),
    .bist_port_b(bist_port_b),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fault (bist_fault[0]),
    .bist_fail  (bist_fail[0])
  );

  sram_1p_64x64 u_tpl_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read       (read_now),
    .write      (write_now),
    .addr       (macro_addr),
    .wdata      (wr_row[127:64]),
    .rdata      (tpl_row[127:64]),
    .bist_en    (bist_en),
    .bist_active(bist_active),
    .bist_clear (bist_clear),
    .bist_access(bist_access),
    .bist_port_b(bist_port_b),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fault (bist_fault[1]),
    .bist_fail  (bist_fail[1])
  );

endmodule
