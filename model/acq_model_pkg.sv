package acq_model_pkg;

  typedef int unsigned word_t;

  localparam real PI = 3.141592653589793;
  localparam longint unsigned CIC_MASK = (64'd1 << 57) - 64'd1;
  localparam int unsigned SCORE_MAX = 32'hFFFF_FFFF;

  // tables built on first use
  int twiddle_re[512];
  int twiddle_im[512];
  bit twiddle_ready = 1'b0;
  int lane_cos[256];
  int lane_sin[256];
  bit lane_ready = 1'b0;

  function automatic int round_half_up(real v);
    return int'($floor(v + 0.5));
  endfunction

  function automatic int sign_extend(int value, int width);
    return (value <<< (32 - width)) >>> (32 - width);
  endfunction

  function automatic real abs_real(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int bitrev9(int value);
    int result = 0;
    for (int b = 0; b < 9; b++)
      result |= ((value >> b) & 1) << (8 - b);
    return result;
  endfunction

  // envelope

  function automatic int unsigned model_envelope(int i, int q);
    int si = sign_extend(i, 12);
    int sq = sign_extend(q, 12);
    return word_t'(si * si + sq * sq);
  endfunction

  // log2 R as the sequencer samples it
  function automatic int model_log2r(int log2r);
    if (log2r < 1)
      return 1;
    if (log2r > 8)
      return 8;
    return log2r;
  endfunction

  // cic decimator

  // the integrators are not pipelined here. an output combs the integrator state
  // after the R-th accepted sample has passed all four stages.
  class acq_cic_model;
    int shift;
    int unsigned ratio;
    int unsigned phase;
    int unsigned outputs;
    longint unsigned integrator[4];
    longint unsigned delay[4];

    function new(int log2r);
      int k = model_log2r(log2r);
      shift = 4 * k + 9;
      ratio = 32'd1 << k;
      clear();
    endfunction

    function void clear();
      phase = 0;
      outputs = 0;
      for (int s = 0; s < 4; s++) begin
        integrator[s] = 0;
        delay[s] = 0;
      end
    endfunction

    function bit push(int unsigned e, output int unsigned y);
      longint unsigned value;
      longint unsigned difference;
      longint unsigned scaled;

      y = 0;
      integrator[0] = (integrator[0] + longint'(e)) & CIC_MASK;
      for (int s = 1; s < 4; s++)
        integrator[s] = (integrator[s] + integrator[s - 1]) & CIC_MASK;

      phase++;
      if (phase != ratio)
        return 1'b0;
      phase = 0;

      value = integrator[3];
      for (int s = 0; s < 4; s++) begin
        difference = (value - delay[s]) & CIC_MASK;
        delay[s] = value;
        value = difference;
      end

      scaled = value >> shift;
      y = (scaled > 64'd32767) ? 32'd32767 : word_t'(scaled);

      outputs++;
      return outputs > 4;
    endfunction
  endclass

  // A sweep that ends below LOCK_THRESH with CTRL.repeat set starts the first
  // hypothesis again. Its first sample is the one at smp_ this many core cycles
  // after the cycle in which the sweep's last nco_load is high.
  localparam int RESTART_FIRST_SAMPLE = 1;

  function automatic int model_frame_stride(int log2r);
    int k = model_log2r(log2r);
    if (k == 1)
      return 4;
    if (k == 2)
      return 2;
    return 1;
  endfunction

  // twiddle rom

  function automatic void twiddle_build();
    if (twiddle_ready)
      return;
    for (int k = 0; k < 512; k++) begin
      twiddle_re[k] = round_half_up(16384.0 * $cos(2.0 * PI * k / 1024.0));
      twiddle_im[k] = -round_half_up(16384.0 * $sin(2.0 * PI * k / 1024.0));
    end
    twiddle_ready = 1'b1;
  endfunction

  function automatic void model_twiddle(int k, output int re, output int im);
    twiddle_build();
    re = twiddle_re[k & 511];
    im = twiddle_im[k & 511];
  endfunction

  // fft, in-place radix-2 decimation in frequency

  function automatic void model_fft(input int unsigned x[1024], output int re[512], output int im[512]);
    int zr[512];
    int zi[512];

    twiddle_build();
    for (int n = 0; n < 512; n++) begin
      zr[n] = sign_extend(int'(x[2 * n]), 16);
      zi[n] = sign_extend(int'(x[2 * n + 1]), 16);
    end

    for (int s = 0; s < 9; s++) begin
      int span = 256 >> s;
      for (int a = 0; a < 512; a++) begin
        int b;
        int t;
        int wr;
        int wi;
        int dr;
        int di;
        longint product_re;
        longint product_im;
        if ((a & span) != 0)
          continue;
        b = a + span;
        t = (a & (span - 1)) << s;
        wr = twiddle_re[2 * t];
        wi = twiddle_im[2 * t];
        dr = zr[a] - zr[b];
        di = zi[a] - zi[b];
        zr[a] = (zr[a] + zr[b]) >>> 1;
        zi[a] = (zi[a] + zi[b]) >>> 1;
        product_re = longint'(dr) * wr - longint'(di) * wi;
        product_im = longint'(dr) * wi + longint'(di) * wr;
        zr[b] = sat16(product_re >>> 15);
        zi[b] = sat16(product_im >>> 15);
      end
    end

    for (int k = 0; k < 512; k++) begin
      re[k] = zr[bitrev9(k)];
      im[k] = zi[bitrev9(k)];
    end
  endfunction

  // split into the real 1024-point spectrum

  function automatic void model_split(input int zr[512], input int zi[512], output int xr[512], output int xi[512]);
    twiddle_build();
    for (int k = 0; k < 512; k++) begin
      int k2 = (512 - k) & 511;
      int er = zr[k] + zr[k2];
      int ei = zi[k] - zi[k2];
      int odd_re = zr[k] - zr[k2];
      int odd_im = zi[k] + zi[k2];
      longint tr = (longint'(odd_re) * twiddle_re[k] - longint'(odd_im) * twiddle_im[k]) >>> 14;
      longint ti = (longint'(odd_re) * twiddle_im[k] + longint'(odd_im) * twiddle_re[k]) >>> 14;
      xr[k] = sat16((longint'(er) + ti) >>> 2);
      xi[k] = sat16((longint'(ei) - tr) >>> 2);
    end
  endfunction

  function automatic void model_bins(input int unsigned x[1024], output int xr[512], output int xi[512]);
    int zr[512];
    int zi[512];
    model_fft(x, zr, zi);
    model_split(zr, zi, xr, xi);
  endfunction

  function automatic void model_spectrum(input int unsigned x[1024], output int unsigned power[512]);
    int xr[512];
    int xi[512];
    model_bins(x, xr, xi);
    for (int k = 0; k < 512; k++)
      power[k] = word_t'((longint'(xr[k]) * xr[k] + longint'(xi[k]) * xi[k]) >> 6);
  endfunction

  // average and peak search

  function automatic int unsigned model_accumulate(int unsigned avg, int unsigned power, bit first);
    longint unsigned total;
    if (first)
      return power;
    total = longint'(avg) + longint'(power);
    return (total > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : word_t'(total);
  endfunction

  // a bin stands out when it exceeds 6 times the larger bin four away on either
  // side, bin indices modulo 512. the peak is the bin that stands out by the
  // most, the first in the order bin_lo, bin_lo + 4, ... then bin_lo + 1,
  // bin_lo + 5, ... and so on winning a tie. the mean is that of the 16 bins two
  // to nine away from the peak bin. an empty window fails with bin = bin_lo and
  // zero peak and sum
  function automatic longint model_excess(input int unsigned avg[512], input int k);
    longint unsigned left = avg[(k - 4) & 511];
    longint unsigned right = avg[(k + 4) & 511];
    longint unsigned neighbour = (left > right) ? left : right;
    return longint'(avg[k & 511]) - 6 * longint'(neighbour);
  endfunction

  function automatic void model_peak(input int unsigned avg[512], input int bin_lo, input int bin_hi, input int thresh,
                                     output bit pass, output int bin, output int unsigned peak, output longint unsigned sum);
    int lo = bin_lo & 511;
    int hi = bin_hi & 511;
    longint best = 0;
    longint unsigned reference = 0;
    bit lower_above = 0;
    int level;

    pass = 1'b0;
    bin = lo;
    peak = 0;
    sum = 0;
    if (lo > hi)
      return;

    for (int first = lo; first <= lo + 3; first++)
      for (int k = first; k <= hi; k += 4) begin
        if (model_excess(avg, k) > best) begin
          best = model_excess(avg, k);
          bin = k;
        end
        sum += longint'(avg[k]);
      end
    if (best > 0)
      peak = avg[bin];

    for (int distance = 2; distance <= 9; distance++)
      reference += longint'(avg[(bin - distance) & 511]) + longint'(avg[(bin + distance) & 511]);

    for (int k = lo / 2 + 1; k < lo; k++)
      if (model_excess(avg, k) > 0 && longint'(avg[k]) > 4 * longint'(peak))
        lower_above = 1'b1;

    level = thresh & 32'hFF;
    pass = (peak != 0) && (64'd256 * peak >= longint'(level) * reference) && !lower_above;
  endfunction

  // rrc taps

  function automatic real model_rolloff(int rolloff);
    case (rolloff & 3)
      0: return 0.20;
      1: return 0.25;
      2: return 0.35;
      default: return 0.50;
    endcase
  endfunction

  // closed form with T = 1 and the common factor dropped:
  //   h(t) = (sin(pi t (1 - b)) + 4 b t cos(pi t (1 + b))) / (pi t (1 - (4 b t)^2)),
  //   h(0) = 1 - b + 4 b / pi,
  //   h(+-1/(4b)) = b / sqrt(2) ((1 + 2/pi) sin(pi/(4b)) + (1 - 2/pi) cos(pi/(4b))).
  // the limit is taken where |4 b t| is within 1e-12 of 1, which on this grid
  // happens for b = 0.25 (t = +-1) and b = 0.5 (t = +-0.5) only
  function automatic real model_rrc_response(real t, real beta);
    real x;
    if (t == 0.0)
      return 1.0 - beta + 4.0 * beta / PI;
    x = 4.0 * beta * t;
    if (abs_real(abs_real(x) - 1.0) < 1.0e-12)
      return beta / $sqrt(2.0) * ((1.0 + 2.0 / PI) * $sin(PI / (4.0 * beta)) + (1.0 - 2.0 / PI) * $cos(PI / (4.0 * beta)));
    return ($sin(PI * t * (1.0 - beta)) + x * $cos(PI * t * (1.0 + beta))) / (PI * t * (1.0 - x * x));
  endfunction

  function automatic void model_rrc_taps(input int rolloff, output int taps[17]);
    real beta = model_rolloff(rolloff);
    real centre = model_rrc_response(0.0, beta);
    for (int i = 0; i < 16; i++)
      taps[i] = round_half_up(16384.0 * model_rrc_response((i - 16) / 2.0, beta) / centre);
    taps[16] = 16384;
  endfunction

  // reconfiguration

  // a zero bin gives m = 0 and an all-ones step, as a restoring divider returns
  // for a zero divisor
  function automatic void model_reconfig(input int bin, input int log2r, input int rolloff,
                                         output int log2d, output int unsigned step, output int taps[17]);
    int b = bin & 511;
    int m = 0;
    for (int position = 0; position < 9; position++)
      if (((b >> position) & 1) != 0)
        m = position;
    log2d = model_log2r(log2r) + 8 - m;
    if (b == 0)
      step = 32'hFFFF_FFFF;
    else
      step = word_t'((64'd1 << (31 + m)) / longint'(b));
    model_rrc_taps(rolloff, taps);
  endfunction

  function automatic void model_cfg_words(input int bin, input int log2r, input int rolloff,
                                          output int count, output int addr[32], output int unsigned data[32]);
    int log2d;
    int unsigned step;
    int taps[17];

    model_reconfig(bin, log2r, rolloff, log2d, step, taps);
    for (int w = 0; w < 32; w++) begin
      addr[w] = 0;
      data[w] = 0;
    end

    addr[0] = 'h00;
    data[0] = word_t'(log2d);
    addr[1] = 'h01;
    data[1] = step;
    for (int i = 0; i < 17; i++) begin
      addr[2 + i] = 'h10 + i;
      data[2 + i] = word_t'(taps[i]);
    end
    addr[19] = 'h3F;
    data[19] = 1;
    count = 20;
  endfunction

  // lane sin/cos rom

  function automatic void lane_table_build();
    if (lane_ready)
      return;
    for (int idx = 0; idx < 256; idx++) begin
      lane_cos[idx] = round_half_up(127.0 * $cos(2.0 * PI * idx / 256.0));
      lane_sin[idx] = round_half_up(127.0 * $sin(2.0 * PI * idx / 256.0));
    end
    lane_ready = 1'b1;
  endfunction

  function automatic void model_sincos(int idx, output int c, output int s);
    lane_table_build();
    c = lane_cos[idx & 255];
    s = lane_sin[idx & 255];
  endfunction

  // lock lane

  class acq_lane_model;
    int unsigned phase_step;
    int unsigned phase;
    int acc_re;
    int acc_im;

    function new(int unsigned increment);
      phase_step = increment & 32'hFFFF;
      lane_table_build();
      clear();
    endfunction

    function void clear();
      phase = 0;
      acc_re = 0;
      acc_im = 0;
    endfunction

    function void push(int si, int sq);
      int xr = sign_extend(si, 8);
      int xi = sign_extend(sq, 8);
      int idx = int'(phase >> 8);
      int c = lane_cos[idx];
      int s = lane_sin[idx];
      int yr = (xr * c + xi * s) >>> 7;
      int yi = (xi * c - xr * s) >>> 7;
      int u = (yr * yr - yi * yi) >>> 6;
      int v = (yr * yi) >>> 5;

      acc_re += (u * u - v * v) >>> 8;
      acc_im += (u * v) >>> 7;
      phase = (phase + phase_step) & 32'hFFFF;
    endfunction

    function int unsigned score();
      longint magnitude = (acc_re < 0 ? -longint'(acc_re) : longint'(acc_re))
                        + (acc_im < 0 ? -longint'(acc_im) : longint'(acc_im));
      return (magnitude > longint'(SCORE_MAX)) ? SCORE_MAX : word_t'(magnitude);
    endfunction
  endclass

  // carrier sweep

  function automatic int unsigned model_step_word(int unsigned first, int unsigned step, int s);
    longint unsigned word = longint'(first) + longint'(step) * longint'(s);
    return word_t'(word & 64'hFF_FFFF);
  endfunction

  function automatic int model_dwells(int lanes);
    return (256 + lanes - 1) / lanes;
  endfunction

endpackage
