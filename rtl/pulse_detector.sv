// Window detection on the baseline-corrected samples, two per word.
// A sample opens a window when it reaches TRIG_THRESH, rises above the sample before it and lies
// after the previous window. The window starts up to two samples earlier, but never before the end
// of the previous one, and is handed on in the cycle of the word that holds its eighth sample.
// Timestamps count samples from the earlier sample of each marker word and saturate.
module pulse_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        acq_on,
  input  logic [11:0] trig_thresh,
  input  logic [6:0]  cycle,
  input  logic        word_valid,
  input  logic        word_marker,
  input  logic        sample_valid,
  input  logic [11:0] sample_early,
  input  logic [11:0] sample_late,
  output logic        marker_pulse,
  output logic        win_valid,
  output logic [95:0] win_sample,
  output logic [23:0] win_time,
  output logic [6:0]  win_stamp
);

  localparam logic [23:0] TimeMax = 24'hFFFFFF;

  assign marker_pulse = word_valid & word_marker;

  // Timestamps, beside the baseline subtraction
  logic [23:0] time_early;
  logic [23:0] time_late;
  logic [6:0]  word_stamp;
  logic [24:0] plus_one;
  logic [24:0] plus_two;

  assign plus_one = {1'b0, time_late} + 25'd1;
  assign plus_two = {1'b0, time_late} + 25'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_early <= TimeMax;
      time_late <= TimeMax;
      word_stamp <= '0;
    end else if (clear) begin
      time_early <= TimeMax;
      time_late <= TimeMax;
    end else if (word_valid) begin
      word_stamp <= cycle;
      if (word_marker) begin
        time_early <= 24'd0;
        time_late <= 24'd1;
      end else begin
        time_early <= plus_one[24] ? TimeMax : plus_one[23:0];
        time_late <= plus_two[24] ? TimeMax : plus_two[23:0];
      end
    end
  end

  // Sample history
  // Entry 0 is the later sample of the previous word, which is also y[m-1] for the earlier sample.
  logic [6:0][11:0] history;
  logic [23:0]      previous_time_early;
  logic [23:0]      previous_time_late;
  logic [6:0]       previous_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      previous_time_early <= TimeMax;
      previous_time_late <= TimeMax;
      previous_stamp <= '0;
    end else if (clear) begin
      history <= '0;
      previous_time_early <= TimeMax;
      previous_time_late <= TimeMax;
    end else if (sample_valid) begin
      history <= {history[4:0], sample_early, sample_late};
      previous_time_early <= time_early;
      previous_time_late <= time_late;
      previous_stamp <= word_stamp;
    end
  end

  // Trigger
  logic signed [11:0] threshold;
  logic signed [11:0] early;
  logic signed [11:0] late;
  logic signed [11:0] before_early;
  logic               trigger_early;
  logic               trigger_late;

  assign threshold = trig_thresh;
  assign early = sample_early;
  assign late = sample_late;
  assign before_early = history[0];
  assign trigger_early = acq_on & (early >= threshold) & (early > before_early);
  assign trigger_late = acq_on & (late >= threshold) & (late > early);

  // Window state
  // remaining counts the window's samples still to come, and after_end the samples since the
  // end of the last window (up to 2), which bounds the pre-trigger part of the next one.
  logic [2:0]  remaining;
  logic [1:0]  after_end;
  logic [23:0] window_time;
  logic [6:0]  window_stamp;
  logic [2:0]  remaining_next;
  logic [1:0]  after_end_next;
  logic        open_window;
  logic [23:0] open_time;
  logic [6:0]  open_stamp;

  always_comb begin
    remaining_next = remaining;
    after_end_next = after_end;
    open_window = 1'b0;
    open_time = time_early;
    open_stamp = word_stamp;

    if (remaining > 3'd2) begin
      remaining_next = remaining - 3'd2;
    end else if (remaining == 3'd2) begin
      remaining_next = 3'd0;
      after_end_next = 2'd0;
    end else if (remaining == 3'd1) begin
      remaining_next = 3'd0;
      after_end_next = 2'd1;
      if (trigger_late) begin
        open_window = 1'b1;
        open_time = time_late;
        remaining_next = 3'd7;
        after_end_next = 2'd0;
      end
    end else if (trigger_early) begin
      open_window = 1'b1;
      after_end_next = 2'd0;
      case (after_end)
        2'd0: begin
          open_time = time_early;
          remaining_next = 3'd6;
        end
        2'd1: begin
          open_time = previous_time_late;
          open_stamp = previous_stamp;
          remaining_next = 3'd5;
        end
        default: begin
          open_time = previous_time_early;
          open_stamp = previous_stamp;
          remaining_next = 3'd4;
        end
      endcase
    end else if (trigger_late) begin
      open_window = 1'b1;
      after_end_next = 2'd0;
      if (after_end == 2'd0) begin
        open_time = time_early;
        remaining_next = 3'd6;
      end else begin
        open_time = previous_time_late;
        open_stamp = previous_stamp;
        remaining_next = 3'd5;
      end
    end else begin
      after_end_next = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      after_end <= '0;
      window_time <= '0;
      window_stamp <= '0;
    end else if (clear) begin
      remaining <= '0;
      after_end <= '0;
    end else if (sample_valid) begin
      remaining <= remaining_next;
      after_end <= after_end_next;
      if (open_window) begin
        window_time <= open_time;
        window_stamp <= open_stamp;
      end
    end
  end

  // Window out
  // A window that ends on the earlier sample leaves the later one to the next window.
  logic ends_early;

  assign ends_early = (remaining == 3'd1);
  assign win_valid = sample_valid & (remaining == 3'd1 | remaining == 3'd2);
  assign win_time = window_time;
  assign win_stamp = window_stamp;

  always_comb begin
    if (ends_early) begin
      win_sample = {early, history[0], history[1], history[2],
                    history[3], history[4], history[5], history[6]};
    end else begin
      win_sample = {late, early, history[0], history[1],
                    history[2], history[3], history[4], history[5]};
    end
  end

endmodule
