`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 50.0;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int shifts;
  bit pattern [CHAINS][2 * MAX_LENGTH + 64];
  bit seen [CHAINS][2 * MAX_LENGTH + 64];
  int failures;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [127:0] soft_out_data;
  logic [15:0] ring_out_data;
  logic [31:0] cfg_data;
  logic [23:0] nco_word;
  logic [7:0] cfg_addr;
  logic soft_out_valid;
  logic ring_out_valid;
  logic cfg_valid;
  logic nco_load;
  logic lock_searching;
  logic lock_rate;
  logic lock_locked;
  logic lock_failed;

  // functional clocks stay low, resets stay high, so scan alone moves state
  clinker_acq dut (
    .clk_w(1'b0),
    .clk_n(1'b0),
    .clk_fec(1'b0),
    .clk_ring(1'b0),
    .scan_clk(scan_clk),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .fec_rst_n(1'b1),
    .clk_rst_n(1'b1),
    .smp_i(12'd0),
    .smp_q(12'd0),
    .smp_valid(1'b0),
    .sym_i(8'd0),
    .sym_q(8'd0),
    .sym_valid(1'b0),
    .nco_word(nco_word),
    .nco_load(nco_load),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ready(1'b0),
    .soft_in_data(128'd0),
    .soft_in_valid(1'b0),
    .soft_out_data(soft_out_data),
    .soft_out_valid(soft_out_valid),
    .ring_in_data(16'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .lock_searching(lock_searching),
    .lock_rate(lock_rate),
    .lock_locked(lock_locked),
    .lock_failed(lock_failed),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .test_mode(1'b1)
  );

  // lag at which a chain's output first repeats its input, or -1
  function automatic int observed_length(int chain);
    for (int lag = 1; lag <= shifts - 64; lag++) begin
      bit same;
      same = 1;
      for (int n = lag - 1; n < shifts && same; n++)
        same = (seen[chain][n] == pattern[chain][n - lag + 1]);
      if (same)
        return lag;
    end
    return -1;
  endfunction

  int value;
  logic [31:0] lfsr;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN error: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = (value != 0);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN error: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    shifts = 2 * longest + 64;

    // pseudo-random bits, with a run of ones and zeros to show stuck or inverted ends
    lfsr = 32'h1;
    void'($value$plusargs("seed=%h", lfsr));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int n = 0; n < shifts; n++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][n] = (n % 97 < 8) ? 1'b1 : (n % 97 < 16) ? 1'b0 : lfsr[0];
      end

    // shift: input changes after the falling edge, output sampled before it
    for (int n = 0; n < shifts; n++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][n];
      #(PERIOD / 2.0);
      scan_clk = 1'b1;
      #(PERIOD / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][n] = (scan_out[chain] === 1'b1) ^ invert[chain];
      #1.0;
      scan_clk = 1'b0;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int found;
      wrong = 0;
      for (int n = length[chain] - 1; n < shifts; n++)
        if (seen[chain][n] != pattern[chain][n - length[chain] + 1])
          wrong++;
      if (wrong == 0) begin
        $display("SCAN chain %0d length %0d pass", chain, length[chain]);
      end else begin
        failures++;
        found = observed_length(chain);
        if (found < 0)
          $display("SCAN chain %0d length %0d FAIL: %0d of %0d bits wrong, the pattern never reaches scan_out[%0d]",
                   chain, length[chain], wrong, shifts - length[chain] + 1, chain);
        else
          $display("SCAN chain %0d length %0d FAIL: %0d bits wrong, the pattern arrives after %0d shifts",
                   chain, length[chain], wrong, found);
      end
    end
    $display("SCAN done %0d shifts, %0d chains failed", shifts, failures);
    $finish;
  end

endmodule
