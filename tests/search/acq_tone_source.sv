`timescale 1ns/1ps
module acq_tone_source (
  input  logic        clk,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        smp_valid
);
  localparam real PI = 3.141592653589793;

  // i = level + swing cos(2 pi n cycles / period), q = 0
  int level = 900;
  int swing = 200;
  int unsigned cycles = 350;
  int unsigned period = 2048;
  bit enable = 0;

  // exact phase, so that a tone on a bin repeats exactly in every frame
  int unsigned phase = 0;

  initial begin
    smp_i = '0;
    smp_q = '0;
    smp_valid = 1'b0;
  end

  always @(negedge clk) begin
    int sample;
    if (enable) begin
      sample = level + int'($floor(real'(swing) * $cos(2.0 * PI * real'(phase) / real'(period)) + 0.5));
      smp_i <= sample[11:0];
      smp_q <= '0;
      smp_valid <= 1'b1;
      phase = (phase + cycles) % period;
    end else begin
      smp_valid <= 1'b0;
    end
  end

endmodule
