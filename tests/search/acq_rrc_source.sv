`timescale 1ns/1ps
module acq_rrc_source (
  input  logic        clk_w,
  input  logic        clk_n,
  input  logic        mode_n,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        smp_valid
);
  localparam real PI = 3.141592653589793;
  localparam int SPAN = 8;
  localparam int STEPS = 1024;
  localparam int TAPS = 2 * SPAN + 1;

  // signal settings
  real symbols_per_sample = 0.1;
  real carrier_per_sample = 0.0;
  real rolloff = 0.35;
  real amplitude = 700.0;
  int noise = 20;
  int unsigned seed = 1;
  bit enable = 0;

  int unsigned driven = 0;
  int unsigned clipped = 0;

  // pulse from -SPAN to +SPAN symbols, normalized to 1 at the centre
  real pulse[2 * SPAN * STEPS + 1];

  // symbol[0] is the newest
  real symbol_re[TAPS];
  real symbol_im[TAPS];
  real timing = 0.0;
  real carrier = 0.0;

  // The source draws from its own generator, seeded by prepare(), so that the
  // symbols and the noise after the start do not depend on how many cycles
  // the power-up and the register writes took.
  int unsigned random_state = 1;

  initial begin
    smp_i = '0;
    smp_q = '0;
    smp_valid = 1'b0;
  end

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // The closed form has 0/0 at t = 0 and at |4 beta t| = 1, where the limits
  // are used instead.
  function automatic real response(real t, real beta);
    real x = 4.0 * beta * t;
    if (t == 0.0)
      return 1.0 - beta + 4.0 * beta / PI;
    if (magnitude(magnitude(x) - 1.0) < 1.0e-9)
      return beta / $sqrt(2.0) * ((1.0 + 2.0 / PI) * $sin(PI / (4.0 * beta))
                                  + (1.0 - 2.0 / PI) * $cos(PI / (4.0 * beta)));
    return ($sin(PI * t * (1.0 - beta)) + x * $cos(PI * t * (1.0 + beta))) / (PI * t * (1.0 - x * x));
  endfunction

  // xorshift32
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void new_symbol(int slot);
    int unsigned r = next_random();
    symbol_re[slot] = r[0] ? 1.0 : -1.0;
    symbol_im[slot] = r[1] ? 1.0 : -1.0;
  endfunction

  function automatic void prepare();
    real centre = response(0.0, rolloff);
    random_state = (seed * 32'h9E37_79B9) ^ 32'h2545_F491;
    if (random_state == 0)
      random_state = 1;
    foreach (pulse[n])
      pulse[n] = response(real'(n - SPAN * STEPS) / real'(STEPS), rolloff) / centre;
    for (int m = 0; m < TAPS; m++)
      new_symbol(m);
    timing = 0.0;
    carrier = 0.0;
  endfunction

  function automatic int quantize(real value);
    int sample = int'($floor(value + 0.5));
    if (sample > 2047 || sample < -2048)
      clipped++;
    if (sample > 2047)
      return 2047;
    if (sample < -2048)
      return -2048;
    return sample;
  endfunction

  // The output lags the newest symbol by SPAN symbols, so symbol m sits at
  // timing + m - SPAN symbols from the centre of its pulse.
  function automatic void drive_next();
    real re = 0.0;
    real im = 0.0;
    real rotated_re;
    real rotated_im;
    real position;
    real fraction;
    real weight;
    int index;
    int si;
    int sq;

    for (int m = 0; m < TAPS; m++) begin
      position = (timing + real'(m)) * real'(STEPS);
      index = int'($floor(position));
      if (index + 1 >= $size(pulse))
        continue;
      fraction = position - real'(index);
      weight = pulse[index] + fraction * (pulse[index + 1] - pulse[index]);
      re += symbol_re[m] * weight;
      im += symbol_im[m] * weight;
    end

    rotated_re = re * $cos(2.0 * PI * carrier) - im * $sin(2.0 * PI * carrier);
    rotated_im = re * $sin(2.0 * PI * carrier) + im * $cos(2.0 * PI * carrier);
    si = quantize(amplitude * rotated_re + real'(int'(next_random() % (2 * noise + 1)) - noise));
    sq = quantize(amplitude * rotated_im + real'(int'(next_random() % (2 * noise + 1)) - noise));
    smp_i <= si[11:0];
    smp_q <= sq[11:0];
    smp_valid <= 1'b1;
    driven++;

    carrier += carrier_per_sample;
    carrier -= $floor(carrier);
    timing += symbols_per_sample;
    if (timing >= 1.0) begin
      timing -= 1.0;
      for (int m = TAPS - 1; m > 0; m--) begin
        symbol_re[m] = symbol_re[m - 1];
        symbol_im[m] = symbol_im[m - 1];
      end
      new_symbol(0);
    end
  endfunction

  function automatic void step();
    if (enable)
      drive_next();
    else
      smp_valid <= 1'b0;
  endfunction

  always @(negedge clk_w)
    if (!mode_n)
      step();

  always @(negedge clk_n)
    if (mode_n)
      step();

endmodule
