// Frame sequencing. After reset both copies are cleared and A becomes active. Markers count the
// extractions of a frame, and the marker that would start extraction FRAME_LEN + 1 swaps the
// copies and starts extraction 1 of the next frame. The new idle copy is read out once nothing
// tagged with it is in flight, and a frame end that finds the read-out still busy is put off to
// the next marker and counted as an overrun.
module frame_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acq_on,
  input  logic        marker_pulse,
  input  logic [15:0] frame_len,
  input  logic [1:0]  inflight,
  input  logic [1:0]  copy_done,
  output logic        active_copy,
  output logic [1:0]  clear_start,
  output logic [1:0]  readout_start,
  output logic        ro_copy,
  output logic [15:0] ro_frame,
  output logic        clear_done,
  output logic        readout_busy,
  output logic        frame_ready_pulse,
  output logic        frame_ovr_pulse,
  output logic        frame_swap_pulse
);

  // Clear after reset
  logic clear_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_sent  <= 1'b0;
      clear_start <= 2'b00;
      clear_done  <= 1'b0;
    end else begin
      clear_sent  <= 1'b1;
      clear_start <= {2{~clear_sent}};
      if (clear_sent & (clear_start == 2'b00) & (&copy_done)) begin
        clear_done <= 1'b1;
      end
    end
  end

  // Extractions and frame end
  logic [15:0] length;
  logic [15:0] extractions;
  logic        marker;
  logic        frame_end;
  logic        swap;

  assign length    = (frame_len == 16'd0) ? 16'd1 : frame_len;
  assign marker    = marker_pulse & acq_on & clear_done;
  assign frame_end = marker & (extractions >= length);
  assign swap      = frame_end & ~readout_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extractions       <= 16'd0;
      active_copy       <= 1'b0;
      ro_copy           <= 1'b0;
      ro_frame          <= 16'd0;
      frame_swap_pulse  <= 1'b0;
      frame_ovr_pulse   <= 1'b0;
    end else begin
      frame_swap_pulse <= swap;
      frame_ovr_pulse  <= frame_end & readout_busy;
      if (swap) begin
        extractions <= 16'd1;
        active_copy <= ~active_copy;
        ro_copy     <= active_copy;
        ro_frame    <= ro_frame + 16'd1;
      end else if (marker & ~frame_end) begin
        extractions <= extractions + 16'd1;
      end
    end
  end

  // Read-out of the idle copy
  logic waiting;
  logic reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting           <= 1'b0;
      reading           <= 1'b0;
      readout_busy      <= 1'b0;
      readout_start     <= 2'b00;
      frame_ready_pulse <= 1'b0;
    end else begin
      readout_start     <= 2'b00;
      frame_ready_pulse <= 1'b0;
      if (swap) begin
        waiting      <= 1'b1;
        readout_busy <= 1'b1;
      end else if (waiting & ~inflight[ro_copy]) begin
        waiting                <= 1'b0;
        reading                <= 1'b1;
        readout_start[ro_copy] <= 1'b1;
      end else if (reading & (readout_start == 2'b00) & copy_done[ro_copy]) begin
        reading           <= 1'b0;
        readout_busy      <= 1'b0;
        frame_ready_pulse <= 1'b1;
      end
    end
  end

endmodule
