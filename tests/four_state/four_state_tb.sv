`timescale 1ns/1ps
module four_state_tb;
  import acq_tb_pkg::*;

  logic clk_w;
  logic clk_n;
  logic clk_fec;
  logic clk_ring;
  logic scan_clk;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fec_rst_n = 1'b0;
  logic clk_rst_n = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic smp_valid = 1'b0;
  logic [7:0] sym_i = '0;
  logic [7:0] sym_q = '0;
  logic sym_valid = 1'b0;
  logic [23:0] nco_word;
  logic nco_load;
  logic cfg_valid;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_data;
  logic cfg_ready = 1'b1;
  logic [127:0] soft_in_data = '0;
  logic soft_in_valid = 1'b0;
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
    .scan_in(8'd0),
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

  // traffic on every input while the resets come and go
  logic [31:0] lfsr = 32'hACE1;

  always @(negedge clk_w) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    smp_i <= lfsr[11:0];
    smp_q <= lfsr[27:16];
    smp_valid <= 1'b1;
    sym_i <= lfsr[7:0];
    sym_q <= lfsr[15:8];
    sym_valid <= lfsr[3];
    cfg_ready <= lfsr[5] | lfsr[9];
  end

  always @(negedge clk_fec) begin
    soft_in_data <= {4{lfsr}};
    soft_in_valid <= lfsr[2];
  end

  // unknown outputs, counted per phase
  string phase = "start";
  bit armed = 0;
  int samples = 0;
  int unknowns = 0;
  int reported = 0;

  function automatic void unknown(string name, string value);
    unknowns++;
    if (reported < 20)
      $display("FOUR_STATE [%0t] %s: %s is %s", $time, phase, name, value);
    reported++;
  endfunction

  always #1.0 begin
    if (armed) begin
      samples++;
      if ($isunknown(nco_load)) unknown("nco_load", $sformatf("%h", nco_load));
      if (nco_load === 1'b1 && $isunknown(nco_word)) unknown("nco_word", $sformatf("%h", nco_word));
      if ($isunknown(cfg_valid)) unknown("cfg_valid", $sformatf("%h", cfg_valid));
      if (cfg_valid === 1'b1 && $isunknown(cfg_addr)) unknown("cfg_addr", $sformatf("%h", cfg_addr));
      if (cfg_valid === 1'b1 && $isunknown(cfg_data)) unknown("cfg_data", $sformatf("%h", cfg_data));
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%h", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%h", ring_out_data));
      if ($isunknown(soft_out_valid)) unknown("soft_out_valid", $sformatf("%h", soft_out_valid));
      if (soft_out_valid === 1'b1 && $isunknown(soft_out_data)) unknown("soft_out_data", $sformatf("%h", soft_out_data));
      if ($isunknown(lock_searching)) unknown("lock_searching", $sformatf("%h", lock_searching));
      if ($isunknown(lock_rate)) unknown("lock_rate", $sformatf("%h", lock_rate));
      if ($isunknown(lock_locked)) unknown("lock_locked", $sformatf("%h", lock_locked));
      if ($isunknown(lock_failed)) unknown("lock_failed", $sformatf("%h", lock_failed));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%h", scan_out));
    end
  end

  int phase_unknowns = 0;
  int phase_samples = 0;

  task automatic close_phase();
    $display("FOUR_STATE phase %s samples %0d unknown %0d", phase, samples - phase_samples, unknowns - phase_unknowns);
    phase_samples = samples;
    phase_unknowns = unknowns;
  endtask

  task automatic open_phase(string name);
    close_phase();
    phase = name;
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic wait_leg_w();
    logic [31:0] status;
    for (int poll = 0; poll < 50; poll++) begin
      ring.read(CLK_STATUS, status);
      if (status[2] === 1'b1 && status[1] === 1'b0)
        return;
    end
    fail("the W leg did not open");
  endtask

  task automatic start_run();
    ring.core_write(AVG_FRAMES, 32'd1);
    ring.core_write(CTRL, 32'd1);
  endtask

  // The checks are armed once every reset has been asserted with its clock
  // running, because before that the registers have not been reset at all.
  initial begin
    logic [31:0] value;
    bit error;
    bit ok;
    u_clk_w.period = 12.698;
    u_clk_n.period = 25.0;
    u_clk_fec.period = 11.111;
    u_clk_ring.period = 40.0;
    u_clk_scan.period = 50.0;

    phase = "power-up";
    #200;
    armed = 1;
    clk_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1000;
    fec_rst_n = 1'b1;
    wait_leg_w();
    core_rst_n = 1'b1;
    ring_cycles(8);
    ring.read(RING_ID, value);
    check(value == RING_ID_VALUE, $sformatf("RING_ID reads 0x%08h", value));
    start_run();
    ring_cycles(50);

    open_phase("core_rst_n");
    core_rst_n = 1'b0;
    ring_cycles(10);
    core_rst_n = 1'b1;
    ring_cycles(8);
    start_run();
    ring_cycles(50);

    // the read is cut off by the reset, so its reply is not checked
    open_phase("ring_rst_n");
    fork
      ring.access(1'b0, CORE_STATUS, 32'd0, value, error, ok);
      begin
        @(posedge clk_ring);
        #3;
        ring_rst_n = 1'b0;
      end
    join
    ring_cycles(10);
    ring_rst_n = 1'b1;
    @(posedge clk_ring);
    ring.read(LOCK_STATUS, value);
    ring_cycles(50);

    open_phase("fec_rst_n");
    fec_rst_n = 1'b0;
    ring_cycles(10);
    fec_rst_n = 1'b1;
    ring_cycles(20);

    // the interface allows clk_rst_n alone only under a port hold
    open_phase("clk_rst_n");
    ring.write(PORT_HOLD, 32'd1);
    for (int poll = 0; poll < 50; poll++) begin
      ring.read(CLK_STATUS, value);
      if (value[4] === 1'b1)
        break;
    end
    clk_rst_n = 1'b0;
    ring_cycles(10);
    clk_rst_n = 1'b1;
    wait_leg_w();
    ring.write(PORT_HOLD, 32'd0);
    ring_cycles(50);

    open_phase("end");
    armed = 0;
    close_phase();
    $display("FOUR_STATE done samples %0d unknown %0d bench errors %0d", samples, unknowns, errors);
    $finish;
  end

endmodule
