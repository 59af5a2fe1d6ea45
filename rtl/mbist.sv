// Memory BIST sequencer. It runs March C- on all ten macros at once, first through port A of every
// macro and then through port B of the eight two-port macros, one operation per cycle. The template
// collars act only on addresses 0 to 63 of each element and finish within the port A pass.
// BIST_EN rises one cycle before the first operation reaches the macros and falls one cycle after
// the last, and done waits for the last compare in the collars.
module mbist
  import chinook_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start_pulse,
  input  logic [NUM_MACROS-1:0] fault,
  output logic                  busy,
  output logic                  done,
  output logic [NUM_MACROS-1:0] fail,
  output logic [31:0]           cycles,
  output logic                  cmd_bist_en,
  output logic                  cmd_active,
  output logic                  cmd_clear,
  output logic                  cmd_access,
  output logic                  cmd_port_b,
  output logic                  cmd_write,
  output logic [8:0]            cmd_addr,
  output logic                  cmd_data,
  output logic [NUM_MACROS-1:0] cmd_fault,
  input  logic [NUM_MACROS-1:0] collar_fail
);

  // March state
  logic        running;
  logic        port_b;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second;
  logic [1:0]  tail;
  logic [13:0] count;

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic two_ops;
  logic down;
  logic last_address;
  logic march_end;

  assign two_ops      = (element != 3'd0) & (element != 3'd5);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign last_address = down ? (address == 9'd0) : (address == 9'd511);
  assign march_end    = running & last_address & (second | ~two_ops) & (element == 3'd5) & port_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      port_b  <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      second  <= 1'b0;
    end else if (start_pulse & ~busy) begin
      running <= 1'b1;
      port_b  <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      second  <= 1'b0;
    end else if (running) begin
      if (two_ops & ~second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= down ? address - 9'd1 : address + 9'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;
        end else if (!port_b) begin
          element <= 3'd0;
          address <= 9'd0;
          port_b  <= 1'b1;
        end else begin
          element <= 3'd0;
          address <= 9'd0;
          running <= 1'b0;
        end
      end
    end
  end

  // Start, drain and done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      tail        <= 2'd0;
      cmd_bist_en <= 1'b0;
      cmd_active  <= 1'b0;
      cmd_clear   <= 1'b0;
    end else if (start_pulse & ~busy) begin
      busy        <= 1'b1;
      done        <= 1'b0;
      tail        <= 2'd0;
      cmd_bist_en <= 1'b1;
      cmd_active  <= 1'b1;
      cmd_clear   <= 1'b1;
    end else begin
      cmd_clear <= 1'b0;
      if (march_end) begin
        tail <= 2'd1;
      end else if (tail != 2'd0) begin
        tail <= tail + 2'd1;
      end
      if (tail == 2'd2) begin
        cmd_bist_en <= 1'b0;
      end
      // The collars of the two-port macros compare two cycles after the last read and need their
      // clock one cycle longer than BIST_EN.
      if (tail == 2'd3) begin
        cmd_active <= 1'b0;
        busy       <= 1'b0;
        done       <= 1'b1;
      end
    end
  end

  // Cycle counter, from the start cycle to the first cycle with done high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 14'd0;
    end else if (start_pulse & ~busy) begin
      count <= 14'd1;
    end else if (busy) begin
      count <= count + 14'd1;
    end
  end

  assign cycles = {18'd0, count};

  // Command bus
  assign cmd_access = running;
  assign cmd_port_b = port_b;
  assign cmd_write  = (element == 3'd0) | second;
  assign cmd_data   = cmd_write ? element[0] : ~element[0];
  assign cmd_addr   = address;
  assign cmd_fault  = fault;

  assign fail = collar_fail;

endmodule
