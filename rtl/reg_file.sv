// Register file and event counters behind the SPI port.
// A command from spi_slave is taken when its toggle, passed through a synchroniser, changes.
// Every command is answered by the acknowledge toggle, and a read first loads the addressed
// register into the read data register. After reset, writes are accepted only once CS_N has been
// seen high, so the rest of a frame that the reset cut short is ignored. Counters saturate and
// clear on any write.
module reg_file
  import chinook_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cmd_toggle,
  input  logic                   cmd_read,
  input  logic [6:0]             cmd_addr,
  input  logic [31:0]            cmd_data,
  input  logic                   spi_cs_n,
  output logic                   ack_toggle,
  output logic [31:0]            read_data,
  output logic                   acq_on,
  output logic                   fe_rst,
  output logic                   out_rst,
  output logic [11:0]            bl_thresh,
  output logic [3:0]             bl_shift,
  output logic [11:0]            trig_thresh,
  output logic [17:0]            fit_min,
  output logic [15:0]            frame_len,
  output logic                   tpl_wr_pulse,
  output logic [5:0]             tpl_wr_phase,
  output logic [127:0]           tpl_wr_row,
  output logic                   bist_start_pulse,
  output logic [NUM_MACROS-1:0]  bist_fault,
  input  logic                   clear_done,
  input  logic                   active_copy,
  input  logic                   readout_busy,
  input  logic                   bist_done,
  input  logic                   bist_busy,
  input  logic [NUM_MACROS-1:0]  bist_fail,
  input  logic [31:0]            bist_cycles,
  input  logic                   win_accept_pulse,
  input  logic                   win_drop_pulse,
  input  logic                   fifo_ovf_pulse,
  input  logic                   rec_drop_pulse,
  input  logic                   hist_drop_pulse,
  input  logic                   frame_ovr_pulse,
  input  logic                   frame_swap_pulse,
  input  logic                   frame_ready_pulse,
  input  logic [NUM_ENGINES-1:0] ion_valid,
  input  logic                   latency_valid,
  input  logic [6:0]             latency,
  output logic                   irq
);

  localparam logic [31:0] ChipId = 32'h43484B41;

  // Register addresses
  localparam logic [6:0] AddrId = 7'h00;
  localparam logic [6:0] AddrCtrl = 7'h01;
  localparam logic [6:0] AddrStatus = 7'h02;
  localparam logic [6:0] AddrIrqStatus = 7'h03;
  localparam logic [6:0] AddrIrqMask = 7'h04;
  localparam logic [6:0] AddrBlCfg = 7'h05;
  localparam logic [6:0] AddrTrigThresh = 7'h06;
  localparam logic [6:0] AddrFitMin = 7'h07;
  localparam logic [6:0] AddrFrameLen = 7'h08;
  localparam logic [6:0] AddrTplRow0 = 7'h0A;
  localparam logic [6:0] AddrTplWrite = 7'h0E;
  localparam logic [6:0] AddrWinCount = 7'h10;
  localparam logic [6:0] AddrLatMax = 7'h18;
  localparam logic [6:0] AddrBistCtrl = 7'h1C;
  localparam logic [6:0] AddrBistStatus = 7'h1D;
  localparam logic [6:0] AddrBistCycles = 7'h1E;
  localparam logic [6:0] AddrBistFault = 7'h1F;

  // Command handshake
  logic toggle_sync;
  logic cs_high;
  logic armed;
  logic command;
  logic write;
  logic read;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cmd_toggle),
    .q    (toggle_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_cs_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_cs_n),
    .q    (cs_high)
  );

  assign command = (toggle_sync != ack_toggle);
  assign write = command & armed & ~cmd_read;
  assign read = command & cmd_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      armed <= 1'b0;
    end else begin
      ack_toggle <= toggle_sync;
      if (cs_high) begin
        armed <= 1'b1;
      end
    end
  end

  // Write decode
  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_mask;
  logic write_bl_cfg;
  logic write_trig;
  logic write_fit_min;
  logic write_frame_len;
  logic write_tpl_write;
  logic write_bist_ctrl;
  logic write_bist_fault;
  logic [3:0] write_tpl_row;

  assign write_ctrl = write & (cmd_addr == AddrCtrl);
  assign write_irq_status = write & (cmd_addr == AddrIrqStatus);
  assign write_irq_mask = write & (cmd_addr == AddrIrqMask);
  assign write_bl_cfg = write & (cmd_addr == AddrBlCfg);
  assign write_trig = write & (cmd_addr == AddrTrigThresh);
  assign write_fit_min = write & (cmd_addr == AddrFitMin);
  assign write_frame_len = write & (cmd_addr == AddrFrameLen);
  assign write_tpl_write = write & (cmd_addr == AddrTplWrite);
  assign write_bist_ctrl = write & (cmd_addr == AddrBistCtrl);
  assign write_bist_fault = write & (cmd_addr == AddrBistFault);

  for (genvar word = 0; word < 4; word++) begin : g_tpl_decode
    assign write_tpl_row[word] = write & (cmd_addr == AddrTplRow0 + 7'(word));
  end

  // Control and configuration
  logic       acq_en;
  logic [2:0] irq_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_en <= 1'b0;
      fe_rst <= 1'b0;
      out_rst <= 1'b0;
      irq_mask <= '0;
      bl_thresh <= 12'h010;
      bl_shift <= 4'd4;
      trig_thresh <= 12'h040;
      fit_min <= 18'h00020;
      frame_len <= 16'h0010;
      bist_fault <= '0;
    end else begin
      if (write_ctrl) begin
        acq_en <= cmd_data[0];
        fe_rst <= cmd_data[1];
        out_rst <= cmd_data[2];
      end
      if (write_irq_mask) begin
        irq_mask <= cmd_data[2:0];
      end
      if (write_bl_cfg) begin
        bl_thresh <= cmd_data[11:0];
        bl_shift <= (cmd_data[19:16] == 4'd0) ? 4'd1 : cmd_data[19:16];
      end
      if (write_trig) begin
        trig_thresh <= cmd_data[11:0];
      end
      if (write_fit_min) begin
        fit_min <= cmd_data[17:0];
      end
      if (write_frame_len) begin
        frame_len <= (cmd_data[15:0] == 16'd0) ? 16'd1 : cmd_data[15:0];
      end
      if (write_bist_fault) begin
        bist_fault <= cmd_data[NUM_MACROS-1:0];
      end
    end
  end

  assign acq_on = acq_en & ~bist_busy;

  // Template row and write request
  logic [3:0][31:0] tpl_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_row <= '0;
      tpl_wr_pulse <= 1'b0;
      tpl_wr_phase <= '0;
    end else begin
      for (int word = 0; word < 4; word++) begin
        if (write_tpl_row[word]) begin
          tpl_row[word] <= cmd_data;
        end
      end
      tpl_wr_pulse <= write_tpl_write & ~bist_busy;
      if (write_tpl_write) begin
        tpl_wr_phase <= cmd_data[5:0];
      end
    end
  end

  assign tpl_wr_row = tpl_row;

  // BIST start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_pulse <= 1'b0;
    end else begin
      bist_start_pulse <= write_bist_ctrl & cmd_data[0] & ~acq_en & clear_done & ~bist_busy;
    end
  end

  // Counters, WIN_COUNT to FRAME_COUNT and ION_COUNT
  localparam int NumCounters = 8;

  logic [NumCounters-1:0][31:0] counters;
  logic [NumCounters-1:0][1:0]  increments;
  logic [1:0]                   ion_total;

  always_comb begin
    ion_total = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      ion_total = ion_total + 2'(ion_valid[engine]);
    end
  end

  assign increments[0] = {1'b0, win_accept_pulse};
  assign increments[1] = {1'b0, win_drop_pulse};
  assign increments[2] = {fifo_ovf_pulse, 1'b0};
  assign increments[3] = {1'b0, rec_drop_pulse};
  assign increments[4] = {1'b0, hist_drop_pulse};
  assign increments[5] = {1'b0, frame_ovr_pulse};
  assign increments[6] = {1'b0, frame_swap_pulse};
  assign increments[7] = ion_total;

  // Events are registered before they are counted, because their pulses come from logic
  // across the die and the 32-bit add takes most of a cycle.
  logic [NumCounters-1:0][1:0] increments_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increments_q <= '0;
    end else begin
      increments_q <= increments;
    end
  end

  for (genvar index = 0; index < NumCounters; index++) begin : g_counter
    logic [32:0] sum;
    logic        clear;

    assign sum = {1'b0, counters[index]} + 33'(increments_q[index]);
    assign clear = write & (cmd_addr == AddrWinCount + 7'(index));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counters[index] <= '0;
      end else if (clear) begin
        counters[index] <= '0;
      end else if (sum[32]) begin
        counters[index] <= 32'hFFFFFFFF;
      end else begin
        counters[index] <= sum[31:0];
      end
    end
  end

  // Worst record latency
  logic [6:0] latency_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else if (write & (cmd_addr == AddrLatMax)) begin
      latency_max <= '0;
    end else if (latency_valid & (latency > latency_max)) begin
      latency_max <= latency;
    end
  end

  // Interrupts
  logic [2:0] irq_status;
  logic [2:0] irq_set;
  logic       bist_done_seen;
  logic       dropped;

  assign dropped = win_drop_pulse | fifo_ovf_pulse | rec_drop_pulse | hist_drop_pulse
                   | frame_ovr_pulse;
  assign irq_set = {dropped, bist_done & ~bist_done_seen, frame_ready_pulse};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      bist_done_seen <= 1'b0;
      irq <= 1'b0;
    end else begin
      bist_done_seen <= bist_done;
      if (write_irq_status) begin
        irq_status <= (irq_status & ~cmd_data[2:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq <= |(irq_status & irq_mask);
    end
  end

  // Read mux
  logic [31:0] read_value;
  logic [5:0]  status;

  assign status = {acq_on, bist_busy, bist_done, readout_busy, active_copy, clear_done};

  always_comb begin
    read_value = '0;
    case (cmd_addr)
      AddrId: read_value = ChipId;
      AddrCtrl: read_value = {29'd0, out_rst, fe_rst, acq_en};
      AddrStatus: read_value = {26'd0, status};
      AddrIrqStatus: read_value = {29'd0, irq_status};
      AddrIrqMask: read_value = {29'd0, irq_mask};
      AddrBlCfg: read_value = {12'd0, bl_shift, 4'd0, bl_thresh};
      AddrTrigThresh: read_value = {20'd0, trig_thresh};
      AddrFitMin: read_value = {14'd0, fit_min};
      AddrFrameLen: read_value = {16'd0, frame_len};
      7'h0A, 7'h0B, 7'h0C, 7'h0D: read_value = tpl_row[cmd_addr[1:0] - 2'd2];
      7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17: read_value = counters[cmd_addr[2:0]];
      AddrLatMax: read_value = {25'd0, latency_max};
      AddrBistStatus: read_value = {14'd0, bist_busy, bist_done, 6'd0, bist_fail};
      AddrBistCycles: read_value = bist_cycles;
      AddrBistFault: read_value = {22'd0, bist_fault};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read) begin
      read_data <= read_value;
    end
  end

endmodule
