`timescale 1ns/1ps
module activity_probe;

  // last rising edge of the core clock, for the reset monitors below
  bit edge_sampled = 1'b0;
  realtime edge_time;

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

  // hold events by gate and by gated register
  localparam int HOLD_SHOWN = 20;
  longint hold_events [GATES];
  longint hold_loads [GATES];
  longint hold_resets [GATES];
  longint hold_edges = 0;
  longint glitches = 0;
  realtime last_rise = -1.0;
  longint flop_events [HOLD_FLOPS > 0 ? HOLD_FLOPS : 1];
  realtime flop_first [HOLD_FLOPS > 0 ? HOLD_FLOPS : 1];
  int shown = 0;

  for (genvar g = 0; g < GATES; g++) begin : gen_gate
    always @(posedge gate_clock[g])
      rises[g]++;
  end

  // D and Q as they stood just before the edge, since a gate that passes the
  // edge loads its registers in the same time step. A second rise in one time
  // step would be judged on the same sampled values, so it is counted and
  // fails the check instead.
  always @(posedge core_clock) begin
    if ($realtime == last_rise)
      glitches++;
    last_rise = $realtime;
    edge_sampled = 1'b1;
    edge_time = $realtime;
    sample_holds();
  end

  task automatic note_hold(int flop, int gate, logic next, logic state);
    hold_events[gate]++;
    if (flop_events[flop] == 0)
      flop_first[flop] = edge_time;
    flop_events[flop]++;
    if (shown < HOLD_SHOWN)
      $display("HOLD event %.3f %0d %b %b", edge_time, flop, next, state);
    shown++;
  endtask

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

    // The hold rule is judged on every edge, in and out of reset, since a
    // register in reset is left out by its own reset pin. The edge was
    // sampled at the rise before this fall, however long the clock stood
    // high or stopped.
    if (edge_sampled)
      judge_edge();
    edge_sampled = 1'b0;
    sampled = core_reset_n === 1'b1;
    last_window = window;
    for (int g = 0; g < GATES; g++)
      rises[g] = 0;
  end

  task automatic judge_edge();
    bit [GATES-1:0] gate_closed;
    for (int g = 0; g < GATES; g++)
      gate_closed[g] = rises[g] == 0;
    hold_edges++;
    check_holds(gate_closed);
  endtask

  final begin
    // a clock that stopped high still owes the check of its last edge
    if (edge_sampled)
      judge_edge();
    for (int w = 0; w < WINDOWS; w++)
      $display("ACTIVITY cycles %0d %0d", w, cycles[w]);
    for (int u = 0; u < UNITS; u++)
      for (int w = 0; w < WINDOWS; w++)
        $display("ACTIVITY unit %s %0d %0d", UNIT_NAMES[u], w, idle[u][w]);
    for (int g = 0; g < GATES; g++)
      for (int w = 0; w < WINDOWS; w++)
        $display("ACTIVITY gate %s %0d %0d", GATE_NAMES[g], w, closed[g][w]);
    $display("ACTIVITY done units %0d gates %0d", UNITS, GATES);
    for (int g = 0; g < GATES; g++)
      $display("HOLD gate %s %0d %0d %0d", GATE_NAMES[g], hold_events[g], hold_loads[g], hold_resets[g]);
    for (int f = 0; f < HOLD_FLOPS; f++)
      if (flop_events[f] != 0)
        $display("HOLD flop %0d %0d %.3f", f, flop_events[f], flop_first[f]);
    $display("HOLD edges %0d glitches %0d", hold_edges, glitches);
    $display("HOLD done flops %0d gates %0d", HOLD_FLOPS, GATES);
  end

endmodule
