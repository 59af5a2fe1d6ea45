// ADC words captured on both edges of adc_clk and passed on as one pair per cycle.
module adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] adc_data,
  input  logic        adc_marker,
  output logic        pair_valid,
  output logic [41:0] pair_word
);

  // Edge capture
  logic [20:0] rise_word;
  logic [20:0] fall_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_word <= '0;
    end else begin
      rise_word <= {adc_marker, adc_data};
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_word <= '0;
    end else begin
      fall_word <= {adc_marker, adc_data};
    end
  end

  // First pair after reset
  // The rising-edge word of the release cycle is still cleared, so the first pair is written
  // one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= 1'b1;
    end
  end

  // The rising-edge word is the older one.
  assign pair_word = {fall_word, rise_word};

endmodule
