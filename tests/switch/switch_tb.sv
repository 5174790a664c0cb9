`timescale 1ns/1ps
module switch_tb;
  import acq_tb_pkg::*;

  localparam int W_TO_N = 0;
  localparam int N_TO_W = 1;
  localparam int STEADY = 2;

  logic clk_w;
  logic clk_n;
  logic clk_fec;
  logic clk_ring;
  logic scan_clk;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fec_rst_n = 1'b0;
  logic clk_rst_n = 1'b0;
  logic [23:0] nco_word;
  logic nco_load;
  logic cfg_valid;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_data;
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
    .cfg_ready(1'b1),
    .soft_in_data(128'd0),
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

  // delays of the corner under test
  string sdf;

  initial begin
    if ($value$plusargs("sdf=%s", sdf))
      $sdf_annotate(sdf, dut, , , "MAXIMUM");
  end

  // The script writes the probe list: the core clock at the mux output and a
  // few sink clock pins, each as a hierarchical reference into the netlist.
  `include "switch_probes.svh"

  // phases of every probe, by the direction of the switch in progress
  real min_phase = 6.0;
  real period_w = 12.698;
  bit armed = 0;
  int direction = STEADY;
  real shortest_high [PROBES][3];
  real shortest_low [PROBES][3];
  realtime last_edge [PROBES];
  int short_phases = 0;
  int unknown_edges = 0;
  int edges = 0;

  initial
    for (int probe_index = 0; probe_index < PROBES; probe_index++)
      for (int bucket = 0; bucket < 3; bucket++) begin
        shortest_high[probe_index][bucket] = 1.0e9;
        shortest_low[probe_index][bucket] = 1.0e9;
      end

  function automatic void watch(int index, logic level);
    real phase;
    if (!armed) begin
      last_edge[index] = $realtime;
      return;
    end
    edges++;
    if ($isunknown(level)) begin
      unknown_edges++;
      if (unknown_edges <= 10)
        $display("SWITCH [%0t] %s is %b", $time, probe_name[index], level);
      return;
    end
    phase = $realtime - last_edge[index];
    last_edge[index] = $realtime;
    if (level == 1'b0) begin
      if (phase < shortest_high[index][direction])
        shortest_high[index][direction] = phase;
    end else begin
      if (phase < shortest_low[index][direction])
        shortest_low[index][direction] = phase;
    end
    if (phase < min_phase) begin
      short_phases++;
      if (short_phases <= 10)
        $display("SWITCH [%0t] %s %s phase of %0.3f ns", $time, probe_name[index], level ? "low" : "high", phase);
    end
  endfunction

  for (genvar index = 0; index < PROBES; index++) begin : gen_watch
    always @(probe[index])
      watch(index, probe[index]);
  end

  int switches = 200;
  int limit_ns = 20000;
  int completed [2] = '{0, 0};
  int hung = 0;
  realtime longest [2] = '{0.0, 0.0};

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // true once the live select and both leg enables agree with the request
  task automatic wait_switch(bit select, realtime limit, output bit done);
    logic [31:0] status;
    realtime start = $realtime;
    done = 0;
    while ($realtime - start < limit) begin
      ring.read(CLK_STATUS, status);
      if (status[1] === 1'b0 && status[0] === select && status[2] === !select && status[3] === select) begin
        done = 1;
        return;
      end
    end
  endtask

  logic [31:0] lfsr = 32'h5EED;

  function automatic int random_cycles(int most);
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return int'(lfsr[15:0]) % (most + 1);
  endfunction

  initial begin
    bit done;
    bit select;
    logic [31:0] value;
    realtime start;
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("min_phase=%f", min_phase));
    void'($value$plusargs("limit_ns=%d", limit_ns));
    void'($value$plusargs("seed=%h", lfsr));
    void'($value$plusargs("period_w=%f", period_w));
    u_clk_w.period = period_w;
    u_clk_n.period = 25.0;
    u_clk_fec.period = 11.111;
    u_clk_ring.period = 40.0;

    // power-up order of the interface description
    #200;
    clk_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fec_rst_n = 1'b1;
    #400;
    wait_switch(1'b0, 20000.0, done);
    if (!done)
      fail("the W leg did not open after clk_rst_n");
    core_rst_n = 1'b1;
    ring_cycles(8);
    armed = 1;
    ring.core_write(CTRL, 32'd1);
    ring_cycles(20);

    // Each switch is one of four kinds: a plain write, a write of the same
    // value again during the switch, or a write back to the old value and
    // then to the new one, at random points of the switch and back to back.
    select = 1'b0;
    for (int count = 0; count < 2 * switches; count++) begin
      select = !select;
      direction = select ? W_TO_N : N_TO_W;
      start = $realtime;
      ring.write(CLK_SEL, 32'(select));
      case (count % 4)
        1: begin
          ring_cycles(random_cycles(30));
          ring.write(CLK_SEL, 32'(select));
        end
        2: begin
          ring.write(CLK_SEL, 32'(!select));
          ring.write(CLK_SEL, 32'(select));
        end
        3: begin
          ring_cycles(random_cycles(40));
          ring.write(CLK_SEL, 32'(!select));
          ring_cycles(random_cycles(40));
          ring.write(CLK_SEL, 32'(select));
        end
        default: ;
      endcase
      wait_switch(select, real'(limit_ns), done);
      if (!done) begin
        hung++;
        fail($sformatf("switch %0d to %s not done within %0d ns", count, select ? "N" : "W", limit_ns));
        break;
      end
      completed[direction]++;
      if ($realtime - start > longest[direction])
        longest[direction] = $realtime - start;
      ring_cycles(random_cycles(20));
    end
    direction = STEADY;
    ring_cycles(20);
    armed = 0;

    for (int probe_index = 0; probe_index < PROBES; probe_index++)
      for (int bucket = 0; bucket < 3; bucket++)
        $display("SWITCH phase %s %s high %0.3f low %0.3f", probe_name[probe_index],
                 bucket == W_TO_N ? "w_to_n" : bucket == N_TO_W ? "n_to_w" : "steady",
                 shortest_high[probe_index][bucket], shortest_low[probe_index][bucket]);
    $display("SWITCH done w_to_n %0d n_to_w %0d longest %0.0f %0.0f ns edges %0d short %0d unknown %0d hung %0d errors %0d",
             completed[W_TO_N], completed[N_TO_W], longest[W_TO_N], longest[N_TO_W], edges, short_phases,
             unknown_edges, hung, errors);
    $finish;
  end

endmodule
