// SPI mode 0 target, all on spi_sclk.
// The shift logic counts the rising edges of a frame and is cleared while CS_N is high. A read
// command is passed to the core after its 16 command bits, and a write after its 32nd data bit,
// by flipping the command toggle. The core answers every command by flipping its own toggle back,
// and a read frame loads the core's read data onto MISO after its 8 dummy clocks if the answer has
// arrived by then.
module spi_slave (
  input  logic        sclk,
  input  logic        rst_n,
  input  logic        frame_rst_n,
  input  logic        mosi,
  output logic        miso,
  output logic        cmd_toggle,
  output logic        cmd_read,
  output logic [6:0]  cmd_addr,
  output logic [31:0] cmd_data,
  input  logic        ack_toggle,
  input  logic [31:0] read_data
);

  // Frame shift logic
  logic [5:0]  edge_count;
  logic [30:0] shift;
  logic        frame_read;
  logic [6:0]  frame_addr;
  logic        command_end;
  logic        write_end;

  assign command_end = (edge_count == 6'd15);
  assign write_end = (edge_count == 6'd47) & ~frame_read;

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= '0;
      shift <= '0;
      frame_read <= 1'b0;
      frame_addr <= '0;
    end else begin
      shift <= {shift[29:0], mosi};
      if (edge_count != 6'd63) begin
        edge_count <= edge_count + 6'd1;
      end
      if (command_end) begin
        frame_read <= shift[14];
        frame_addr <= shift[13:7];
      end
    end
  end

  // Command to the core
  // The toggle and the payload are cleared by the chip reset only, so CS_N rising never
  // changes them.
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_toggle <= 1'b0;
      cmd_read <= 1'b0;
      cmd_addr <= '0;
      cmd_data <= '0;
    end else if (command_end & shift[14]) begin
      cmd_toggle <= ~cmd_toggle;
      cmd_read <= 1'b1;
      cmd_addr <= shift[13:7];
    end else if (write_end) begin
      cmd_toggle <= ~cmd_toggle;
      cmd_read <= 1'b0;
      cmd_addr <= frame_addr;
      cmd_data <= {shift[30:0], mosi};
    end
  end

  // Answer from the core
  logic ack_sync;
  logic answered;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk  (sclk),
    .rst_n(rst_n),
    .d    (ack_toggle),
    .q    (ack_sync)
  );

  assign answered = (ack_sync == cmd_toggle);

  // Read data on MISO, launched on the falling edge
  // Data bit 31 goes out on the falling edge after the last dummy clock.
  logic [31:0] miso_shift;

  always_ff @(negedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift <= '0;
    end else if (frame_read & (edge_count == 6'd24)) begin
      miso_shift <= answered ? read_data : 32'd0;
    end else begin
      miso_shift <= {miso_shift[30:0], 1'b0};
    end
  end

  assign miso = miso_shift[31];

endmodule
