R46 to R50: the logic power of release 3.0
===========================================

The release run R45 failed its goals item on the logic power alone:
35.115 mW on the 94.5 MHz workload against the goal of 34.95 mW (105% of
2.0's 33.294 mW, R31; estimate). R43 and R44 were the first two attempts.
R46 to R48 are three more, each from R42's database at the stage that it
changes; R48 is taken. R49 is the whole sign-off of R48's layout with
``--record``, and R50 the release run from a fresh clone.

The cause
---------

R42's clock tree takes 7.50 mW as R38's did, and the difference lies in
the repeaters of the 129 soft-bus runs (stage 1 register to stage 2
register on ``clk_fec``, over 4 ns of setup slack). Summed from the
sign-off's per-instance power report (``power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - layout
     - repeaters
     - ``clkbuf_16``
     - ``buf_12``
     - ``inv_8``
     - power (mW)
   * - R38
     - 860
     - 128
     - 113
     - 505
     - 7.912
   * - R42
     - 838
     - 173
     - 141
     - 310
     - 8.522

The setup repair before detailed routing reports why: it resized 17,838
cells at the tree stage (13,699 up) and 3,944 on global routes, and says
that before detailed routing all cells are sized together, for slack and
area, most of them on paths that met. The soft-bus repeaters are among
them. Their wires are the same whatever drives them: of R42's 8.52 mW,
internal power is 1.80 mW and the rest is the switching of the runs' wires
and pins, so a smaller repeater saves its internal power and the load of its
input pin, not its wire's.

R46: repair of failing paths alone
----------------------------------

The setup repairs of the tree stage and the route stage limited to the
cells of failing paths (an option of the layout tool's repair, named in
``tools/README.rst``, Repair options tried for 3.0). At the tree stage the
repair changed no cell and left -0.880 ns at the sequencer gate's enable;
on global routes -1.335 ns; the ECO stage failed on -0.531 ns in
``func_w`` at the slow corner (``u_fft.twiddle_re[14]``). The whole-design
sizing is what closes the period, so this was not taken.

R47: slack given for area and power
-----------------------------------

An optimization setting of the layout tool (``tools/README.rst``, Repair
options tried for 3.0) before the setup repairs of the
tree and route stages, so that setup repair gives slack beyond its target
for area and power. Partial sign-off (power, goals, electrical, slack): logic power
34.376 mW, setup +0.327 ns (``func_w``, ss), hold +0.069 ns (ff), but
electrical failed on one clock pin, ``gate_tree_peak_search_repeater_buf/A``
at 0.5059 ns at ss. The clock tree was R42's, but the resized cells changed
the routes around it: the peak search gate's feed
(``gate_tree_peak_search_l0_0_clock``) took 1,553 µm with 230 µm of met1
and 521 µm of met2, where R42's took 1,194 µm on met3 and met4 with 43 µm
of met2. It found no met3 track north of the soft-bus band for its 300 µm
run east to the repeater, went down the channel on met2 and ran east on
met1 inside the band. Not taken: the gain rests on a change of every
stage from the tree on, and the clock routes follow it.

R48: soft-bus repeaters sized down on the routed block
------------------------------------------------------

The finish stage (``flow/finish.tcl``, ``flow/power_eco.tcl``) now sizes
the soft-bus repeaters down on R42's routed block before the fill, and
nothing else changes. On wires extracted with the kit's maximum RC rules at
the slow corner, each repeater of the 129 runs is taken one size down at a
time (down to a drive of 4: ``clkbuf_16`` to ``clkbuf_8``, ``buf_12`` to
``buf_8``, ``inv_8`` to ``inv_6`` and so on), and a change is kept only
while every pin of its run stays within 0.4 ns and the repeater keeps 1 ns
of setup slack. The changed nets are routed again on met3; a run whose new
routes take it over 0.4 ns gets its first sizes back, for up to three
rounds, and the stage fails if a run is then over 0.42 ns
(``make power-eco-case`` shows that bound failing on 0.1 ns).

The bounds come from R42: read on its routed block, the worst soft-bus pin
was 0.406 ns on these rules and 0.439 ns on the sign-off parasitics, and
over the 318 pins above 0.25 ns the sign-off slew was at most 9% higher
(median 3.5%). 0.42 ns on the rules is thus about 0.46 ns at sign-off.

.. code-block:: text

   layout: 129 soft-bus runs with 838 repeaters
   layout: worst slew on the soft-bus runs 0.400 ns before
   layout: pass 1: 532 repeaters one size down, 168 kept their size
   layout: pass 2: 396 repeaters one size down, 246 kept their size
   layout: pass 3: 55 repeaters one size down, 330 kept their size
   layout: pass 4: 8 repeaters one size down, 322 kept their size
   layout: 532 soft-bus repeaters sized down, 685 nets routed again
   layout: round 1: 28 soft-bus runs over 0.400 ns on the new routes
   layout: round 2: 6 soft-bus runs over 0.400 ns on the new routes
   layout: round 3: 4 soft-bus runs over 0.400 ns on the new routes
   layout: 391 soft-bus repeaters stay sized down
   layout: worst slew on the soft-bus runs 0.416 ns (bound 0.420 ns)

The new routes were longer than the old on 28 runs, and rerouting moved
some neighbours too (runs that had not changed came over 0.4 ns in the
second round). The core tree's figures in the stage report are R42's to the
picosecond; ``clk_fec``'s insertion moved by 0.003 ns.

Partial sign-off of R48 (power, goals, electrical, slack):

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  power        7 of 7 items passed
   logic_power_mw pass 34.526 (at most 34.95)
   figures: power_mw=108.13 period_ns=10.582 setup_slack_ns=1.0587 hold_slack_ns=0.076604 logic_power_mw=34.526

The goals item's other three rows (bench cycle counts and die area) need
checks that this partial run leaves out. The repeaters of the runs take
8.017 mW (R42: 8.522 mW), the logic power falls by 0.589 mW, and the worst
soft-bus pin on the sign-off parasitics is
``u_soft_bus.stage2_data_reg[90]/D`` at 0.441 ns (R42: 0.439 ns).

R49: whole sign-off of R48's layout with ``--record``
-----------------------------------------------------

The committed flow of 169643e, run again in the working clone, wrote a
``final.def`` equal byte for byte to R48's; so did the build of the release
run's fresh clone (R50). ``make views`` wrote a LEF that differs from R42's
in antenna figures alone and nine Liberty models, which ``make views-update``
copied into ``views/``. The whole sign-off with ``--record``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  power        7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/logic_power_mw: nothing fails under the pending row clinker_acq:goals:logic_power_mw: remove the row
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL clinker_acq (not signed off): 29 passed; failed: goals; not applicable: frozen, levels, faults, record

Every goal passes (``logic_power_mw`` 34.526 at most 34.95, frame cycles
8,192, retune cycles 8, die area), and the goals item fails only on the
open row that no longer matches a failure, so ``signoff/pending`` was
emptied (d4e3941). Figures: setup +1.059 ns (``func_w``, ss), +3.424 and
+3.407 ns (``func_n``, ``shift``); hold +0.079, +0.079 and +0.077 ns at ff;
cell area 532,339 µm² (R42: 534,745); wire 2,854.7 mm; ``power_mw``
108.131 mW (estimate); IR drop 0.0589% on ``VGND`` and 0.048% on ``VPWR``
(estimate); DRC 0; LVS clean; coverage 99.3% of lines and 99.4% of
branches; mutants 90% (27 of 30) and 85% in control (17 of 20).

Power by class and unit (``make power-breakdown`` on R49's per-instance
report, equal to R48's): clock 7.672, sequential 10.623, combinational
16.231 and leakage 0.117 mW; the soft bus 10.808 mW, the CIC 6.701, the FFT
5.714, the seven SRAM wrappers 5.406 and the four lanes 2.163 mW. The
specification's Power section gives the whole table.

The hold rule on all 12 bench runs, which the release run R45 had not
finished, passed on R48's routed netlist (``make gate-hold-runs``, 4 minutes
45 seconds): 19 gates, 4,846 registers behind them, 0 hold events in each
run.

R50: release run
----------------

A fresh clone of e1dcfe1 with an empty build ran ``make final views``
(synthesis, the layout from the floorplan, the finish stage's sizing, the
hold ECO stage and the views); its ``final.def`` and the committed subset of
its views were equal byte for byte to R48's and R49's. The clone was then
brought to d4e3941, which adds the committed views, ``runs/signoff.csv`` of
R49 and the emptied ``signoff/pending``, none of them an input of a build
stage, and ``make signoff SIGNOFF_FLAGS=--release`` found the build up to
date and ran the whole sign-off under the release bars and the own checks:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 862 s
   PASS  slack        72 of 72 items passed, 864 s
   PASS  power        7 of 7 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 3314 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults

Own checks on the same build (excerpts of the log):

.. code-block:: text

   four_state: PASS: 18621 samples of the control outputs, none unknown
   scan_shift: PASS: 8 chains, 5733 flops
   switch_test: PASS: clk_w 12.698 ns, no core clock phase under 6.0 ns at 2 corners
   switch_test: PASS: clk_w 10.582 ns, no core clock phase under 5.0 ns at 2 corners
   tree_measure: PASS: 3 modes at 3 corners
   gating_checks: PASS: 228 checks, none negative (24 of the mux legs, 204 of 17 datapath gates)
   soft-bus slew of 9_final against a bound of 0.1 ns, which must fail:
   layout: error: soft-bus slew 0.419 ns over 0.100 ns
   model_check: PASS: 9 models
   lef: 4026 lines equal, 2841 and 2821 antenna lines left out
   tree_nets: PASS, every clock net at most 0.450 ns
   gate_activity: PASS: hold rule on 4846 registers
   gate_activity: PASS: 104 gate windows, 19 gates
   workload: 19 gates, 17 with registers, 4846 registers behind gates, 0 hold events, PASS
   (and the same for the other 11 bench runs)
   power_breakdown: sum of the report 52.131 mW, of the table 52.131 mW, logic 34.526 mW
   power_breakdown: PASS

Every failing case failed. Figures: core tree insertion 3.388, 3.403 and
2.944 ns at ss (``func_w``, ``func_n``, ``shift``), skew 0.428 ns,
duty-cycle distortion 0.174, 0.175 and 0.158 ns; ``clk_fec`` 2.627 ns,
skew 0.104 ns; worst clock net 0.437 ns (the sequencer gate's feed,
``gate_tree_sequencer_l0_0_clock``); shortest phase of the 200-switch test
6.178 ns at a sink and 6.296 ns at the mux at 78.75 MHz, 5.120 and 5.238 ns
at 94.5 MHz (slow corner); worst gating check 0.186 ns (mux leg hold, ff),
datapath gates 1.010 ns, lane gates 1.116 ns (hold, ff) and 1.584 ns
(setup, ss). The soft-bus slew reads 0.419 ns on the filled ``9_final``,
against 0.416 ns in the stage before the fill.

The CI dry run, from a fresh clone of d4e3941 with an empty ``HOME`` beside
the release run, ended in ``9 passed, 0 failed`` in 1,381 s.
