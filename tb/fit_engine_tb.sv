// Fit engine testbench: template store model at the pins, schedule and result checks
`timescale 1ns / 1ps

module fit_engine_tb;

  localparam int MAX_WINDOWS = 16384;
  localparam int MAX_IONS = 4 * MAX_WINDOWS;
  localparam int ERROR_PRINT_LIMIT = 20;

  // Pins
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = 2'b00;
  logic [1:0]   scan_out;
  logic [17:0]  fit_min = '0;
  logic         win_valid = 1'b0;
  logic [95:0]  win_sample = '0;
  logic [23:0]  win_time = '0;
  logic         win_copy = 1'b0;
  logic         busy;
  logic         tpl_slot = 1'b0;
  logic         tpl_read;
  logic [5:0]   tpl_phase;
  logic [127:0] tpl_row = '0;
  logic         ion_valid;
  logic [15:0]  ion_count;
  logic [8:0]   ion_centroid;
  logic [23:0]  ion_time;
  logic         ion_copy;
  logic         rec_valid;
  logic [23:0]  rec_time;
  logic [2:0]   rec_ions;
  logic [8:0]   rec_centroid;
  logic [15:0]  rec_count;
  logic         rec_copy;
  logic         rec_edge;
  logic         rec_sat;

  fit_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .fit_min     (fit_min),
    .win_valid   (win_valid),
    .win_sample  (win_sample),
    .win_time    (win_time),
    .win_copy    (win_copy),
    .busy        (busy),
    .tpl_slot    (tpl_slot),
    .tpl_read    (tpl_read),
    .tpl_phase   (tpl_phase),
    .tpl_row     (tpl_row),
    .ion_valid   (ion_valid),
    .ion_count   (ion_count),
    .ion_centroid(ion_centroid),
    .ion_time    (ion_time),
    .ion_copy    (ion_copy),
    .rec_valid   (rec_valid),
    .rec_time    (rec_time),
    .rec_ions    (rec_ions),
    .rec_centroid(rec_centroid),
    .rec_count   (rec_count),
    .rec_copy    (rec_copy),
    .rec_edge    (rec_edge),
    .rec_sat     (rec_sat)
  );

  // Run settings
  real   period_ns = 8.5106;
  string test_name = "all";
  string case_dir = "tests/cases/engine";
  int    seed = 1;
  int    slot_phase = 0;

  // Expected results
  logic [127:0] templates [64];
  logic [127:0] windows [MAX_WINDOWS];
  logic [63:0]  ion_file [MAX_IONS];
  logic [63:0]  record_file [MAX_WINDOWS];
  logic [31:0]  fit_min_file [1];
  int           window_total = 0;
  int           ion_total = 0;
  int           first_ion [MAX_WINDOWS];
  int           ion_number [MAX_WINDOWS];

  // Schedule model
  int  cycle = 0;
  int  errors = 0;
  int  offered_window = -1;
  int  last_start = -1000;
  int  accepted = 0;
  int  records_checked = 0;
  int  ions_checked = 0;
  int  ignored_offers = 0;
  int  resets = 0;
  int  last_event_cycle = 0;
  int  expected_ion [int];
  int  expected_record [int];
  bit  expected_read [int];
  int  busy_until [$];
  int  busy_from [$];
  int  window_start [$];
  int  window_instance [$];
  int  iteration_max = 0;
  int  last_ion_cycle = -1;
  int  last_ion_instance = -1;
  bit  read_pending = 1'b0;
  logic [5:0] read_phase = '0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic bit slot_high(int at_cycle);
    return ((at_cycle + slot_phase) % 2) == 0;
  endfunction

  function automatic bit busy_expected(int at_cycle);
    foreach (busy_from[i])
      if (at_cycle > busy_from[i] && at_cycle < busy_until[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Files
  function automatic bit readable(string path);
    int file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string missing = "";

    foreach (windows[i]) windows[i] = '1;
    foreach (ion_file[i]) ion_file[i] = '1;
    foreach (record_file[i]) record_file[i] = '1;
    foreach (templates[i]) templates[i] = '1;
    fit_min_file[0] = '1;

    if (readable({case_dir, "/templates.hex"})) $readmemh({case_dir, "/templates.hex"}, templates);
    else missing = {missing, " templates.hex"};
    if (readable({case_dir, "/windows.hex"})) $readmemh({case_dir, "/windows.hex"}, windows);
    else missing = {missing, " windows.hex"};
    if (readable({case_dir, "/ions.hex"})) $readmemh({case_dir, "/ions.hex"}, ion_file);
    else missing = {missing, " ions.hex"};
    if (readable({case_dir, "/records.hex"})) $readmemh({case_dir, "/records.hex"}, record_file);
    else missing = {missing, " records.hex"};
    if (readable({case_dir, "/fit_min.hex"})) $readmemh({case_dir, "/fit_min.hex"}, fit_min_file);
    else missing = {missing, " fit_min.hex"};
    if (missing != "") fail({"cannot read from ", case_dir, ":", missing});
  endtask

  // Fourth-iteration case typed in from the Fit engine rules
  // One row for every phase, with taps of up to -2 that triple the peak from one iteration to the
  // next, takes the fourth peak to 42048 at k = 4. Residual 3 then ends at 115379, less than 16384
  // below saturation, so losing bit 15 of pu or bit 10 of T[2] in that lane sets rec_sat.
  localparam logic [127:0] EXTREME_ROW = 128'h4000_8002_8008_3020_0040_0240_07ff_ec00;
  localparam logic [95:0]  EXTREME_SAMPLES = 96'h2dd_9e7_cfd_c6a_fcf_072_7e7_78a;
  localparam int EXTREME_COUNTS [4] = '{2023, 5470, 14844, 42048};
  localparam int EXTREME_CENTROIDS [4] = '{35, 0, 133, 225};

  task automatic load_extreme();
    foreach (windows[i]) windows[i] = '1;
    foreach (ion_file[i]) ion_file[i] = '1;
    foreach (record_file[i]) record_file[i] = '1;
    foreach (templates[i]) templates[i] = EXTREME_ROW;
    fit_min_file[0] = 32'd1;
    for (int w = 0; w < 6; w++) begin
      logic [23:0] timestamp = 24'h12_3450 + 24'(w);
      logic        copy = 1'(w);
      windows[w] = {7'd0, copy, timestamp, EXTREME_SAMPLES};
      for (int i = 0; i < 4; i++)
        ion_file[4 * w + i] = {16'(w), 7'd0, 9'(EXTREME_CENTROIDS[i]), 16'(EXTREME_COUNTS[i]), 16'd0};
      record_file[w] = {timestamp, 3'd4, 9'(EXTREME_CENTROIDS[0]), 16'(EXTREME_COUNTS[0]), copy, 11'd0};
    end
  endtask

  // Cross-check the files and index the ions by window
  task automatic index_cases();
    foreach (templates[i])
      if (templates[i] === '1) fail($sformatf("templates.hex has no row %0d", i));
    if (fit_min_file[0][31:18] != 0) fail("fit_min.hex is missing or wider than 18 bits");
    fit_min = fit_min_file[0][17:0];

    while (window_total < MAX_WINDOWS && windows[window_total][127:121] == 0)
      window_total++;
    while (ion_total < MAX_IONS && ion_file[ion_total][47:41] == 0 && ion_file[ion_total][15:0] == 0)
      ion_total++;
    if (window_total == 0) fail("windows.hex holds no window");
    if (window_total == MAX_WINDOWS) fail("windows.hex holds more windows than the bench");

    for (int w = 0; w < window_total; w++) begin
      first_ion[w] = -1;
      ion_number[w] = 0;
      if (record_file[w][10] !== 1'b0) fail($sformatf("records.hex has no record for window %0d", w));
    end
    for (int i = 0; i < ion_total; i++) begin
      int w = int'(ion_file[i][63:48]);
      if (w >= window_total) begin
        fail($sformatf("ions.hex line %0d names window %0d", i, w));
        continue;
      end
      if (i > 0 && w < int'(ion_file[i - 1][63:48])) fail("ions.hex is not in window order");
      if (first_ion[w] < 0) first_ion[w] = i;
      ion_number[w]++;
    end
    for (int w = 0; w < window_total; w++) begin
      if (int'(record_file[w][39:37]) != ion_number[w] || ion_number[w] > 4)
        fail($sformatf("window %0d: records.hex gives %0d ions, ions.hex %0d", w, record_file[w][39:37], ion_number[w]));
    end
    $display("cases: %0d windows, %0d ions, fit_min %0d", window_total, ion_total, $signed(fit_min));
  endtask

  // Drive side of each cycle
  task automatic next_cycle();
    @(posedge clk);
    cycle++;
    #0.3;
    tpl_slot = slot_high(cycle);
    tpl_row = {next_random(), next_random(), next_random(), next_random()};
    win_valid = 1'b0;
    win_sample = {next_random(), next_random(), next_random()};
    win_time = 24'(next_random());
    win_copy = 1'(next_random());
    offered_window = -1;
  endtask

  task automatic offer(int index);
    win_valid = 1'b1;
    win_sample = windows[index][95:0];
    win_time = windows[index][119:96];
    win_copy = windows[index][120];
    offered_window = index;
  endtask

  // Template macro output: the row of the phase read in E3 is valid late in E4 only
  always @(posedge clk) begin
    bit          serve;
    logic [5:0]  phase;
    serve = read_pending;
    phase = read_phase;
    #(period_ns * 0.61);
    if (serve) tpl_row = templates[phase];
  end

  // Sampling and checking, just before each rising edge
  always @(posedge clk) begin
    #(period_ns - 0.2);
    check_cycle();
  end

  task automatic accept_window(int index);
    int start = cycle + 1;
    int instance_number = accepted;

    if (start < last_start + 32) start = last_start + 32;
    while (!slot_high(start - 1)) start++;
    last_start = start;
    accepted++;

    busy_from.push_back(cycle);
    busy_until.push_back(start + 28);
    window_start.push_back(start);
    window_instance.push_back(instance_number);
    // An output registered in cycle E6 is seen at the pins in the following cycle, as tpl_phase,
    // registered in E2, is seen in E3.
    for (int i = 0; i < ion_number[index]; i++) begin
      expected_read[start + 8 * i + 3] = 1'b1;
      expected_ion[start + 8 * i + 7] = first_ion[index] + i;
    end
    expected_record[start + 31] = index;
    if (start + 32 > last_event_cycle) last_event_cycle = start + 32;
  endtask

  function automatic int running_instance(int at_cycle);
    int found = -1;
    foreach (window_start[i])
      if (window_start[i] <= at_cycle) found = window_instance[i];
    return found;
  endfunction

  // Ion and record outputs as last seen, which they must keep while their valid is low
  logic [49:0] ion_held = '0;
  logic [54:0] rec_held = '0;

  task automatic check_cycle();
    bit busy_model;

    read_pending = 1'b0;
    if (!rst_n) begin
      if ({ion_count, ion_centroid, ion_time, ion_copy} !== '0
          || {rec_time, rec_ions, rec_centroid, rec_count, rec_copy, rec_edge, rec_sat} !== '0)
        fail("ion or record outputs not 0 in reset");
      ion_held = '0;
      rec_held = '0;
      expected_ion.delete();
      expected_record.delete();
      expected_read.delete();
      busy_from.delete();
      busy_until.delete();
      window_start.delete();
      window_instance.delete();
      last_start = -1000;
      last_ion_instance = -1;
      if (ion_valid || rec_valid || tpl_read) fail("ion_valid, rec_valid or tpl_read high in reset");
      return;
    end
    // The scan outputs are tied low in the RTL but follow the last flop of each chain in the
    // netlist, so only a known level is checked.
    if ($isunknown(scan_out)) fail("scan_out is unknown");

    // Busy rule
    while (busy_until.size() > 0 && busy_until[0] <= cycle) begin
      void'(busy_until.pop_front());
      void'(busy_from.pop_front());
    end
    busy_model = busy_expected(cycle);
    if (busy !== busy_model)
      fail($sformatf("busy is %b, the rule gives %b", busy, busy_model));

    // Template read request
    if (tpl_read !== expected_read.exists(cycle))
      fail($sformatf("tpl_read is %b, expected %b", tpl_read, expected_read.exists(cycle)));
    if (tpl_read === 1'b1) begin
      read_pending = 1'b1;
      read_phase = tpl_phase;
      if (!slot_high(cycle - 4)) fail("tpl_read outside the engine's slot");
    end

    // Ions
    if (ion_valid === 1'b1) begin
      int instance_number = running_instance(cycle);
      if (instance_number == last_ion_instance && cycle - last_ion_cycle > iteration_max)
        iteration_max = cycle - last_ion_cycle;
      last_ion_instance = instance_number;
      last_ion_cycle = cycle;
    end
    if (expected_ion.exists(cycle)) begin
      int ion_index = expected_ion[cycle];
      int window_index = int'(ion_file[ion_index][63:48]);
      if (ion_valid !== 1'b1) begin
        fail($sformatf("ion %0d of window %0d missing", ion_index - first_ion[window_index], window_index));
      end else begin
        ions_checked++;
        if (ion_count !== ion_file[ion_index][31:16] || ion_centroid !== ion_file[ion_index][40:32]
            || ion_time !== windows[window_index][119:96] || ion_copy !== windows[window_index][120])
          fail($sformatf("window %0d ion %0d: count %0d centroid %0d time %0d copy %0d, expected %0d %0d %0d %0d",
                         window_index, ion_index - first_ion[window_index],
                         ion_count, ion_centroid, ion_time, ion_copy,
                         ion_file[ion_index][31:16], ion_file[ion_index][40:32],
                         windows[window_index][119:96], windows[window_index][120]));
      end
      expected_ion.delete(cycle);
    end else if (ion_valid !== 1'b0) begin
      fail("ion_valid high out of schedule");
    end

    // Records
    if (expected_record.exists(cycle)) begin
      int window_index = expected_record[cycle];
      logic [63:0] expected = record_file[window_index];
      if (rec_valid !== 1'b1) begin
        fail($sformatf("record of window %0d missing", window_index));
      end else begin
        records_checked++;
        if ({rec_time, rec_ions, rec_centroid, rec_count, rec_copy, rec_edge, rec_sat}
            !== {expected[63:28], expected[27:12], expected[11], expected[9], expected[8]})
          fail($sformatf("window %0d record: time %0d ions %0d centroid %0d count %0d copy %b edge %b sat %b, expected %0d %0d %0d %0d %b %b %b",
                         window_index, rec_time, rec_ions, rec_centroid, rec_count, rec_copy, rec_edge, rec_sat,
                         expected[63:40], expected[39:37], expected[36:28], expected[27:12],
                         expected[11], expected[9], expected[8]));
      end
      expected_record.delete(cycle);
    end else if (rec_valid !== 1'b0) begin
      fail("rec_valid high out of schedule");
    end
    if (expected_read.exists(cycle)) expected_read.delete(cycle);

    // Outputs between events
    if (ion_valid !== 1'b1 && {ion_count, ion_centroid, ion_time, ion_copy} !== ion_held)
      fail("ion outputs changed while ion_valid was low");
    if (rec_valid !== 1'b1 && {rec_time, rec_ions, rec_centroid, rec_count, rec_copy, rec_edge, rec_sat} !== rec_held)
      fail("record outputs changed while rec_valid was low");
    ion_held = {ion_count, ion_centroid, ion_time, ion_copy};
    rec_held = {rec_time, rec_ions, rec_centroid, rec_count, rec_copy, rec_edge, rec_sat};

    // Window offered in this cycle
    if (win_valid) begin
      if (busy_model) begin
        ignored_offers++;
      end else if (offered_window >= 0) begin
        accept_window(offered_window);
      end else begin
        fail("bench offered a window that it cannot check");
      end
    end
  endtask

  task automatic wait_idle();
    while (cycle <= last_event_cycle + 2) next_cycle();
  endtask

  // Offer a window in the first cycle that busy is low, after a number of idle cycles
  task automatic offer_when_free(int index, int delay);
    while (busy !== 1'b0) next_cycle();
    repeat (delay) next_cycle();
    while (busy !== 1'b0) next_cycle();
    offer(index);
    next_cycle();
  endtask

  // Runs
  task automatic run_all();
    for (int w = 0; w < window_total; w++) offer_when_free(w, 0);
    wait_idle();
  endtask

  task automatic run_backtoback();
    // Offer delays 0 to 3 land in the last four cycles of the running window, 4 and 5 on an idle
    // engine with each slot parity.
    for (int w = 0; w < window_total; w++) begin
      while (busy !== 1'b0) next_cycle();
      repeat (w % 6) next_cycle();
      offer(w);
      next_cycle();
    end
    wait_idle();
  endtask

  task automatic run_ignored();
    for (int w = 0; w < window_total; w++) begin
      int junk = random_below(window_total);
      while (busy !== 1'b0) begin
        if (busy === 1'b1 && random_below(3) == 0) begin
          offer(junk);
          offered_window = -1;
        end
        next_cycle();
      end
      offer(w);
      next_cycle();
      offer(junk);
      offered_window = -1;
      next_cycle();
    end
    wait_idle();
  endtask

  task automatic run_reset();
    int w = 0;
    int step = 0;
    while (w < window_total) begin
      int cut_cycle = step % 40;
      offer_when_free(w, 0);
      w++;
      if (w < window_total && step % 3 == 1) begin
        // a second window right behind the first, so that some resets find it waiting
        offer_when_free(w, 0);
        w++;
      end
      repeat (cut_cycle) next_cycle();
      #(0.5 + (period_ns - 1.5) * (step % 7) / 6.0);
      rst_n = 1'b0;
      resets++;
      repeat (1 + step % 3) next_cycle();
      rst_n = 1'b1;
      if (w < window_total) begin
        offer(w);
        w++;
      end
      next_cycle();
      step++;
    end
    wait_idle();
  endtask

  task automatic run_random();
    for (int w = 0; w < window_total; w++) begin
      int gap = random_below(4) == 0 ? random_below(40) : random_below(3);
      offer_when_free(w, gap);
    end
    wait_idle();
  endtask

  // Watchdog: about three times the slowest run
  initial begin
    wait (window_total > 0);
    #((window_total * 120 + 1000) * period_ns);
    $display("BENCH FAIL: watchdog at %0t", $time);
    $error("watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    slot_phase = seed % 2;

    if (test_name == "extreme") load_extreme();
    else load_cases();
    if (errors == 0) index_cases();

    if (errors == 0) begin
      repeat (4) next_cycle();
      rst_n = 1'b1;
      next_cycle();

      case (test_name)
        "all":        run_all();
        "extreme":    run_backtoback();
        "backtoback": run_backtoback();
        "ignored":    run_ignored();
        "reset":      run_reset();
        "random":     run_random();
        default:      fail({"unknown test ", test_name});
      endcase

      if (expected_record.size() != 0 || expected_ion.size() != 0) fail("results still expected at the end");
      if (records_checked == 0) fail("no record was checked");
      if (test_name != "reset" && records_checked != window_total)
        fail($sformatf("%0d records checked for %0d windows", records_checked, window_total));
      $display("windows accepted %0d, records %0d, ions %0d, offers ignored %0d, resets %0d",
               accepted, records_checked, ions_checked, ignored_offers, resets);
      if (iteration_max > 0) $display("FIGURE iteration_cycles %0d", iteration_max);
      else fail("no window gave two ions, so iteration_cycles is not measured");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
