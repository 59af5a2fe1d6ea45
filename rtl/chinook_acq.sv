// Chinook-ACQ acquisition chip: pads, clocking and resets, and the units from the ADC port to
// the host link. Data moves west to east. ADC words enter on the west pads, windows go to the two
// fit engines, ions go to the histogram copies, and records and histogram packets leave on the
// east pads. Scan chains are stitched by the flow, which reconnects the tied-low scan nets here.
module chinook_acq
  import chinook_pkg::*;
(
  input  logic [19:0] adc_data,
  input  logic        adc_marker,
  input  logic        adc_clk,
  output logic [15:0] out_data,
  output logic        out_clk,
  output logic        out_valid,
  output logic        out_frame,
  input  logic        host_clk,
  input  logic        host_ready,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        irq,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  localparam int NE = NUM_ENGINES;

  // Pad nets
  logic [19:0] adc_data_in;
  logic        adc_marker_in;
  logic        adc_clk_in;
  logic [15:0] out_data_out;
  logic        out_clk_out;
  logic        out_valid_out;
  logic        out_frame_out;
  logic        host_clk_in;
  logic        host_ready_in;
  logic        core_clk_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        irq_out;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;

  // West pads
  io_in u_pad_adc_data_0 (
    .pad (adc_data[0]),
    .core(adc_data_in[0])
  );

  io_in u_pad_adc_data_1 (
    .pad (adc_data[1]),
    .core(adc_data_in[1])
  );

  io_in u_pad_adc_data_2 (
    .pad (adc_data[2]),
    .core(adc_data_in[2])
  );

  io_in u_pad_adc_data_3 (
    .pad (adc_data[3]),
    .core(adc_data_in[3])
  );

  io_in u_pad_adc_data_4 (
    .pad (adc_data[4]),
    .core(adc_data_in[4])
  );

  io_in u_pad_adc_data_5 (
    .pad (adc_data[5]),
    .core(adc_data_in[5])
  );

  io_in u_pad_adc_data_6 (
    .pad (adc_data[6]),
    .core(adc_data_in[6])
  );

  io_in u_pad_adc_data_7 (
    .pad (adc_data[7]),
    .core(adc_data_in[7])
  );

  io_in u_pad_adc_data_8 (
    .pad (adc_data[8]),
    .core(adc_data_in[8])
  );

  io_in u_pad_adc_data_9 (
    .pad (adc_data[9]),
    .core(adc_data_in[9])
  );

  io_in u_pad_adc_clk (
    .pad (adc_clk),
    .core(adc_clk_in)
  );

  io_in u_pad_adc_data_10 (
    .pad (adc_data[10]),
    .core(adc_data_in[10])
  );

  io_in u_pad_adc_data_11 (
    .pad (adc_data[11]),
    .core(adc_data_in[11])
  );

  io_in u_pad_adc_data_12 (
    .pad (adc_data[12]),
    .core(adc_data_in[12])
  );

  io_in u_pad_adc_data_13 (
    .pad (adc_data[13]),
    .core(adc_data_in[13])
  );

  io_in u_pad_adc_data_14 (
    .pad (adc_data[14]),
    .core(adc_data_in[14])
  );

  io_in u_pad_adc_data_15 (
    .pad (adc_data[15]),
    .core(adc_data_in[15])
  );

  io_in u_pad_adc_data_16 (
    .pad (adc_data[16]),
    .core(adc_data_in[16])
  );

  io_in u_pad_adc_data_17 (
    .pad (adc_data[17]),
    .core(adc_data_in[17])
  );

  io_in u_pad_adc_data_18 (
    .pad (adc_data[18]),
    .core(adc_data_in[18])
  );

  io_in u_pad_adc_data_19 (
    .pad (adc_data[19]),
    .core(adc_data_in[19])
  );

  io_in u_pad_adc_marker (
    .pad (adc_marker),
    .core(adc_marker_in)
  );

  (* keep *)
  io_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_west_0 ();

  (* keep *)
  io_supply #(
    .KIND("iovss")
  ) u_pad_iovss_west_0 ();

  (* keep *)
  io_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_west_1 ();

  (* keep *)
  io_supply #(
    .KIND("iovss")
  ) u_pad_iovss_west_1 ();

  // East pads
  io_out u_pad_out_data_0 (
    .core(out_data_out[0]),
    .pad (out_data[0])
  );

  io_out u_pad_out_data_1 (
    .core(out_data_out[1]),
    .pad (out_data[1])
  );

  io_out u_pad_out_data_2 (
    .core(out_data_out[2]),
    .pad (out_data[2])
  );

  io_out u_pad_out_data_3 (
    .core(out_data_out[3]),
    .pad (out_data[3])
  );

  io_out u_pad_out_data_4 (
    .core(out_data_out[4]),
    .pad (out_data[4])
  );

  io_out u_pad_out_data_5 (
    .core(out_data_out[5]),
    .pad (out_data[5])
  );

  io_out u_pad_out_data_6 (
    .core(out_data_out[6]),
    .pad (out_data[6])
  );

  io_out u_pad_out_data_7 (
    .core(out_data_out[7]),
    .pad (out_data[7])
  );

  io_out u_pad_out_clk (
    .core(out_clk_out),
    .pad (out_clk)
  );

  io_out u_pad_out_data_8 (
    .core(out_data_out[8]),
    .pad (out_data[8])
  );

  io_out u_pad_out_data_9 (
    .core(out_data_out[9]),
    .pad (out_data[9])
  );

  io_out u_pad_out_data_10 (
    .core(out_data_out[10]),
    .pad (out_data[10])
  );

  io_out u_pad_out_data_11 (
    .core(out_data_out[11]),
    .pad (out_data[11])
  );

  io_out u_pad_out_data_12 (
    .core(out_data_out[12]),
    .pad (out_data[12])
  );

  io_out u_pad_out_data_13 (
    .core(out_data_out[13]),
    .pad (out_data[13])
  );

  io_out u_pad_out_data_14 (
    .core(out_data_out[14]),
    .pad (out_data[14])
  );

  io_out u_pad_out_data_15 (
    .core(out_data_out[15]),
    .pad (out_data[15])
  );

  io_out u_pad_out_valid (
    .core(out_valid_out),
    .pad (out_valid)
  );

  io_out u_pad_out_frame (
    .core(out_frame_out),
    .pad (out_frame)
  );

  io_in u_pad_host_clk (
    .pad (host_clk),
    .core(host_clk_in)
  );

  io_in u_pad_host_ready (
    .pad (host_ready),
    .core(host_ready_in)
  );

  (* keep *)
  io_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_east_0 ();

  (* keep *)
  io_supply #(
    .KIND("iovss")
  ) u_pad_iovss_east_0 ();

  (* keep *)
  io_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_east_1 ();

  (* keep *)
  io_supply #(
    .KIND("iovss")
  ) u_pad_iovss_east_1 ();

  // North pads
  io_in u_pad_core_clk (
    .pad (core_clk),
    .core(core_clk_in)
  );

  io_in u_pad_rst_n (
    .pad (rst_n),
    .core(rst_n_in)
  );

  io_in u_pad_test_mode (
    .pad (test_mode),
    .core(test_mode_in)
  );

  io_in u_pad_scan_en (
    .pad (scan_en),
    .core(scan_en_in)
  );

  io_out #(
    .STRONG(1'b0)
  ) u_pad_irq (
    .core(irq_out),
    .pad (irq)
  );

  (* keep *)
  io_supply #(
    .KIND("vdd")
  ) u_pad_vdd_north_0 ();

  (* keep *)
  io_supply #(
    .KIND("vss")
  ) u_pad_vss_north_0 ();

  (* keep *)
  io_supply #(
    .KIND("vdd")
  ) u_pad_vdd_north_1 ();

  (* keep *)
  io_supply #(
    .KIND("vss")
  ) u_pad_vss_north_1 ();

  (* keep *)
  io_supply #(
    .KIND("vdd")
  ) u_pad_vdd_north_2 ();

  (* keep *)
  io_supply #(
    .KIND("vss")
  ) u_pad_vss_north_2 ();

  // South pads
  io_in u_pad_spi_sclk (
    .pad (spi_sclk),
    .core(spi_sclk_in)
  );

  io_in u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .core(spi_cs_n_in)
  );

  io_in u_pad_spi_mosi (
    .pad (spi_mosi),
    .core(spi_mosi_in)
  );

  io_out #(
    .STRONG(1'b1)
  ) u_pad_spi_miso (
    .core(spi_miso_out),
    .pad (spi_miso)
  );

  (* keep *)
  io_supply #(
    .KIND("vdd")
  ) u_pad_vdd_south_0 ();

  (* keep *)
  io_supply #(
    .KIND("vss")
  ) u_pad_vss_south_0 ();

  (* keep *)
  io_supply #(
    .KIND("vdd")
  ) u_pad_vdd_south_1 ();

  (* keep *)
  io_supply #(
    .KIND("vss")
  ) u_pad_vss_south_1 ();

  (* keep *)
  io_supply #(
    .KIND("vdd")
  ) u_pad_vdd_south_2 ();

  (* keep *)
  io_supply #(
    .KIND("vss")
  ) u_pad_vss_south_2 ();

  // Clocks and resets
  logic adc_clock;
  logic host_clock;
  logic spi_clock;
  logic core_rst_n;
  logic adc_rst_n;
  logic host_rst_n;
  logic host_out_rst;
  logic core_out_clear;
  logic spi_rst_n;
  logic spi_frame_rst_n;
  logic fe_rst;
  logic out_rst;

  clock_reset u_clock_reset (
    .core_clk       (core_clk_in),
    .adc_clk_in     (adc_clk_in),
    .host_clk_in    (host_clk_in),
    .spi_sclk_in    (spi_sclk_in),
    .rst_n_in       (rst_n_in),
    .test_mode      (test_mode_in),
    .spi_cs_n       (spi_cs_n_in),
    .fe_rst         (fe_rst),
    .out_rst        (out_rst),
    .adc_clk        (adc_clock),
    .host_clk       (host_clock),
    .spi_clk        (spi_clock),
    .core_rst_n     (core_rst_n),
    .adc_rst_n      (adc_rst_n),
    .host_rst_n     (host_rst_n),
    .host_out_rst   (host_out_rst),
    .core_out_clear (core_out_clear),
    .spi_rst_n      (spi_rst_n),
    .spi_frame_rst_n(spi_frame_rst_n)
  );

  // Scan chain ends
  // Chains 0 to 3 enter and leave through the engines' own scan ports. Chains 4 to 7 are tied low
  // here until scan insertion builds them from the chip-level flops on adc_data[7:4].
  logic [7:0] scan_out_chain;
  logic [1:0] engine_0_scan_out;
  logic [1:0] engine_1_scan_out;

  assign scan_out_chain = {4'b0000, engine_1_scan_out, engine_0_scan_out};

  // Configuration and status
  logic                   acq_on;
  logic [11:0]            bl_thresh;
  logic [3:0]             bl_shift;
  logic [11:0]            trig_thresh;
  logic [17:0]            fit_min;
  logic [15:0]            frame_len;
  logic                   tpl_wr_pulse;
  logic [5:0]             tpl_wr_phase;
  logic [127:0]           tpl_wr_row;
  logic                   bist_start_pulse;
  logic [NUM_MACROS-1:0]  bist_fault;
  logic                   bist_busy;
  logic                   bist_done;
  logic [NUM_MACROS-1:0]  bist_fail;
  logic [31:0]            bist_cycles;

  // ADC capture and FIFO
  logic        pair_valid;
  logic [41:0] pair_word;
  logic        word_valid;
  logic [20:0] word;
  logic        fifo_ovf_pulse;

  adc_capture u_adc_capture (
    .clk       (adc_clock),
    .rst_n     (adc_rst_n),
    .adc_data  (adc_data_in),
    .adc_marker(adc_marker_in),
    .pair_valid(pair_valid),
    .pair_word (pair_word)
  );

  adc_fifo u_adc_fifo (
    .adc_clk       (adc_clock),
    .adc_rst_n     (adc_rst_n),
    .test_mode     (test_mode_in),
    .pair_valid    (pair_valid),
    .pair_word     (pair_word),
    .clk           (core_clk_in),
    .rst_n         (core_rst_n),
    .clear         (fe_rst),
    .word_valid    (word_valid),
    .word          (word),
    .overflow_pulse(fifo_ovf_pulse)
  );

  // Baseline and windows
  logic        sample_valid;
  logic [11:0] sample_early;
  logic [11:0] sample_late;
  logic [6:0]  cycle;
  logic        marker_pulse;
  logic        win_valid;
  logic [95:0] win_sample;
  logic [23:0] win_time;
  logic [6:0]  win_stamp;

  baseline_restorer u_baseline (
    .clk         (core_clk_in),
    .rst_n       (core_rst_n),
    .clear       (fe_rst),
    .acq_on      (acq_on),
    .bl_thresh   (bl_thresh),
    .bl_shift    (bl_shift),
    .word_valid  (word_valid),
    .word_data   (word[19:0]),
    .sample_valid(sample_valid),
    .sample_early(sample_early),
    .sample_late (sample_late)
  );

  pulse_detector u_pulse_detector (
    .clk         (core_clk_in),
    .rst_n       (core_rst_n),
    .clear       (fe_rst),
    .acq_on      (acq_on),
    .trig_thresh (trig_thresh),
    .cycle       (cycle),
    .word_valid  (word_valid),
    .word_marker (word[20]),
    .sample_valid(sample_valid),
    .sample_early(sample_early),
    .sample_late (sample_late),
    .marker_pulse(marker_pulse),
    .win_valid   (win_valid),
    .win_sample  (win_sample),
    .win_time    (win_time),
    .win_stamp   (win_stamp)
  );

  // Dispatch
  logic          active_copy;
  logic [NE-1:0] engine_busy;
  logic [NE-1:0] engine_win_valid;
  logic          win_copy;
  logic          win_accept_pulse;
  logic          win_drop_pulse;
  logic [6:0]    rec_latency;
  logic [1:0]    window_inflight;
  logic [NE-1:0] rec_valid;

  window_dispatch u_dispatch (
    .clk             (core_clk_in),
    .rst_n           (core_rst_n),
    .win_valid       (win_valid),
    .win_stamp       (win_stamp),
    .active_copy     (active_copy),
    .engine_busy     (engine_busy),
    .rec_valid       (rec_valid),
    .engine_win_valid(engine_win_valid),
    .win_copy        (win_copy),
    .accept_pulse    (win_accept_pulse),
    .drop_pulse      (win_drop_pulse),
    .cycle           (cycle),
    .rec_latency     (rec_latency),
    .inflight        (window_inflight)
  );

  // Fit engines
  logic [NE-1:0]    tpl_slot;
  logic [NE-1:0]    tpl_read;
  logic [6*NE-1:0]  tpl_phase;
  logic [127:0]     tpl_row;
  logic [NE-1:0]    ion_valid;
  logic [16*NE-1:0] ion_count;
  logic [9*NE-1:0]  ion_centroid;
  logic [24*NE-1:0] ion_time;
  logic [NE-1:0]    ion_copy;
  logic [24*NE-1:0] rec_time;
  logic [3*NE-1:0]  rec_ions;
  logic [9*NE-1:0]  rec_centroid;
  logic [16*NE-1:0] rec_count;
  logic [NE-1:0]    rec_copy;
  logic [NE-1:0]    rec_edge;
  logic [NE-1:0]    rec_sat;

  fit_engine u_engine_0 (
    .clk         (core_clk_in),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode_in),
    .scan_en     (scan_en_in),
    .scan_in     (adc_data_in[1:0]),
    .scan_out    (engine_0_scan_out),
    .fit_min     (fit_min),
    .win_valid   (engine_win_valid[0]),
    .win_sample  (win_sample),
    .win_time    (win_time),
    .win_copy    (win_copy),
    .busy        (engine_busy[0]),
    .tpl_slot    (tpl_slot[0]),
    .tpl_read    (tpl_read[0]),
    .tpl_phase   (tpl_phase[5:0]),
    .tpl_row     (tpl_row),
    .ion_valid   (ion_valid[0]),
    .ion_count   (ion_count[15:0]),
    .ion_centroid(ion_centroid[8:0]),
    .ion_time    (ion_time[23:0]),
    .ion_copy    (ion_copy[0]),
    .rec_valid   (rec_valid[0]),
    .rec_time    (rec_time[23:0]),
    .rec_ions    (rec_ions[2:0]),
    .rec_centroid(rec_centroid[8:0]),
    .rec_count   (rec_count[15:0]),
    .rec_copy    (rec_copy[0]),
    .rec_edge    (rec_edge[0]),
    .rec_sat     (rec_sat[0])
  );

  fit_engine u_engine_1 (
    .clk         (core_clk_in),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode_in),
    .scan_en     (scan_en_in),
    .scan_in     (adc_data_in[3:2]),
    .scan_out    (engine_1_scan_out),
    .fit_min     (fit_min),
    .win_valid   (engine_win_valid[1]),
    .win_sample  (win_sample),
    .win_time    (win_time),
    .win_copy    (win_copy),
    .busy        (engine_busy[1]),
    .tpl_slot    (tpl_slot[1]),
    .tpl_read    (tpl_read[1]),
    .tpl_phase   (tpl_phase[11:6]),
    .tpl_row     (tpl_row),
    .ion_valid   (ion_valid[1]),
    .ion_count   (ion_count[31:16]),
    .ion_centroid(ion_centroid[17:9]),
    .ion_time    (ion_time[47:24]),
    .ion_copy    (ion_copy[1]),
    .rec_valid   (rec_valid[1]),
    .rec_time    (rec_time[47:24]),
    .rec_ions    (rec_ions[5:3]),
    .rec_centroid(rec_centroid[17:9]),
    .rec_count   (rec_count[31:16]),
    .rec_copy    (rec_copy[1]),
    .rec_edge    (rec_edge[1]),
    .rec_sat     (rec_sat[1])
  );

  // BIST sequencer
  logic                  bist_cmd_en;
  logic                  bist_cmd_active;
  logic                  bist_cmd_clear;
  logic                  bist_cmd_access;
  logic                  bist_cmd_port_b;
  logic                  bist_cmd_write;
  logic [8:0]            bist_cmd_addr;
  logic                  bist_cmd_data;
  logic [NUM_MACROS-1:0] bist_cmd_fault;
  logic [NUM_MACROS-1:0] collar_fail;

  mbist u_mbist (
    .clk        (core_clk_in),
    .rst_n      (core_rst_n),
    .start_pulse(bist_start_pulse),
    .fault      (bist_fault),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .cycles     (bist_cycles),
    .cmd_bist_en(bist_cmd_en),
    .cmd_active (bist_cmd_active),
    .cmd_clear  (bist_cmd_clear),
    .cmd_access (bist_cmd_access),
    .cmd_port_b (bist_cmd_port_b),
    .cmd_write  (bist_cmd_write),
    .cmd_addr   (bist_cmd_addr),
    .cmd_data   (bist_cmd_data),
    .cmd_fault  (bist_cmd_fault),
    .collar_fail(collar_fail)
  );

  // Template store
  template_store u_template (
    .clk        (core_clk_in),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode_in),
    .tpl_slot   (tpl_slot),
    .tpl_read   (tpl_read),
    .tpl_phase  (tpl_phase),
    .tpl_row    (tpl_row),
    .wr_pulse   (tpl_wr_pulse),
    .wr_phase   (tpl_wr_phase),
    .wr_row     (tpl_wr_row),
    .bist_en    (bist_cmd_en),
    .bist_active(bist_cmd_active),
    .bist_clear (bist_cmd_clear),
    .bist_access(bist_cmd_access),
    .bist_port_b(bist_cmd_port_b),
    .bist_write (bist_cmd_write),
    .bist_addr  (bist_cmd_addr),
    .bist_data  (bist_cmd_data),
    .bist_fault (bist_cmd_fault[9:8]),
    .bist_fail  (collar_fail[9:8])
  );

  // Histogram update
  logic        even_valid;
  logic        even_copy;
  logic [9:0]  even_addr;
  logic [15:0] even_value;
  logic        odd_valid;
  logic        odd_copy;
  logic [9:0]  odd_addr;
  logic [15:0] odd_value;
  logic [1:0]  update_busy;
  logic        hist_drop_pulse;

  hist_update u_hist_update (
    .clk            (core_clk_in),
    .rst_n          (core_rst_n),
    .ion_valid      (ion_valid),
    .ion_count      (ion_count),
    .ion_centroid   (ion_centroid),
    .ion_time       (ion_time),
    .ion_copy       (ion_copy),
    .even_valid     (even_valid),
    .even_copy      (even_copy),
    .even_addr      (even_addr),
    .even_value     (even_value),
    .odd_valid      (odd_valid),
    .odd_copy       (odd_copy),
    .odd_addr       (odd_addr),
    .odd_value      (odd_value),
    .busy_copy      (update_busy),
    .hist_drop_pulse(hist_drop_pulse)
  );

  // Histogram copies
  logic [1:0]  copy_busy;
  logic [1:0]  clear_start;
  logic [1:0]  readout_start;
  logic [1:0]  copy_done;
  logic [1:0]  copy_ro_valid;
  logic [1:0]  copy_ro_ready;
  logic [10:0] copy_a_ro_bin;
  logic [10:0] copy_b_ro_bin;
  logic [31:0] copy_a_ro_value;
  logic [31:0] copy_b_ro_value;

  hist_copy #(
    .COPY(1'b0)
  ) u_copy_a (
    .clk          (core_clk_in),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode_in),
    .even_valid   (even_valid),
    .even_copy    (even_copy),
    .even_addr    (even_addr),
    .even_value   (even_value),
    .odd_valid    (odd_valid),
    .odd_copy     (odd_copy),
    .odd_addr     (odd_addr),
    .odd_value    (odd_value),
    .busy         (copy_busy[0]),
    .clear_start  (clear_start[0]),
    .readout_start(readout_start[0]),
    .ro_valid     (copy_ro_valid[0]),
    .ro_ready     (copy_ro_ready[0]),
    .ro_bin       (copy_a_ro_bin),
    .ro_value     (copy_a_ro_value),
    .done         (copy_done[0]),
    .bist_en      (bist_cmd_en),
    .bist_active  (bist_cmd_active),
    .bist_clear   (bist_cmd_clear),
    .bist_access  (bist_cmd_access),
    .bist_port_b  (bist_cmd_port_b),
    .bist_write   (bist_cmd_write),
    .bist_addr    (bist_cmd_addr),
    .bist_data    (bist_cmd_data),
    .bist_fault   (bist_cmd_fault[3:0]),
    .bist_fail    (collar_fail[3:0])
  );

  hist_copy #(
    .COPY(1'b1)
  ) u_copy_b (
    .clk          (core_clk_in),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode_in),
    .even_valid   (even_valid),
    .even_copy    (even_copy),
    .even_addr    (even_addr),
    .even_value   (even_value),
    .odd_valid    (odd_valid),
    .odd_copy     (odd_copy),
    .odd_addr     (odd_addr),
    .odd_value    (odd_value),
    .busy         (copy_busy[1]),
    .clear_start  (clear_start[1]),
    .readout_start(readout_start[1]),
    .ro_valid     (copy_ro_valid[1]),
    .ro_ready     (copy_ro_ready[1]),
    .ro_bin       (copy_b_ro_bin),
    .ro_value     (copy_b_ro_value),
    .done         (copy_done[1]),
    .bist_en      (bist_cmd_en),
    .bist_active  (bist_cmd_active),
    .bist_clear   (bist_cmd_clear),
    .bist_access  (bist_cmd_access),
    .bist_port_b  (bist_cmd_port_b),
    .bist_write   (bist_cmd_write),
    .bist_addr    (bist_cmd_addr),
    .bist_data    (bist_cmd_data),
    .bist_fault   (bist_cmd_fault[7:4]),
    .bist_fail    (collar_fail[7:4])
  );

  // Frame control
  logic [1:0]  inflight;
  logic        ro_copy;
  logic [15:0] ro_frame;
  logic        clear_done;
  logic        readout_busy;
  logic        frame_ready_pulse;
  logic        frame_ovr_pulse;
  logic        frame_swap_pulse;

  assign inflight = window_inflight | update_busy | copy_busy;

  frame_control u_frame_control (
    .clk              (core_clk_in),
    .rst_n            (core_rst_n),
    .acq_on           (acq_on),
    .marker_pulse     (marker_pulse),
    .frame_len        (frame_len),
    .inflight         (inflight),
    .copy_done        (copy_done),
    .active_copy      (active_copy),
    .clear_start      (clear_start),
    .readout_start    (readout_start),
    .ro_copy          (ro_copy),
    .ro_frame         (ro_frame),
    .clear_done       (clear_done),
    .readout_busy     (readout_busy),
    .frame_ready_pulse(frame_ready_pulse),
    .frame_ovr_pulse  (frame_ovr_pulse),
    .frame_swap_pulse (frame_swap_pulse)
  );

  // Read-out stream of the idle copy
  logic        ro_valid;
  logic        ro_ready;
  logic [10:0] ro_bin;
  logic [31:0] ro_value;

  assign ro_valid = ro_copy ? copy_ro_valid[1] : copy_ro_valid[0];
  assign ro_bin = ro_copy ? copy_b_ro_bin : copy_a_ro_bin;
  assign ro_value = ro_copy ? copy_b_ro_value : copy_a_ro_value;
  assign copy_ro_ready = {ro_ready & ro_copy, ro_ready & ~ro_copy};

  // Record and frame FIFOs
  logic        rec_drop_pulse;
  logic        latency_valid;
  logic [6:0]  latency;
  logic        rec_read;
  logic        rec_available;
  logic [63:0] rec_data;
  logic        frame_read;
  logic        frame_available;
  logic [31:0] frame_entry;

  rec_fifo u_rec_fifo (
    .clk          (core_clk_in),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode_in),
    .clear        (core_out_clear),
    .rec_valid    (rec_valid),
    .rec_time     (rec_time),
    .rec_ions     (rec_ions),
    .rec_centroid (rec_centroid),
    .rec_count    (rec_count),
    .rec_copy     (rec_copy),
    .rec_edge     (rec_edge),
    .rec_sat      (rec_sat),
    .rec_latency  (rec_latency),
    .drop_pulse   (rec_drop_pulse),
    .latency_valid(latency_valid),
    .latency      (latency),
    .host_clk     (host_clock),
    .host_rst_n   (host_rst_n),
    .host_clear   (host_out_rst),
    .read         (rec_read),
    .available    (rec_available),
    .record       (rec_data)
  );

  frame_fifo u_frame_fifo (
    .clk       (core_clk_in),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_in),
    .clear     (core_out_clear),
    .ro_valid  (ro_valid),
    .ro_ready  (ro_ready),
    .ro_bin    (ro_bin),
    .ro_value  (ro_value),
    .ro_copy   (ro_copy),
    .ro_frame  (ro_frame),
    .host_clk  (host_clock),
    .host_rst_n(host_rst_n),
    .host_clear(host_out_rst),
    .read      (frame_read),
    .available (frame_available),
    .entry     (frame_entry)
  );

  // Host link
  out_ddr u_out_ddr (
    .host_clk       (host_clock),
    .host_rst_n     (host_rst_n),
    .host_clear     (host_out_rst),
    .host_ready     (host_ready_in),
    .test_mode      (test_mode_in),
    .scan_out       (scan_out_chain),
    .rec_available  (rec_available),
    .rec_data       (rec_data),
    .rec_read       (rec_read),
    .frame_available(frame_available),
    .frame_entry    (frame_entry),
    .frame_read     (frame_read),
    .out_data       (out_data_out),
    .out_valid      (out_valid_out),
    .out_frame      (out_frame_out),
    .out_clk        (out_clk_out)
  );

  // SPI port and registers
  logic        spi_cmd_toggle;
  logic        spi_cmd_read;
  logic [6:0]  spi_cmd_addr;
  logic [31:0] spi_cmd_data;
  logic        spi_ack_toggle;
  logic [31:0] spi_read_data;

  spi_slave u_spi (
    .sclk       (spi_clock),
    .rst_n      (spi_rst_n),
    .frame_rst_n(spi_frame_rst_n),
    .mosi       (spi_mosi_in),
    .miso       (spi_miso_out),
    .cmd_toggle (spi_cmd_toggle),
    .cmd_read   (spi_cmd_read),
    .cmd_addr   (spi_cmd_addr),
    .cmd_data   (spi_cmd_data),
    .ack_toggle (spi_ack_toggle),
    .read_data  (spi_read_data)
  );

  reg_file u_reg_file (
    .clk              (core_clk_in),
    .rst_n            (core_rst_n),
    .cmd_toggle       (spi_cmd_toggle),
    .cmd_read         (spi_cmd_read),
    .cmd_addr         (spi_cmd_addr),
    .cmd_data         (spi_cmd_data),
    .spi_cs_n         (spi_cs_n_in),
    .ack_toggle       (spi_ack_toggle),
    .read_data        (spi_read_data),
    .acq_on           (acq_on),
    .fe_rst           (fe_rst),
    .out_rst          (out_rst),
    .bl_thresh        (bl_thresh),
    .bl_shift         (bl_shift),
    .trig_thresh      (trig_thresh),
    .fit_min          (fit_min),
    .frame_len        (frame_len),
    .tpl_wr_pulse     (tpl_wr_pulse),
    .tpl_wr_phase     (tpl_wr_phase),
    .tpl_wr_row       (tpl_wr_row),
    .bist_start_pulse (bist_start_pulse),
    .bist_fault       (bist_fault),
    .clear_done       (clear_done),
    .active_copy      (active_copy),
    .readout_busy     (readout_busy),
    .bist_done        (bist_done),
    .bist_busy        (bist_busy),
    .bist_fail        (bist_fail),
    .bist_cycles      (bist_cycles),
    .win_accept_pulse (win_accept_pulse),
    .win_drop_pulse   (win_drop_pulse),
    .fifo_ovf_pulse   (fifo_ovf_pulse),
    .rec_drop_pulse   (rec_drop_pulse),
    .hist_drop_pulse  (hist_drop_pulse),
    .frame_ovr_pulse  (frame_ovr_pulse),
    .frame_swap_pulse (frame_swap_pulse),
    .frame_ready_pulse(frame_ready_pulse),
    .ion_valid        (ion_valid),
    .latency_valid    (latency_valid),
    .latency          (latency),
    .irq              (irq_out)
  );

endmodule
