`timescale 1ns/1ps
module clinker_acq_grade_tb;
  import acq_tb_pkg::*;
  import acq_model_pkg::*;

  parameter int LANES = 4;

  logic clk_w;
  logic clk_n;
  logic clk_fec;
  logic clk_ring;
  logic scan_clk;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fec_rst_n = 1'b0;
  logic clk_rst_n = 1'b0;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic smp_valid;
  logic [7:0] sym_i;
  logic [7:0] sym_q;
  logic sym_valid;
  logic [23:0] nco_word;
  logic nco_load;
  logic cfg_valid;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_data;
  logic cfg_ready;
  logic [127:0] soft_in_data;
  logic soft_in_valid;
  logic [127:0] soft_out_data;
  logic soft_out_valid;
  logic [15:0] ring_in_data;
  logic ring_in_valid;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic lock_searching;
  logic lock_rate;
  logic lock_locked;
  logic lock_failed;
  logic [7:0] scan_out;

  // the grade runs mode W only
  logic mode_n = 1'b0;
  real period_w = 10.582;

  acq_clock_source u_clk_w (.clk(clk_w));
  acq_clock_source u_clk_n (.clk(clk_n));
  acq_clock_source u_clk_fec (.clk(clk_fec));
  acq_clock_source u_clk_ring (.clk(clk_ring));
  acq_clock_source u_clk_scan (.clk(scan_clk));

  clinker_acq dut (
    .clk_w(clk_w),
    .clk_n(clk_n),
    .clk_fec(clk_fec),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .fec_rst_n(fec_rst_n),
    .clk_rst_n(clk_rst_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_valid(sym_valid),
    .nco_word(nco_word),
    .nco_load(nco_load),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .soft_in_data(soft_in_data),
    .soft_in_valid(soft_in_valid),
    .soft_out_data(soft_out_data),
    .soft_out_valid(soft_out_valid),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .lock_searching(lock_searching),
    .lock_rate(lock_rate),
    .lock_locked(lock_locked),
    .lock_failed(lock_failed),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  acq_ring_bfm ring (
    .clk(clk_ring),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid)
  );

  acq_sample_source samples (
    .clk_w(clk_w),
    .clk_n(clk_n),
    .mode_n(mode_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid)
  );

  acq_symbol_source symbols (
    .clk_w(clk_w),
    .clk_n(clk_n),
    .mode_n(mode_n),
    .nco_word(nco_word),
    .nco_load(nco_load),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_valid(sym_valid)
  );

  acq_sweep_monitor sweep (
    .clk_w(clk_w),
    .clk_n(clk_n),
    .mode_n(mode_n),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_valid(sym_valid),
    .nco_word(nco_word),
    .nco_load(nco_load)
  );

  acq_cfg_sink sink (
    .clk_w(clk_w),
    .clk_n(clk_n),
    .mode_n(mode_n),
    .core_rst_n(core_rst_n),
    .clk_rst_n(clk_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready)
  );

  acq_soft_bus_checker soft_bus (
    .clk(clk_fec),
    .rst_n(fec_rst_n),
    .in_data(soft_in_data),
    .in_valid(soft_in_valid),
    .out_data(soft_out_data),
    .out_valid(soft_out_valid)
  );

  // Host window settings of the 94.5 MHz grade. Only HYP2 differs from its
  // reset value: bin_lo 154 brings the bottom of mode W to 1.78 MBd, so that
  // 2 MBd (bin 173 at R = 8) lies inside the window.
  function automatic logic [31:0] grade_window(int index);
    logic [31:0] word;
    word = hyp_default(index);
    if (index == 2)
      word = 32'd3 | (32'd154 << 4) | (32'd420 << 16);
    void'($value$plusargs($sformatf("hyp%0d=%%h", index), word));
    return word;
  endfunction

  function automatic int unsigned range_word(int first_w, int last_w);
    return (first_w & 7) | ((last_w & 7) << 4) | (3 << 8) | (7 << 12);
  endfunction

  // frame completions, in core cycles of mode W
  longint unsigned core_edges = 0;
  longint unsigned frame_edges[$];

  always @(negedge clk_w) begin
    core_edges++;
    if (dut.frame_done === 1'b1)
      frame_edges.push_back(core_edges);
  end

  // setup

  task automatic power_up();
    logic [31:0] value;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fec_rst_n = 1'b0;
    clk_rst_n = 1'b0;
    #100;
    clk_rst_n = 1'b1;
    #300;
    ring_rst_n = 1'b1;
    fec_rst_n = 1'b1;
    #100;
    core_rst_n = 1'b1;
    do
      ring.read(CORE_STATUS, value);
    while (!value[2] && $realtime < 30us);
    check(value[2], "CORE_STATUS never showed the core ready");
    ring.read(RING_ID, value);
    check(value == RING_ID_VALUE, $sformatf("RING_ID 0x%08h", value));
  endtask

  task automatic configure(int frames, int ptm, int unsigned hyp_range, int dwell_len, int unsigned lock_thresh);
    ring.core_write(AVG_FRAMES, frames);
    ring.core_write(PTM_THRESH, ptm);
    ring.core_write(HYP_RANGE, hyp_range);
    ring.core_write(SWEEP_START, 32'h0010_0000);
    ring.core_write(SWEEP_STEP, 32'h0000_0400);
    ring.core_write(LANE_STEP, 60);
    ring.core_write(DWELL, (32'd10 << 16) | 32'(dwell_len));
    ring.core_write(LOCK_THRESH, lock_thresh);
  endtask

  task automatic start(int rolloff, int dwell_len);
    sink.clear_log();
    sweep.arm(32'h0010_0000, 32'h0000_0400, 60, 10, dwell_len, LANES);
    ring.core_write(CTRL, 32'(1 | ((rolloff & 3) << 1)));
  endtask

  task automatic wait_state(int state, int hyp, realtime limit, output logic [31:0] st);
    realtime deadline = $realtime + limit;
    forever begin
      ring.core_read(STATUS, st);
      if (int'(st[3:0]) == state && (hyp < 0 || int'(st[6:4]) == hyp))
        return;
      if ($realtime > deadline) begin
        fail($sformatf("STATUS 0x%08h after waiting for state %0d hypothesis %0d", st, state, hyp));
        return;
      end
    end
  endtask

  task automatic stop_run();
    logic [31:0] st;
    samples.budget = 0;
    symbols.enable = 0;
    ring.core_write(CTRL, 0);
    wait_state(ST_IDLE, -1, 20us, st);
  endtask

  // hypotheses

  // Drives the samples of one average for hypothesis h and returns the
  // model's verdict on them, with the window that the core reports.
  task automatic hypothesis(int h, int frames, int ptm, bit continuous,
                            output bit pass, output int bin, output int log2r, output int unsigned peak,
                            output longint unsigned sum);
    logic [31:0] word;
    logic [31:0] st;
    int outputs;
    int unsigned avg[512];
    int unsigned x[1024];
    int unsigned power[512];
    int stride;
    realtime deadline;

    ring.core_read(HYP0 + 8'(h), word);
    log2r = int'(word[3:0]);
    stride = model_frame_stride(log2r);
    wait_state(ST_SPECTRUM, h, 400us, st);
    outputs = ((frames - 1) * stride + 1) * 1024;
    samples.track(log2r, outputs);
    samples.budget = continuous ? -1 : (longint'(4 + outputs) << log2r);

    while (samples.outputs.size() < outputs)
      @(negedge clk_ring);
    for (int m = 0; m < frames; m++) begin
      for (int n = 0; n < 1024; n++)
        x[n] = samples.outputs[m * stride * 1024 + n];
      model_spectrum(x, power);
      foreach (avg[k])
        avg[k] = model_accumulate(avg[k], power[k], m == 0);
    end
    model_peak(avg, int'(word[12:4]), int'(word[24:16]), ptm, pass, bin, peak, sum);
    note($sformatf("HYP%0d (R = %0d, bins %0d to %0d): model %s, bin %0d",
                   h, 1 << log2r, word[12:4], word[24:16], pass ? "passes" : "fails", bin));

    // the outcome, and the held bank at the peak
    deadline = $realtime + 4ms;
    forever begin
      ring.core_read(STATUS, st);
      if (!(int'(st[3:0]) == ST_SPECTRUM && int'(st[6:4]) == h) && int'(st[3:0]) != ST_PEAK)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("STATUS 0x%08h: HYP%0d never ended", st, h));
        break;
      end
    end
    check(st[8] == pass, $sformatf("HYP%0d: STATUS 0x%08h, rate found should be %0b", h, st, pass));
    for (int k = bin - 2; k <= bin + 2; k++) begin
      if (k < 0 || k > 511)
        continue;
      ring.core_write(SPEC_INDEX, k);
      ring.core_read(SPEC_DATA, word);
      check(word == avg[k], $sformatf("SPEC_DATA bin %0d: 0x%08h, model 0x%08h", k, word, avg[k]));
    end
  endtask

  task automatic check_rate(int h, int bin, int log2r, int unsigned peak, longint unsigned sum, int rolloff);
    logic [31:0] value;
    int count;
    int addr[32];
    int unsigned data[32];
    int log2d;
    int unsigned step;
    int taps[17];
    realtime deadline;

    ring.core_read(RESULT_RATE, value);
    check(value == (32'(bin) | (32'(h) << 16) | (32'(log2r) << 24)),
          $sformatf("RESULT_RATE 0x%08h, expected bin %0d HYP%0d log2 R %0d", value, bin, h, log2r));
    ring.core_read(RESULT_PEAK, value);
    check(value == peak, $sformatf("RESULT_PEAK 0x%08h, model 0x%08h", value, peak));
    ring.core_read(RESULT_SUM, value);
    check(value == 32'(sum >> 9), $sformatf("RESULT_SUM 0x%08h, model 0x%08h", value, 32'(sum >> 9)));

    model_cfg_words(bin, log2r, rolloff, count, addr, data);
    deadline = $realtime + 200us;
    while (sink.addr_log.size() < count && $realtime < deadline)
      @(negedge clk_ring);
    check(sink.addr_log.size() == count,
          $sformatf("configuration link: %0d words, expected %0d", sink.addr_log.size(), count));
    for (int w = 0; w < count && w < sink.addr_log.size(); w++)
      check(sink.addr_log[w] == addr[w] && sink.data_log[w] == data[w],
            $sformatf("configuration word %0d: 0x%02h/0x%08h, expected 0x%02h/0x%08h",
                      w, sink.addr_log[w], sink.data_log[w], addr[w], data[w]));

    model_reconfig(bin, log2r, rolloff, log2d, step, taps);
    ring.core_read(RESULT_CFG, value);
    check(value[3:0] == 4'(log2d), $sformatf("RESULT_CFG 0x%08h, expected log2 D %0d", value, log2d));
    ring.core_read(RESULT_STEP, value);
    check(value == step, $sformatf("RESULT_STEP 0x%08h, expected 0x%08h", value, step));
  endtask

  // Walks hypotheses first to last at one rate. The plan names the hypothesis
  // that must pass and its bin, or -1 where every one must fail.
  task automatic acquire(real rate_mbd, int first, int last, int planned_hyp, int planned_bin, int ptm);
    bit pass;
    int bin;
    int log2r;
    int unsigned peak;
    longint unsigned sum;
    logic [31:0] st;
    int found = -1;
    int rolloff = 1;

    note($sformatf("%.4f MBd, HYP%0d to HYP%0d", rate_mbd, first, last));
    samples.symbol_rate_mhz = rate_mbd;
    samples.clock_mhz = 1000.0 / period_w;
    samples.garbage = 0;
    symbols.enable = 0;
    configure(1, ptm, range_word(first, last), 16, 32'h800);
    start(rolloff, 16);
    for (int h = first; h <= last; h++) begin
      hypothesis(h, 1, ptm, 1'b0, pass, bin, log2r, peak, sum);
      if (pass) begin
        found = h;
        check(h == planned_hyp && bin == planned_bin,
              $sformatf("%.4f MBd: HYP%0d passes at bin %0d, planned HYP%0d at bin %0d",
                        rate_mbd, h, bin, planned_hyp, planned_bin));
        check_rate(h, bin, log2r, peak, sum, rolloff);
        break;
      end
    end
    if (found < 0) begin
      check(planned_hyp < 0, $sformatf("%.4f MBd: no hypothesis passes, planned HYP%0d at bin %0d",
                                       rate_mbd, planned_hyp, planned_bin));
      wait_state(ST_FAILED, -1, 50us, st);
      check(st[10] && !st[8], $sformatf("STATUS 0x%08h after every hypothesis failed", st));
    end
    stop_run();
  endtask

  function automatic int plan(string name, int value);
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  // runs

  // 18 MBd at R = 2 with the reset windows, which the host leaves alone
  task automatic test_top_rate();
    logic [31:0] value;
    power_up();
    for (int h = 0; h < 8; h++) begin
      ring.core_read(HYP0 + 8'(h), value);
      check(value == hyp_default(h), $sformatf("HYP%0d 0x%08h after reset", h, value));
    end
    acquire(18.0, 0, 2, 0, plan("bin_18", 390), 48);
  endtask

  task automatic grade_windows();
    for (int h = 0; h < 3; h++)
      ring.core_write(HYP0 + 8'(h), grade_window(h));
  endtask

  // 2 MBd and the bottom of mode W with the grade's windows. The line at
  // the bottom lies on HYP2's bin_lo. Rates in the overlaps of neighbouring
  // hypotheses pass in both.
  task automatic test_low_rates();
    power_up();
    grade_windows();
    acquire(2.0, 0, 2, 2, plan("bin_2", 173), 160);
    acquire(154.0 * 94.5 / 8192.0, 0, 2, 2, plan("bin_bottom", 154), 160);
    acquire(4.5, 1, 1, 1, 195, 160);
    acquire(4.5, 2, 2, 2, 390, 160);
    acquire(9.0, 0, 0, 0, 195, 160);
    acquire(9.0, 1, 1, 1, 390, 160);
  endtask

  // A line 4% below the bottom of mode W (bin 148 at R = 8) lies in no
  // window, and every hypothesis of mode W must fail.
  task automatic test_below_bottom();
    power_up();
    grade_windows();
    acquire(148.0 * 94.5 / 8192.0, 0, 2, -1, 0, 160);
  endtask

  // Sustained acquisition at R = 2 over eight frames, then the whole sweep,
  // with soft-bus traffic throughout.
  task automatic test_workload();
    bit pass;
    int bin;
    int log2r;
    int unsigned peak;
    longint unsigned sum;
    logic [31:0] st;
    logic [31:0] carrier;
    logic [31:0] score;
    logic [31:0] word;
    int frames = 8;
    int frame_cycles;
    int planned_frame = plan("frame_cycles", 8192);
    int retune_limit = plan("retune_limit", 9);
    int reading = -1;

    power_up();
    soft_bus.enable = 1;
    samples.symbol_rate_mhz = 10.0;
    samples.clock_mhz = 1000.0 / period_w;
    configure(frames, 48, range_word(0, 0), 32, 32'h1000);
    symbols.carrier_word = model_step_word(32'h0010_0000, 32'h0000_0400, 148);
    symbols.turns_per_unit = 60.0 / 65536.0 / real'(32'h400);
    symbols.carrier_phase0 = 1.0 / 32.0;
    symbols.cycles_per_symbol = 1000.0 / period_w / 10.0;
    symbols.delay_cycles = 48;
    symbols.enable = 1;
    start(1, 32);
    frame_edges.delete();
    hypothesis(0, frames, 48, 1'b1, pass, bin, log2r, peak, sum);
    check(pass, "workload: the 10 MBd line was not found at R = 2");
    samples.budget = 0;

    // every interval between consecutive frames
    check(frame_edges.size() == frames, $sformatf("%0d frames completed, expected %0d", frame_edges.size(), frames));
    frame_cycles = 0;
    for (int k = 1; k < frame_edges.size(); k++) begin
      int interval = int'(frame_edges[k] - frame_edges[k - 1]);
      check(interval == planned_frame, $sformatf("frame %0d ended %0d core cycles after the one before, planned %0d",
                                                 k, interval, planned_frame));
      if (interval > frame_cycles)
        frame_cycles = interval;
    end
    ring.core_read(FRAME_COUNT, st);
    check(int'(st) == frames, $sformatf("FRAME_COUNT %0d, expected %0d", st, frames));
    $display("FIGURE frame_cycles %0d", frame_cycles);

    // sweep
    while (!sweep.complete() && $realtime < 6ms)
      @(negedge clk_ring);
    check(sweep.complete(), $sformatf("sweep: %0d of %0d nco_load pulses seen", sweep.loads, sweep.dwells + 1));
    repeat (20)
      @(negedge clk_ring);
    ring.core_read(STATUS, st);
    ring.core_read(RESULT_CARRIER, carrier);
    ring.core_read(RESULT_SCORE, score);
    ring.core_read(RESULT_NCO, word);
    for (int r = 1; r >= 0; r--)
      if (sweep.early_loads[r] == 0 && sweep.best[r] == int'(carrier[7:0]) && sweep.best_score[r] == score
          && sweep.load_words[sweep.dwells] == sweep.final_word(r))
        reading = r;
    check(reading >= 0, $sformatf("sweep: RESULT_CARRIER %0d RESULT_SCORE %0d, model best %0d score %0d",
                                  carrier[7:0], score, sweep.best[0], sweep.best_score[0]));
    if (reading < 0)
      reading = 0;
    check(word[23:0] == sweep.final_word(reading), $sformatf("RESULT_NCO 0x%08h", word));
    check(int'(st[3:0]) == ST_LOCKED && st[9], $sformatf("STATUS 0x%08h after the sweep", st));
    check(sweep.retune_worst[reading] <= retune_limit,
          $sformatf("retune took %0d edges, at most %0d allowed", sweep.retune_worst[reading], retune_limit));
    note($sformatf("sweep: %0d dwells, best step %0d, worst retune %0d edges",
                   sweep.dwells, sweep.best[reading], sweep.retune_worst[reading]));
    $display("FIGURE retune_cycles %0d", sweep.retune_worst[reading]);
    check(soft_bus.transfers > 1000, $sformatf("soft bus carried %0d words", soft_bus.transfers));
    stop_run();
  endtask

  // run control

  string test_name = "";

  initial begin
    u_clk_w.period = period_w;
    u_clk_n.period = 25.0;
    u_clk_fec.period = 11.111;
    u_clk_ring.period = 40.0;
    u_clk_scan.period = 50.0;
    u_clk_fec.enable = 1;
    void'($urandom(32'd7919));
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s, clk_w %.3f ns, LANES %0d", test_name, period_w, LANES));
    case (test_name)
      "top_rate": test_top_rate();
      "low_rates": test_low_rates();
      "below_bottom": test_below_bottom();
      "workload": test_workload();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish();
  end

  initial begin
    #20ms;
    fail($sformatf("watchdog: test %s still running", test_name));
    finish();
  end

  function automatic void finish();
    note($sformatf("%0d checks, %0d errors", checks, errors));
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

endmodule
