module model_selftest;
  import acq_model_pkg::*;

  localparam real PI = 3.141592653589793;

  int passed = 0;
  int failed = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int lo, int hi);
    return lo + int'(next_random() % word_t'(hi - lo + 1));
  endfunction

  function automatic int largest_bin(int unsigned power[512]);
    int best = 0;
    for (int k = 1; k < 512; k++)
      if (power[k] > power[best])
        best = k;
    return best;
  endfunction

  // roms

  task automatic test_roms();
    int re;
    int im;
    int c;
    int s;

    model_twiddle(0, re, im);
    check(re == 16384 && im == 0, "twiddle 0");
    model_twiddle(128, re, im);
    check(re == 11585 && im == -11585, "twiddle 128");
    model_twiddle(256, re, im);
    check(re == 0 && im == -16384, "twiddle 256");
    model_twiddle(384, re, im);
    check(re == -11585 && im == -11585, "twiddle 384");

    model_sincos(0, c, s);
    check(c == 127 && s == 0, "sincos 0");
    model_sincos(32, c, s);
    check(c == 90 && s == 90, "sincos 32");
    model_sincos(64, c, s);
    check(c == 0 && s == 127, "sincos 64");
    model_sincos(192, c, s);
    check(c == 0 && s == -127, "sincos 192");
  endtask

  // fft against a direct dft

  task automatic test_fft_direct();
    int unsigned x[1024];
    int zr[512];
    int zi[512];
    real input_re[512];
    real input_im[512];
    real cosine[512];
    real sine[512];
    int worst = 0;

    for (int n = 0; n < 512; n++) begin
      int value_re = random_range(-16000, 16000);
      int value_im = random_range(-16000, 16000);
      x[2 * n] = word_t'(value_re) & 32'hFFFF;
      x[2 * n + 1] = word_t'(value_im) & 32'hFFFF;
      input_re[n] = value_re;
      input_im[n] = value_im;
    end
    model_fft(x, zr, zi);

    for (int n = 0; n < 512; n++) begin
      cosine[n] = $cos(2.0 * PI * n / 512.0);
      sine[n] = $sin(2.0 * PI * n / 512.0);
    end

    for (int k = 0; k < 512; k++) begin
      real sum_re = 0.0;
      real sum_im = 0.0;
      int error_re;
      int error_im;
      for (int n = 0; n < 512; n++) begin
        int phase = (n * k) & 511;
        sum_re += input_re[n] * cosine[phase] + input_im[n] * sine[phase];
        sum_im += input_im[n] * cosine[phase] - input_re[n] * sine[phase];
      end
      error_re = zr[k] - int'(sum_re / 512.0);
      error_im = zi[k] - int'(sum_im / 512.0);
      if (error_re < 0)
        error_re = -error_re;
      if (error_im < 0)
        error_im = -error_im;
      if (error_re > worst)
        worst = error_re;
      if (error_im > worst)
        worst = error_im;
    end
    check(worst <= 4, $sformatf("fft within 4 lsb of the direct dft (worst %0d)", worst));
  endtask

  // pure cosine

  task automatic test_cosine(int k0);
    int unsigned x[1024];
    int unsigned power[512];
    int others = 0;

    for (int n = 0; n < 1024; n++)
      x[n] = word_t'(int'($floor(12000.0 * $cos(2.0 * PI * k0 * n / 1024.0) + 0.5))) & 32'hFFFF;
    model_spectrum(x, power);

    for (int k = 0; k < 512; k++)
      if (k != k0 && longint'(power[k]) * 100 > longint'(power[k0]))
        others++;
    check(largest_bin(power) == k0 && others == 0, $sformatf("cosine at bin %0d", k0));
  endtask

  // parseval on a zero-mean random frame

  task automatic test_parseval();
    int unsigned x[1024];
    int unsigned power[512];
    real energy = 0.0;
    real dc = 0.0;
    real nyquist = 0.0;
    real expected;
    real measured = 0.0;

    for (int n = 0; n < 1024; n++) begin
      int value = random_range(-16000, 16000);
      x[n] = word_t'(value) & 32'hFFFF;
      energy += $itor(value) * value;
      dc += value;
      nyquist += (n % 2 == 0) ? value : -value;
    end
    model_spectrum(x, power);

    for (int k = 0; k < 512; k++)
      measured += power[k];
    expected = (1024.0 * energy + dc * dc - nyquist * nyquist) / 2.0 / 67108864.0;
    check(measured > 0.98 * expected && measured < 1.02 * expected,
          $sformatf("parseval (%0.0f against %0.0f)", measured, expected));
  endtask

  // constant frame

  task automatic test_constant_frame();
    int unsigned x[1024];
    int unsigned power[512];
    bit pass;
    int bin;
    int unsigned peak;
    longint unsigned sum;

    for (int n = 0; n < 1024; n++)
      x[n] = 20000;
    model_spectrum(x, power);
    model_peak(power, 0, 511, 48, pass, bin, peak, sum);
    check(pass && bin == 0 && peak == 6250000 && sum == 6250000, "constant frame peaks at bin 0");
  endtask

  // cic

  task automatic test_cic_constant();
    int unsigned e = model_envelope(-2048, -2048);
    int unsigned y;

    check(e == 8388608, "envelope of the full-scale corner");
    check(model_envelope('hFFF, 'h001) == 2, "envelope of 12-bit patterns");

    for (int log2r = 1; log2r <= 8; log2r++) begin
      acq_cic_model cic = new(log2r);
      int first = -1;
      int outputs = 0;
      int wrong = 0;
      int samples = (log2r == 1) ? 40000 : 24 << log2r;
      for (int n = 1; n <= samples; n++)
        if (cic.push(e, y)) begin
          if (first < 0)
            first = n;
          outputs++;
          if (y != 16384)
            wrong++;
        end
      check(first == (5 << log2r) && wrong == 0 && outputs == samples / (1 << log2r) - 4,
            $sformatf("cic constant at log2 R = %0d", log2r));
    end

    begin
      acq_cic_model low = new(0);
      acq_cic_model high = new(9);
      check(low.ratio == 2 && low.shift == 13 && high.ratio == 256 && high.shift == 41,
            "cic log2 R of 0 and 9 taken as 1 and 8");
    end
  endtask

  task automatic test_cic_response();
    localparam int LOG2R = 2;
    localparam int RATIO = 4;
    localparam int TAPS = 4 * (RATIO - 1) + 1;
    acq_cic_model cic = new(LOG2R);
    longint response[TAPS];
    longint stage[TAPS];
    int unsigned e[2000];
    int outputs = 0;
    int wrong = 0;
    int unsigned y;

    for (int j = 0; j < TAPS; j++)
      response[j] = (j < RATIO) ? 1 : 0;
    for (int pass = 1; pass < 4; pass++) begin
      for (int j = 0; j < TAPS; j++) begin
        stage[j] = 0;
        for (int i = 0; i < RATIO && i <= j; i++)
          stage[j] += response[j - i];
      end
      response = stage;
    end

    for (int n = 0; n < 2000; n++) begin
      e[n] = model_envelope(random_range(-2048, 2047), random_range(-2048, 2047));
      if (cic.push(e[n], y)) begin
        longint direct = 0;
        for (int j = 0; j < TAPS && j <= n; j++)
          direct += response[j] * e[n - j];
        direct = direct >>> (4 * LOG2R + 9);
        outputs++;
        if ((n + 1) % RATIO != 0 || longint'(y) != direct)
          wrong++;
      end
    end
    check(outputs == 2000 / RATIO - 4 && wrong == 0, "cic equals the direct sinc^4 filter");
  endtask

  // reconfiguration

  task automatic test_reconfig();
    int log2d;
    int unsigned step;
    int taps[17];
    int count;
    int addr[32];
    int unsigned data[32];
    bit order_ok;

    model_reconfig(256, 1, 0, log2d, step, taps);
    check(log2d == 1 && step == 32'h8000_0000, "reconfig b = 256, log2 R = 1");
    model_reconfig(185, 1, 0, log2d, step, taps);
    check(log2d == 2 && step == 32'd1485826524, "reconfig b = 185, log2 R = 1");
    model_reconfig(420, 7, 0, log2d, step, taps);
    check(log2d == 7 && step == 32'd1308942414, "reconfig b = 420, log2 R = 7");
    model_reconfig(256, 0, 0, log2d, step, taps);
    check(log2d == 1, "reconfig log2 R = 0 taken as 1");
    model_reconfig(256, 9, 0, log2d, step, taps);
    check(log2d == 8, "reconfig log2 R = 9 taken as 8");
    model_reconfig(256, 15, 0, log2d, step, taps);
    check(log2d == 8, "reconfig log2 R = 15 taken as 8");

    model_cfg_words(300, 3, 2, count, addr, data);
    order_ok = count == 20 && addr[0] == 'h00 && addr[1] == 'h01 && addr[19] == 'h3F && data[19] == 1;
    for (int i = 0; i < 17; i++)
      order_ok &= addr[2 + i] == 'h10 + i;
    check(order_ok && data[0] == 3 && data[18] == 16384 && data[16] == 32'hFFFF_FB0E,
          "configuration words");
  endtask

  // rrc taps

  task automatic test_taps();
    int expected[4][17] = '{
      '{-45, 113, -18, -106, 123, 20, -264, 190, 425, -589, -586, 1319, 724, -2870, -816, 9742, 16384},
      '{-77, 45, 82, -116, -23, 143, -115, -45, 325, -281, -575, 1001, 814, -2612, -985, 9536, 16384},
      '{46, -59, 4, 56, -88, 41, 112, -174, 31, 143, -381, 383, 854, -2021, -1266, 9089, 16384},
      '{-36, 31, 3, -36, 64, -59, -9, 72, -146, 154, 44, -216, 612, -1081, -1529, 8341, 16384}};

    for (int rolloff = 0; rolloff < 4; rolloff++) begin
      int taps[17];
      real beta = model_rolloff(rolloff);
      real centre = model_rrc_response(0.0, beta);
      int mirrored = 0;
      model_rrc_taps(rolloff, taps);
      for (int i = 17; i < 33; i++)
        if (int'($floor(16384.0 * model_rrc_response((i - 16) / 2.0, beta) / centre + 0.5)) == taps[32 - i])
          mirrored++;
      check(mirrored == 16, $sformatf("taps of roll-off %0d mirror about the centre", rolloff));
      check(taps == expected[rolloff], $sformatf("taps of roll-off %0d", rolloff));
    end
  endtask

  // average and peak search

  task automatic test_average_and_peak();
    int unsigned avg[512];
    bit pass;
    int bin;
    int unsigned peak;
    longint unsigned sum;

    check(model_accumulate(5, 7, 1) == 7, "first frame writes the power");
    check(model_accumulate(5, 7, 0) == 12, "later frames add");
    check(model_accumulate(32'hFFFF_FFF0, 100, 0) == 32'hFFFF_FFFF, "average saturates");

    // a bin stands out above 6 times the larger bin four away
    foreach (avg[k])
      avg[k] = 10;
    avg[300] = 61;
    model_peak(avg, 185, 420, 0, pass, bin, peak, sum);
    check(pass && bin == 300 && peak == 61 && sum == 235 * 10 + 61, "a bin of 6 * neighbour + 1 stands out");
    avg[300] = 60;
    model_peak(avg, 185, 420, 0, pass, bin, peak, sum);
    check(!pass && bin == 185 && peak == 0 && sum == 235 * 10 + 60, "a bin of 6 * neighbour does not stand out");
    avg[300] = 1000;
    avg[304] = 167;
    model_peak(avg, 185, 420, 0, pass, bin, peak, sum);
    check(!pass && peak == 0, "the larger neighbour counts");
    avg[304] = 10;
    avg[298] = 150;
    avg[302] = 150;
    model_peak(avg, 185, 420, 0, pass, bin, peak, sum);
    check(pass && bin == 300, "bins two away do not count");

    // the largest excess wins, not the largest bin
    foreach (avg[k])
      avg[k] = 1;
    avg[200] = 2000;
    avg[196] = 320;
    avg[204] = 320;
    avg[400] = 100;
    model_peak(avg, 185, 420, 0, pass, bin, peak, sum);
    check(pass && bin == 400 && peak == 100, "a small line beats a large bin of small excess");
    avg[400] = 90;
    avg[396] = 0;
    avg[404] = 0;
    avg[200] = 1000;
    avg[196] = 151;
    avg[204] = 151;
    model_peak(avg, 185, 420, 0, pass, bin, peak, sum);
    check(pass && bin == 200 && peak == 1000, "excess 94 beats excess 90");

    // ties go to the first bin read: bin_lo, bin_lo + 4, ... then bin_lo + 1, ...
    foreach (avg[k])
      avg[k] = 0;
    avg[186] = 7;
    avg[193] = 7;
    model_peak(avg, 185, 420, 0, pass, bin, peak, sum);
    check(pass && bin == 193, "the bin of bin_lo's residue wins a tie");
    avg[185] = 7;
    model_peak(avg, 185, 420, 0, pass, bin, peak, sum);
    check(pass && bin == 185, "the lower bin of one residue wins a tie");

    // neighbours and the mean wrap modulo 512
    foreach (avg[k])
      avg[k] = 0;
    avg[0] = 100;
    avg[508] = 17;
    model_peak(avg, 0, 3, 0, pass, bin, peak, sum);
    check(!pass && peak == 0, "bin 508 is four below bin 0");
    avg[508] = 16;
    model_peak(avg, 0, 3, 0, pass, bin, peak, sum);
    check(pass && bin == 0 && peak == 100, "bin 0 stands out above bin 508");
    avg[503] = 90;
    model_peak(avg, 0, 3, 255, pass, bin, peak, sum);
    check(!pass, "bins 503 to 510 are in the mean of bin 0");

    // 256 * peak >= PTM_THRESH * the sum of the 16 bins two to nine away
    foreach (avg[k])
      avg[k] = 0;
    avg[300] = 96;
    for (int distance = 2; distance <= 9; distance++) begin
      avg[300 - distance] = 8;
      avg[300 + distance] = 8;
    end
    avg[299] = 40;
    avg[301] = 40;
    avg[290] = 9;
    avg[310] = 9;
    model_peak(avg, 185, 420, 192, pass, bin, peak, sum);
    check(pass && bin == 300 && peak == 96, "peak passes at equality");
    model_peak(avg, 185, 420, 193, pass, bin, peak, sum);
    check(!pass && bin == 300 && peak == 96, "peak fails one above equality");

    // lower range: a bin that stands out above 4 * peak fails the window
    foreach (avg[k])
      avg[k] = 10;
    avg[300] = 1000;
    avg[180] = 4001;
    model_peak(avg, 185, 420, 48, pass, bin, peak, sum);
    check(!pass && bin == 300 && peak == 1000, "a lower line above 4 * peak fails");
    avg[180] = 4000;
    model_peak(avg, 185, 420, 48, pass, bin, peak, sum);
    check(pass, "a lower line of exactly 4 * peak passes");
    avg[180] = 8000;
    avg[176] = 2000;
    model_peak(avg, 185, 420, 48, pass, bin, peak, sum);
    check(pass, "a lower bin above 4 * peak that does not stand out passes");
    avg[176] = 10;
    avg[180] = 10;
    avg[92] = 32'hFFFF_FFFF;
    model_peak(avg, 185, 420, 48, pass, bin, peak, sum);
    check(pass, "bin 92 is below the lower range of bin_lo 185");
    avg[93] = 4001;
    model_peak(avg, 185, 420, 48, pass, bin, peak, sum);
    check(!pass, "bin 93 is the first of the lower range of bin_lo 185");
    avg[93] = 10;
    avg[184] = 4001;
    model_peak(avg, 185, 420, 48, pass, bin, peak, sum);
    check(!pass, "bin 184 is the last of the lower range of bin_lo 185");

    // a line below bin_lo with its skirt in the window
    foreach (avg[k])
      avg[k] = 10;
    avg[183] = 5000;
    avg[190] = 1000;
    model_peak(avg, 185, 420, 48, pass, bin, peak, sum);
    check(!pass && bin == 190 && peak == 1000, "a line below bin_lo fails");
    avg[183] = 4000;
    model_peak(avg, 185, 420, 48, pass, bin, peak, sum);
    check(pass && bin == 190, "a line below bin_lo at 4 * peak passes");

    // empty spectrum, empty window
    foreach (avg[k])
      avg[k] = 0;
    model_peak(avg, 185, 420, 0, pass, bin, peak, sum);
    check(!pass && bin == 185 && peak == 0, "empty spectrum fails");
    avg[2] = 100;
    model_peak(avg, 3, 2, 0, pass, bin, peak, sum);
    check(!pass && bin == 3 && peak == 0 && sum == 0, "empty window fails");

    // bin_lo 0 to 2 have no lower range, and bin_lo 3 has bin 2 alone
    for (int lo = 0; lo <= 3; lo++) begin
      foreach (avg[k])
        avg[k] = 0;
      avg[(lo - 1) & 511] = 401;
      avg[lo + 2] = 100;
      model_peak(avg, lo, lo + 3, 16, pass, bin, peak, sum);
      check(pass == (lo < 3) && bin == lo + 2 && peak == 100 && sum == 100,
            $sformatf("bin_lo %0d with bin_lo - 1 standing out at 4 * peak + 1", lo));
    end
    avg[2] = 400;
    model_peak(avg, 3, 6, 16, pass, bin, peak, sum);
    check(pass, "bin_lo 3 with bin 2 at 4 * peak");
  endtask

  // lock lane

  function automatic int unsigned lane_score(real residual, int unsigned increment, int symbols);
    acq_lane_model lane = new(increment);
    for (int n = 0; n < symbols; n++) begin
      real angle = 2.0 * PI * (residual * n + 0.125 + 0.25 * (next_random() % 4));
      lane.push(int'($floor(100.0 * $cos(angle) + 0.5)), int'($floor(100.0 * $sin(angle) + 0.5)));
    end
    return lane.score();
  endfunction

  task automatic test_lane();
    acq_lane_model lane = new(0);
    int unsigned still;
    int unsigned drifting;
    int unsigned tracked;
    int unsigned quarter;

    lane.push(100, 0);
    check(lane.score() == 91, "lane value of one symbol");
    lane.clear();
    check(lane.score() == 0, "lane clear");

    still = lane_score(0.0, 0, 256);
    drifting = lane_score(1.0 / 16.0, 0, 256);
    tracked = lane_score(1.0 / 16.0, 'h1000, 256);
    // a quarter turn per symbol is a full turn after the fourth power, so that
    // residual scores like zero and a 1/16 turn is used as the wrong offset
    quarter = lane_score(0.25, 0, 256);
    check(still > 4 * drifting, $sformatf("zero residual beats 1/16 turn per symbol (%0d, %0d)", still, drifting));
    check(tracked > still - still / 10, $sformatf("matching lane recovers the score (%0d, %0d)", tracked, still));
    check(quarter > still - still / 10, $sformatf("quarter turn aliases to zero at the fourth power (%0d, %0d)", quarter, still));
  endtask

  // sweep words

  task automatic test_sweep();
    check(model_step_word('hFFFF00, 'h000400, 1) == 'h000300, "step word wraps at 2^24");
    check(model_step_word('h000010, 'h000400, 255) == 'h03FC10, "step word of step 255");
    check(model_dwells(2) == 128 && model_dwells(3) == 86 && model_dwells(4) == 64 && model_dwells(5) == 52,
          "dwell counts");
    check(model_frame_stride(1) == 4 && model_frame_stride(2) == 2 && model_frame_stride(3) == 1
          && model_frame_stride(8) == 1, "frame strides");
    check(model_frame_stride(0) == 4 && model_frame_stride(9) == 1, "frame strides of clamped log2 R");
  endtask

  initial begin
    test_roms();
    test_fft_direct();
    test_cosine(1);
    test_cosine(37);
    test_cosine(256);
    test_cosine(300);
    test_cosine(511);
    test_parseval();
    test_constant_frame();
    test_cic_constant();
    test_cic_response();
    test_reconfig();
    test_taps();
    test_average_and_peak();
    test_lane();
    test_sweep();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
