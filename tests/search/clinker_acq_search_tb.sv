`timescale 1ns/1ps
module clinker_acq_search_tb;
  import acq_tb_pkg::*;
  import acq_model_pkg::*;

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
  logic [7:0] sym_i = '0;
  logic [7:0] sym_q = '0;
  logic sym_valid = 1'b0;
  logic [23:0] nco_word;
  logic nco_load;
  logic cfg_valid;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_data;
  logic cfg_ready;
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

  logic mode_n = 1'b0;
  bit tone_on = 1'b0;

  // half periods in whole picoseconds
  real period_w = 12.698;
  real period_n = 25.0;

  acq_clock_source u_clk_w (.clk(clk_w));
  acq_clock_source u_clk_n (.clk(clk_n));
  acq_clock_source u_clk_fec (.clk(clk_fec));
  acq_clock_source u_clk_ring (.clk(clk_ring));
  acq_clock_source u_clk_scan (.clk(scan_clk));

  logic [11:0] rrc_i;
  logic [11:0] rrc_q;
  logic rrc_valid;
  logic [11:0] tone_i;
  logic [11:0] tone_q;
  logic tone_valid;

  assign smp_i = tone_on ? tone_i : rrc_i;
  assign smp_q = tone_on ? tone_q : rrc_q;
  assign smp_valid = tone_on ? tone_valid : rrc_valid;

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
    .soft_in_data(128'h0),
    .soft_in_valid(1'b0),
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

  acq_rrc_source signal (
    .clk_w(clk_w),
    .clk_n(clk_n),
    .mode_n(mode_n),
    .smp_i(rrc_i),
    .smp_q(rrc_q),
    .smp_valid(rrc_valid)
  );

  acq_tone_source tone (
    .clk(clk_w),
    .smp_i(tone_i),
    .smp_q(tone_q),
    .smp_valid(tone_valid)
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

  // reset windows
  localparam int BIN_LO = 185;
  localparam int BIN_HI = 420;

  function automatic real sample_mhz();
    return 1000.0 / (mode_n ? period_n : period_w);
  endfunction

  function automatic real line_bin(real rate_mbd, int log2r);
    return rate_mbd * real'(1 << log2r) * 1024.0 / sample_mhz();
  endfunction

  function automatic int unsigned range_word(int first_w, int last_w, int first_n, int last_n);
    return (first_w & 7) | ((last_w & 7) << 4) | ((first_n & 7) << 8) | ((last_n & 7) << 12);
  endfunction

  function automatic int clamp_log2r(int field);
    if (field < 1)
      return 1;
    if (field > 8)
      return 8;
    return field;
  endfunction

  // log2 D and resampler step
  function automatic void reconfig(int bin, int log2r, output int log2d, output int unsigned step);
    int m = 0;
    for (int position = 0; position < 9; position++)
      if (((bin >> position) & 1) != 0)
        m = position;
    log2d = log2r + 8 - m;
    step = (bin == 0) ? 32'hFFFF_FFFF : int'((64'd1 << (31 + m)) / longint'(bin));
  endfunction

  function automatic real rolloff_value(int code);
    case (code & 3)
      0: return 0.20;
      1: return 0.25;
      2: return 0.35;
      default: return 0.50;
    endcase
  endfunction

  function automatic int option(string name, int value);
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  // setup

  task automatic power_up();
    logic [31:0] value;
    realtime deadline;

    #100;
    clk_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #200;
    deadline = $realtime + 2us;
    do
      ring.read(CLK_STATUS, value);
    while (!value[2] && $realtime < deadline);
    check(value[2], $sformatf("CLK_STATUS 0x%02h: the W leg did not open after clk_rst_n rose", value[5:0]));

    core_rst_n = 1'b1;
    deadline = $realtime + 20us;
    do
      ring.read(CORE_STATUS, value);
    while (!value[2] && $realtime < deadline);
    check(value[2], "CORE_STATUS never showed the core ready");

    ring.write(PORT_HOLD, 0);
    ring.read(PORT_HOLD, value);
    check(value == 0, $sformatf("PORT_HOLD 0x%08h after the write of 0", value));
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    ring.core_read(AVG_FRAMES, value);
    check(value == 8, $sformatf("AVG_FRAMES 0x%08h after reset, expected 8", value));
    ring.core_read(PTM_THRESH, value);
    check(value == 48, $sformatf("PTM_THRESH 0x%08h after reset, expected 48", value));
    ring.core_read(HYP_RANGE, value);
    check(value == 32'h7320, $sformatf("HYP_RANGE 0x%08h after reset, expected 0x7320", value));
    for (int h = 0; h < 8; h++) begin
      ring.core_read(HYP0 + 8'(h), value);
      check(value == hyp_default(h), $sformatf("HYP%0d 0x%08h after reset, expected 0x%08h", h, value, hyp_default(h)));
    end
  endtask

  // The ports stay held until the caller clears PORT_HOLD.
  task automatic switch_to_n();
    logic [31:0] value;
    realtime deadline;
    ring.write(PORT_HOLD, 1);
    ring.write(CLK_SEL, 1);
    deadline = $realtime + 20us;
    do
      ring.read(CLK_STATUS, value);
    while (!(value[0] && !value[1] && value[3] && !value[2]) && $realtime < deadline);
    check(value[0] && !value[1] && value[3] && !value[2],
          $sformatf("CLK_STATUS 0x%02h: the switch to clk_n did not complete", value[5:0]));
    mode_n = 1'b1;
    note("live clock is clk_n");
  endtask

  task automatic start(int rolloff);
    sink.clear_log();
    ring.core_write(CTRL, 32'(1 | ((rolloff & 3) << 1)));
  endtask

  task automatic stop_run();
    logic [31:0] st;
    realtime deadline = $realtime + 50us;
    ring.core_write(CTRL, 0);
    do
      ring.core_read(STATUS, st);
    while (int'(st[3:0]) != ST_IDLE && $realtime < deadline);
    check(int'(st[3:0]) == ST_IDLE, $sformatf("STATUS 0x%08h after run was cleared", st));
  endtask

  // walk

  int walk_state[$];
  int walk_hyp[$];
  realtime walk_start;

  // status polled until a rate or a failure
  task automatic follow_walk(realtime limit, output logic [31:0] st);
    int seen = -1;
    realtime deadline = $realtime + limit;
    walk_state.delete();
    walk_hyp.delete();
    walk_start = $realtime;
    forever begin
      ring.core_read(STATUS, st);
      if (int'(st[6:0]) != seen) begin
        seen = int'(st[6:0]);
        walk_state.push_back(int'(st[3:0]));
        walk_hyp.push_back(int'(st[6:4]));
        note($sformatf("STATUS 0x%04h: state %0d, HYP%0d", st[15:0], st[3:0], st[6:4]));
      end
      if (int'(st[3:0]) inside {ST_CONFIG, ST_SWEEP, ST_LOCKED, ST_FAILED})
        return;
      if (int'(st[3:0]) == ST_HOLD || (int'(st[3:0]) == ST_IDLE && $realtime > walk_start + 20us)) begin
        fail($sformatf("STATUS 0x%08h: the walk stopped before it found a rate", st));
        return;
      end
      if ($realtime > deadline) begin
        fail($sformatf("STATUS 0x%08h: no rate found and no failure within %0.0f us", st, limit / 1us));
        return;
      end
    end
  endtask

  function automatic string walk_text();
    string text = "";
    foreach (walk_state[n])
      if (walk_state[n] == ST_SPECTRUM && (n == 0 || walk_state[n - 1] != ST_SPECTRUM || walk_hyp[n - 1] != walk_hyp[n]))
        text = {text, $sformatf(" HYP%0d", walk_hyp[n])};
    return (text == "") ? " none" : text;
  endfunction

  // configuration link

  task automatic wait_configuration(realtime limit);
    realtime deadline = $realtime + limit;
    while (sink.addr_log.size() < 20 && $realtime < deadline)
      @(negedge clk_ring);
    check(sink.addr_log.size() == 20,
          $sformatf("configuration link: %0d words within %0.0f us, expected 20", sink.addr_log.size(), limit / 1us));
  endtask

  task automatic check_configuration(int log2d, int unsigned step, int rolloff);
    int taps[17];
    int addr[20];
    int unsigned data[20];
    string label[20];

    model_rrc_taps(rolloff, taps);
    addr[0] = 'h00;
    data[0] = 32'(log2d);
    label[0] = "log2 D";
    addr[1] = 'h01;
    data[1] = step;
    label[1] = "resampler step";
    for (int i = 0; i < 17; i++) begin
      addr[2 + i] = 'h10 + i;
      data[2 + i] = 32'(taps[i]);
      label[2 + i] = $sformatf("tap c[%0d]", i);
    end
    addr[19] = 'h3F;
    data[19] = 1;
    label[19] = "apply";

    for (int w = 0; w < 20 && w < sink.addr_log.size(); w++)
      check(sink.addr_log[w] == addr[w] && sink.data_log[w] == data[w],
            $sformatf("configuration word %0d: address 0x%02h data 0x%08h, expected 0x%02h 0x%08h (%s)",
                      w, sink.addr_log[w], sink.data_log[w], addr[w], data[w], label[w]));
  endtask

  task automatic check_results(int bin, int slack, int hyp, int log2r, int log2d, int unsigned step);
    logic [31:0] value;
    ring.core_read(RESULT_RATE, value);
    check(int'(value[8:0]) >= bin - slack && int'(value[8:0]) <= bin + slack,
          $sformatf("RESULT_RATE 0x%08h: peak bin %0d, expected %0d%s", value, value[8:0], bin,
                    (slack == 0) ? "" : $sformatf(" +-%0d", slack)));
    check(int'(value[18:16]) == hyp, $sformatf("RESULT_RATE 0x%08h: HYP%0d, expected HYP%0d", value, value[18:16], hyp));
    check(int'(value[27:24]) == log2r,
          $sformatf("RESULT_RATE 0x%08h: log2 R %0d, expected %0d", value, value[27:24], log2r));
    ring.core_read(RESULT_CFG, value);
    check(value[3:0] == 4'(log2d), $sformatf("RESULT_CFG 0x%08h: log2 D %0d, expected %0d", value, value[3:0], log2d));
    ring.core_read(RESULT_STEP, value);
    check(value == step, $sformatf("RESULT_STEP 0x%08h, expected 0x%08h", value, step));
  endtask

  // held average

  // The window of the missed hypothesis must pass the peak-to-mean test on
  // its own. Otherwise the run cannot show the lower-range test at work.
  task automatic check_held_average(int hyp, real line);
    logic [31:0] value;
    int first = (BIN_LO < BIN_LO / 2 + 1) ? BIN_LO : BIN_LO / 2 + 1;
    int width = BIN_HI - BIN_LO + 1;
    longint unsigned lower_max = 0;
    int lower_bin = first;
    longint unsigned peak = 0;
    int peak_bin = BIN_LO;
    longint unsigned sum = 0;
    real ratio;

    for (int k = first; k <= BIN_HI; k++) begin
      ring.core_write(SPEC_INDEX, k);
      ring.core_read(SPEC_DATA, value);
      if (k < BIN_LO && value > lower_max) begin
        lower_max = value;
        lower_bin = k;
      end
      if (k >= BIN_LO && value > peak) begin
        peak = value;
        peak_bin = k;
      end
      if (k >= BIN_LO)
        sum += value;
    end

    ratio = (peak == 0) ? 0.0 : real'(lower_max) / real'(peak);
    note($sformatf("HYP%0d held average: window peak %0d at bin %0d, peak-to-mean %.1f; lower range peak %0d at bin %0d, %.1f times the window peak",
                   hyp, peak, peak_bin, (sum == 0) ? 0.0 : real'(peak) * width / real'(sum), lower_max, lower_bin, ratio));
    $display("FIGURE lower_to_window %.1f", ratio);
    check(lower_bin >= int'($floor(line)) - 1 && lower_bin <= int'($ceil(line)) + 1,
          $sformatf("stimulus: the lower range of HYP%0d peaks at bin %0d, the line lies at bin %.1f", hyp, lower_bin, line));

    // at 0.1 MBd and roll-offs 0.2 and 0.25 the bins of HYP6's window average
    // to 2 or less, so those runs check the walk's outcome alone and report why
    if (option("lower_test", 1) == 0) begin
      note($sformatf("HYP%0d fails on its window alone (peak %0d), so this run does not reach the lower-range test", hyp, peak));
    end else begin
      check(peak != 0 && 16 * peak * width >= 48 * sum,
            $sformatf("stimulus: the window of HYP%0d fails the peak-to-mean test on its own, so the run does not reach the lower-range test",
                      hyp));
      check(lower_max > 4 * peak,
            $sformatf("stimulus: the lower range of HYP%0d holds %.1f times the window peak, not more than 4", hyp, ratio));
    end
  endtask

  // part A: a line below the window of the first hypothesis

  task automatic window_run(real rate_mbd, int missed, int found, int planned_bin, int slack,
                            int fixed_log2d, int unsigned fixed_step, realtime limit);
    logic [31:0] st;
    logic [31:0] value;
    int rolloff = option("rolloff", 0);
    int missed_log2r = hyp_log2r(missed);
    int found_log2r = hyp_log2r(found);
    real missed_line = line_bin(rate_mbd, missed_log2r);
    int bin;
    int log2d;
    int unsigned step;
    int unsigned range_alone;

    signal.symbols_per_sample = rate_mbd / sample_mhz();
    signal.rolloff = rolloff_value(rolloff);
    signal.carrier_per_sample = real'(option("carrier_ppm", 3000)) * 1.0e-6;
    signal.seed = option("seed", 1);
    signal.prepare();
    note($sformatf("%.4f MBd at %.4f MHz, roll-off %.2f, carrier %.4f of the sample rate",
                   rate_mbd, sample_mhz(), signal.rolloff, signal.carrier_per_sample));
    note($sformatf("line at bin %.1f of HYP%0d (R = %0d, %.1f%% below bin_lo %0d) and at bin %.1f of HYP%0d (R = %0d)",
                   missed_line, missed, 1 << missed_log2r, 100.0 * (1.0 - missed_line / BIN_LO), BIN_LO,
                   line_bin(rate_mbd, found_log2r), found, 1 << found_log2r));
    check(missed_line < BIN_LO && missed_line > BIN_LO / 2,
          $sformatf("stimulus: the line at bin %.1f of HYP%0d is not in its lower range", missed_line, missed));

    start(rolloff);
    follow_walk(limit, st);
    $display("FIGURE walk_us %0.0f", ($realtime - walk_start) / 1us);
    check(walk_text() == $sformatf(" HYP%0d HYP%0d", missed, found),
          $sformatf("walk went through%s, expected HYP%0d then HYP%0d", walk_text(), missed, found));
    check(st[8] && int'(st[6:4]) == found,
          $sformatf("STATUS 0x%08h: expected the rate found in HYP%0d", st, found));

    wait_configuration(100us);
    ring.core_read(RESULT_RATE, value);
    bin = int'(value[8:0]);
    check(!(st[8] && int'(value[18:16]) == missed),
          $sformatf("HYP%0d passed at bin %0d, but its line lies at bin %.1f, below its window %0d to %0d",
                    missed, bin, missed_line, BIN_LO, BIN_HI));
    $display("FIGURE found_bin %0d", bin);
    if (fixed_log2d >= 0) begin
      log2d = fixed_log2d;
      step = fixed_step;
    end else if (int'(value[18:16]) == found && bin >= planned_bin - slack && bin <= planned_bin + slack) begin
      reconfig(bin, found_log2r, log2d, step);
    end else begin
      reconfig(planned_bin, found_log2r, log2d, step);
    end
    check_configuration(log2d, step, rolloff);
    check_results(planned_bin, slack, found, found_log2r, log2d, step);

    // the missed hypothesis alone, with its held average read back
    stop_run();
    range_alone = mode_n ? range_word(0, 2, missed, missed) : range_word(missed, missed, 3, 7);
    ring.core_write(HYP_RANGE, range_alone);
    start(rolloff);
    follow_walk(limit, st);
    check(int'(st[3:0]) == ST_FAILED && st[10] && !st[8],
          $sformatf("STATUS 0x%08h: HYP%0d alone should fail, its line lies at bin %.1f", st, missed, missed_line));
    check_held_average(missed, missed_line);
    stop_run();
  endtask

  task automatic test_found_w();
    check_reset_values();
    window_run(7.0, 0, 1, 364, 0, 2, 32'h5A05A05A, 6ms);
  endtask

  task automatic test_below();
    real rate_mbd = 0.0;
    void'($value$plusargs("rate=%f", rate_mbd));
    check(rate_mbd > 0.0, "+rate=MBd is missing");
    check_reset_values();
    window_run(rate_mbd, 0, 1, int'($floor(line_bin(rate_mbd, 2) + 0.5)), 1, -1, 0, 6ms);
  endtask

  task automatic test_found_n();
    check_reset_values();
    switch_to_n();
    ring.core_write(HYP_RANGE, range_word(0, 2, 6, 7));
    ring.write(PORT_HOLD, 0);
    window_run(0.1, 6, 7, 328, 0, 7, 32'h63E7063E, 80ms);
  endtask

  // part B: log2 R outside 1 to 8 in HYP0

  task automatic test_clamp();
    logic [31:0] st;
    logic [31:0] value;
    int field = option("field", -1);
    int bin_lo = option("bin_lo", 300);
    int log2r = clamp_log2r(field);
    int log2d;
    int unsigned step;
    realtime deadline;

    check(field >= 0 && field < 16, "+field=0..15 is missing");
    tone.period = (1 << log2r) * 1024;
    tone.cycles = 350;
    tone.phase = 0;
    tone_on = 1'b1;
    note($sformatf("HYP0 log2 R field %0d, taken as %0d: tone at %.4f MHz, bin 350 at R = %0d",
                   field, log2r, sample_mhz() * 350.0 / real'(tone.period), 1 << log2r));

    ring.core_write(HYP_RANGE, 32'h7300);
    ring.core_write(HYP0, 32'(field & 15) | (32'(bin_lo) << 4) | (32'd420 << 16));
    ring.core_write(AVG_FRAMES, 1);
    ring.core_write(DWELL, 32'h0000_0001);
    ring.core_write(LOCK_THRESH, 0);
    sym_valid = 1'b1;

    start(0);
    follow_walk(8ms, st);
    $display("FIGURE walk_us %0.0f", ($realtime - walk_start) / 1us);
    check(st[8] && int'(st[6:4]) == 0, $sformatf("STATUS 0x%08h: expected the rate found in HYP0", st));

    reconfig(350, log2r, log2d, step);
    wait_configuration(100us);
    ring.core_read(RESULT_RATE, value);
    $display("FIGURE found_bin %0d", value[8:0]);
    check_configuration(log2d, step, 0);
    check_results(350, 0, 0, log2r, log2d, step);

    // sweep straight to lock
    deadline = $realtime + 200us;
    do
      ring.core_read(STATUS, st);
    while (int'(st[3:0]) == ST_SWEEP && $realtime < deadline);
    check(int'(st[3:0]) == ST_LOCKED && st[8] && st[9], $sformatf("STATUS 0x%08h after the sweep, expected locked", st));
    stop_run();
  endtask

  // part C: a line inside the window of the first hypothesis

  // The line has to stand out of its own neighbourhood in the held average,
  // or the run cannot tell a wrong bin from a weak stimulus.
  task automatic check_line_average(int hyp, real line, int slack);
    logic [31:0] value;
    int nearest = int'($floor(line + 0.5));
    int width = BIN_HI - BIN_LO + 1;
    longint unsigned peak = 0;
    int peak_bin = BIN_LO;
    longint unsigned local_max = 0;
    int local_bin = nearest;
    longint unsigned line_value = 0;
    longint unsigned sum = 0;

    for (int k = BIN_LO; k <= BIN_HI; k++) begin
      ring.core_write(SPEC_INDEX, k);
      ring.core_read(SPEC_DATA, value);
      sum += value;
      if (value > peak) begin
        peak = value;
        peak_bin = k;
      end
      if (k >= nearest - 8 && k <= nearest + 8 && value > local_max) begin
        local_max = value;
        local_bin = k;
      end
      if (k == nearest)
        line_value = value;
    end

    note($sformatf("HYP%0d held average: window peak %0d at bin %0d; bin %0d holds %0d, peak-to-mean %.1f; largest near the line %0d at bin %0d",
                   hyp, peak, peak_bin, nearest, line_value, (sum == 0) ? 0.0 : real'(line_value) * width / real'(sum),
                   local_max, local_bin));
    $display("FIGURE line_to_peak %.2f", (peak == 0) ? 0.0 : real'(line_value) / real'(peak));
    check(local_bin >= nearest - slack && local_bin <= nearest + slack,
          $sformatf("stimulus: the held average of HYP%0d peaks at bin %0d near the line, which lies at bin %.1f",
                    hyp, local_bin, line));
  endtask

  task automatic line_run(real rate_mbd, int found, int planned_bin, int slack,
                          int fixed_log2d, int unsigned fixed_step, realtime limit);
    logic [31:0] st;
    logic [31:0] value;
    int rolloff = option("rolloff", 0);
    int log2r = hyp_log2r(found);
    real line = line_bin(rate_mbd, log2r);
    int bin;
    int log2d;
    int unsigned step;

    signal.symbols_per_sample = rate_mbd / sample_mhz();
    signal.rolloff = rolloff_value(rolloff);
    signal.carrier_per_sample = real'(option("carrier_ppm", 3000)) * 1.0e-6;
    signal.seed = option("seed", 1);
    signal.prepare();
    note($sformatf("%.4f MBd at %.4f MHz, roll-off %.2f, carrier %.4f of the sample rate, seed %0d",
                   rate_mbd, sample_mhz(), signal.rolloff, signal.carrier_per_sample, signal.seed));
    note($sformatf("line at bin %.2f of HYP%0d (R = %0d), expected at bin %0d%s",
                   line, found, 1 << log2r, planned_bin, (slack == 0) ? "" : $sformatf(" +-%0d", slack)));
    check(line > BIN_LO && line < BIN_HI,
          $sformatf("stimulus: the line at bin %.1f of HYP%0d is not inside its window", line, found));

    start(rolloff);
    follow_walk(limit, st);
    $display("FIGURE walk_us %0.0f", ($realtime - walk_start) / 1us);
    check(walk_text() == $sformatf(" HYP%0d", found),
          $sformatf("walk went through%s, expected HYP%0d alone", walk_text(), found));
    check(st[8] && int'(st[6:4]) == found,
          $sformatf("STATUS 0x%08h: expected the rate found in HYP%0d", st, found));

    wait_configuration(100us);
    ring.core_read(RESULT_RATE, value);
    bin = int'(value[8:0]);
    $display("FIGURE found_bin %0d", bin);
    if (fixed_log2d >= 0) begin
      log2d = fixed_log2d;
      step = fixed_step;
    end else if (int'(value[18:16]) == found && bin >= planned_bin - slack && bin <= planned_bin + slack) begin
      reconfig(bin, log2r, log2d, step);
    end else begin
      reconfig(planned_bin, log2r, log2d, step);
    end
    check_configuration(log2d, step, rolloff);
    check_results(planned_bin, slack, found, log2r, log2d, step);

    // the held bank holds the last hypothesis that ran
    if (walk_text() == $sformatf(" HYP%0d", found))
      check_line_average(found, line, slack);
    else
      note($sformatf("held average not read: the walk went on past HYP%0d", found));
    stop_run();
  endtask

  task automatic test_found_hyp3();
    check_reset_values();
    switch_to_n();
    ring.write(PORT_HOLD, 0);
    line_run(2.0, 3, 410, 0, 3, 32'h4FEC04FE, 6ms);
  endtask

  // Lines within 0.15 bin of a midpoint may land on either neighbour.
  task automatic test_upper();
    real rate_mbd = 0.0;
    real line;
    real fraction;
    void'($value$plusargs("rate=%f", rate_mbd));
    check(rate_mbd > 0.0, "+rate=MBd is missing");
    check_reset_values();
    switch_to_n();
    ring.write(PORT_HOLD, 0);
    line = line_bin(rate_mbd, hyp_log2r(3));
    fraction = line - $floor(line);
    line_run(rate_mbd, 3, int'($floor(line + 0.5)), (fraction > 0.35 && fraction < 0.65) ? 1 : 0, -1, 0, 6ms);
  endtask

  // part D: a line in the lower range above 4 * peak

  // The envelope of the tone holds its line at bin 200, below the window, and
  // a second harmonic of about 1/300 of its power at bin 400, inside it.
  task automatic test_lower_tone();
    logic [31:0] st;

    tone.period = 2 * 1024;
    tone.cycles = 200;
    tone.phase = 0;
    tone_on = 1'b1;
    ring.core_write(HYP_RANGE, range_word(0, 0, 3, 7));
    ring.core_write(HYP0, 32'd1 | (32'd300 << 4) | (32'd420 << 16));
    ring.core_write(AVG_FRAMES, 1);

    start(0);
    follow_walk(8ms, st);
    $display("FIGURE walk_us %0.0f", ($realtime - walk_start) / 1us);
    check(int'(st[3:0]) == ST_FAILED && !st[8],
          $sformatf("STATUS 0x%08h: HYP0 should fail, its line lies at bin 200 below its window", st));
    stop_run();
  endtask

  // run control

  string test_name = "";

  initial begin
    u_clk_w.period = period_w;
    u_clk_n.period = period_n;
    u_clk_ring.period = 40.0;
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s", test_name));

    // a sample on every core cycle from the start
    signal.prepare();
    signal.enable = 1;
    tone.enable = 1;
    power_up();
    case (test_name)
      "found_w": test_found_w();
      "below": test_below();
      "found_n": test_found_n();
      "clamp": test_clamp();
      "lower_tone": test_lower_tone();
      "found_hyp3": test_found_hyp3();
      "upper": test_upper();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (signal.clipped != 0)
      note($sformatf("%0d of %0d samples clipped to 12 bits", signal.clipped, signal.driven));
    finish();
  end

  initial begin
    #150ms;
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
