`timescale 1ns/1ps
module activity_probe;

  // unit registers, gate outputs, core clock, reset and sequencer state, as
  // found in the netlist
  `include "activity_nets.svh"

  // window 0 is the whole run, 1 to 8 the sequencer states, 9 an unknown state
  localparam int WINDOWS = 10;

  longint cycles [WINDOWS];
  longint idle [UNITS][WINDOWS];
  longint closed [GATES][WINDOWS];
  int rises [GATES];
  bit sampled = 1'b0;
  int last_window = WINDOWS - 1;

  for (genvar g = 0; g < GATES; g++) begin : gen_gate
    always @(posedge gate_clock[g])
      rises[g]++;
  end

  // Sample in mid-cycle, so that every register and gate output has settled
  // after the rising edge. A change seen here belongs to the state that the
  // sequencer held before that edge.
  always @(negedge core_clock) begin
    bit [UNITS-1:0] changed;
    int window;
    sample_units(changed);
    if ($isunknown(state) || state > 4'd7)
      window = WINDOWS - 1;
    else
      window = int'(state) + 1;
    if (sampled && core_reset_n === 1'b1) begin
      cycles[0]++;
      cycles[last_window]++;
      for (int u = 0; u < UNITS; u++)
        if (!changed[u]) begin
          idle[u][0]++;
          idle[u][last_window]++;
        end
      for (int g = 0; g < GATES; g++)
        if (rises[g] == 0) begin
          closed[g][0]++;
          closed[g][last_window]++;
        end
    end
    sampled = core_reset_n === 1'b1;
    last_window = window;
    for (int g = 0; g < GATES; g++)
      rises[g] = 0;
  end

  final begin
    for (int w = 0; w < WINDOWS; w++)
      $display("ACTIVITY cycles %0d %0d", w, cycles[w]);
    for (int u = 0; u < UNITS; u++)
      for (int w = 0; w < WINDOWS; w++)
        $display("ACTIVITY unit %s %0d %0d", UNIT_NAMES[u], w, idle[u][w]);
    for (int g = 0; g < GATES; g++)
      for (int w = 0; w < WINDOWS; w++)
        $display("ACTIVITY gate %s %0d %0d", GATE_NAMES[g], w, closed[g][w]);
    $display("ACTIVITY done units %0d gates %0d", UNITS, GATES);
  end

endmodule
