R32 to R39: release 3.0, the 94.5 MHz grade
============================================

R32 is the first whole sign-off of a 3.0 layout, R33 to R38 are the tree
attempts that followed it, and R39 is the release run from a fresh clone.
The RTL is that of 2.0: the 2.0 database timed at 10.582 ns failed only
arithmetic inside and between units (R29 to R31), and synthesis against the
new period closed it (R30), so the twiddle-ROM fallback of the review
(3R-4, 3R-5) was not taken.

R32: first sign-off of the 3.0 layout
-------------------------------------

The flow of commit d6e18cc (that of R30, with the 0.08 ns hold margin) built
the layout in 14 minutes at 8 threads; ``make signoff
SIGNOFF_FLAGS=--release`` then ran the whole sign-off and the own checks::

  SIGNOFF FAIL clinker_acq (not signed off): 28 passed; failed: clocks, electrical, record; not applicable: frozen, levels, faults
  fail slew/func_w/ss_100C_1v60: 8 pins over; worst gate_tree_fft_l1_0_inv/A 0.5991 ns (at most 0.5), gate_tree_fft_l1_1_inv/A 0.5853 ns (at most 0.5)
  fail slew/func_w/tt_025C_1v80: 150.58 ps (at most 150), u_score_table.best_valid$_DFFE_PP0P_/CLK; 19 of 6001 pins over

Slack passed in every mode and corner (setup +0.632 ns in ``func_w`` at ss,
hold +0.085 ns at ff), and so did the logic-power goal (34.263 mW against
34.95 mW). ``record`` failed because the figures of runs/signoff.csv were
still 2.0's. Two tree nets caused both failures:

- the FFT gate's one feed, which branches to its two part inverters, was
  routed round the FFT banks through the gap in the macro row (1,749 µm of
  wire for a 1,396 µm bounding box) and reached 0.60 ns at the part
  inverters; feeds of that length with one load stay near 0.41 ns;
- the score table's one node drove five leaves spread over 0.5 mm by 0.6 mm
  on both sides of the macro row (1,859 µm of default-width wire): 0.58 ns
  at the leaves, 150.58 ps at their registers at the typical corner, and
  0.237 ns of duty-cycle distortion at the score table's registers.

Own checks on R32: four-state, scan shift (8 chains, 5,733 flops), the
200-switch test at both grades (below), 228 gating checks, the soft-bus
registers, the pin order and LEF against 1.0, the gates' idle windows and
hold rule, and the power breakdown passed; the tree measurement failed
(duty-cycle distortion 0.237 ns against 0.208 ns) and so did the clock-net
slews (0.563 ns against 0.45 ns).

.. list-table:: 200-switch test on R32, shortest phase in ns (slow corner / fast corner)
   :header-rows: 1

   * - grade
     - limit
     - at the mux
     - at a sink
   * - 78.75 MHz, ``clk_w`` 12.698 ns
     - 6.0
     - 6.299 / 6.306
     - 6.179 / 6.272
   * - 94.5 MHz, ``clk_w`` 10.582 ns
     - 5.0
     - 5.241 / 5.248
     - 5.121 / 5.214

The grade's run with a 5.25 ns minimum phase failed, as it must
(``make switch-test-grade-case``: 5.121 ns at a sink at ss).

R33 to R38: the gate trees
--------------------------

Each attempt changed the tree script (``flow/core_tree.tcl``) or the routing
rule of the tree nets (``flow/route.tcl``) and was judged on the routed
block by the own tree checks and, for R36 and R38, by the sign-off command's
``electrical``, ``clocks`` and ``slack`` checks alone.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - run
     - change
     - result
   * - R33
     - a repeater on every gate feed whose branches add up to over 1.85 mm
     - repeaters also on the registers' and the sequencer's feeds;
       insertion 3.79 ns, and the ECO stage stopped at -0.788 ns of setup
       slack in ``func_w``
   * - R34
     - a first inverter for each part of every two-part gate; a node drives
       at most four leaves
     - the gate outputs of the four two-part gates at 0.40 ns, duty-cycle
       distortion 0.296 ns (sequencer), 0.287 ns (registers), 0.268 ns
       (FFT); the sweep's part inverter, now with five nodes, at 0.502 ns
   * - R35
     - only the FFT splits, its first inverters at most ``clkinv_8``; a
       five-leaf node splits only over 1.5 mm of star wire
     - distortion 0.199 ns, but the FFT's second knob moved the balance
       quantile and the target from 3.36 to 3.49 ns: insertion 3.518 ns in
       ``func_n``; FFT feed 0.465 ns
   * - R36
     - a gate counts once in the balance quantile; the FFT's part inverters
       move 25% toward the gate
     - tree measurement passed (insertion 3.436 ns, skew 0.461 ns,
       distortion 0.199 ns); sign-off: the score table's part net, now
       feeding two nodes, detoured round the macro row on default width
       (1,861 µm): 0.5385 ns at a node; setup +0.626 ns, hold +0.087 ns
   * - R37
     - the wide rule on every part net of the gate trees
     - the wide nets crowded the gap in the macro row: the sequencer's
       feed 1,914 µm at 0.561 ns, the registers' 0.554 ns; reverted
   * - R38
     - the wide rule only on a net that feeds nodes split for their spread
     - tree measurement passed (insertion 3.440 / 3.456 / 2.995 ns, skew
       0.456 ns, distortion 0.199 / 0.200 / 0.182 ns in ``func_w`` /
       ``func_n`` / ``shift`` at ss); sign-off: one pin over,
       ``gate_tree_fft_l1_1_inv/A`` at 0.5073 ns against 0.5 ns; clocks
       passed; setup +0.947 ns, hold +0.077 ns; the own clock-net check's
       worst net is the FFT's second feed at 0.491 ns against 0.45 ns

R38 is the layout of the release. Its one remaining slew, on the FFT's
second feed (a ``clkinv_8`` over 1,403 µm through the gap in the macro row,
with jogs down to met2 where the gap is crowded), is listed in
signoff/pending. What limits it is the place of the FFT's registers south of
the macro row and the one gap through which every gate feed to the south
half runs; a stronger first inverter on that feed would load the FFT gate
beyond one ``clkinv_16`` and raise the duty-cycle distortion, as in R34.

Paths of 3.0 as built
---------------------

No setup endpoint fails in any mode at either corner. The worst setup paths
of ``func_w`` at ss, by class, from sign-off's setup report of R38 (the
reports list the worst paths of each group):

.. list-table::
   :header-rows: 1

   * - class
     - worst (ns)
     - path
   * - inside a unit
     - +0.947
     - ``u_fft.diff_q[14]`` to ``u_fft.partial_ri[24]``
   * - between units
     - +1.048
     - ``u_sweep.symbol_q[1]`` to ``gen_lane[3].u_lock_lane.imag_sin[14]``
   * - clock-gate enables
     - +1.052
     - ``u_core_reset_sync.stage2_reg`` to the CIC comb gate
   * - inside a lane
     - +1.067
     - ``gen_lane[1]`` rotation to square
   * - bounded crossings
     - +1.629
     - ``u_ring_if.mbx_addr_reg[0]`` to ``u_regs.rdata_reg[21]`` (10.582 ns bound)
   * - recovery
     - +2.411
     - core reset synchronizer to the lanes' stage valids

The classes are those of the 2.0 table at 10.582 ns (R29 to R31), where
inside units had 584 failing endpoints (worst -1.248 ns) and between units
145 (-1.289 ns). ``scripts/path_table.tcl`` was run on the R38 database with
the sign-off parasitics and a slack bound of 5 ns and listed no endpoint;
that disagrees with the sign-off report and was not resolved, so the table
above is read from the sign-off report.

Worst hold paths
----------------

At the fast corner the worst hold path of ``func_w`` and ``func_n`` is the
soft-bus input ``soft_in_data[104]`` into its stage-1 register (+0.081 ns),
then bits 67, 23 and 45, limited by the port's minimum input delay against
the stage-1 registers' clock. In ``shift`` it is ``u_regs.rdata_reg[20]``
into ``u_ring_if.core_rdata_reg[20]`` (+0.077 ns), where ``scan_clk`` clocks
both registers and the two trees meet. Every mode keeps the 0.05 ns target;
the ECO stage mended 171 endpoints with its 0.08 ns margin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (R28, 12.698 ns)
     - 3.0 (R38, 10.582 ns)
   * - synthesized cells
     - 38,771
     - 41,618
   * - registers (registers added)
     - 6,001
     - 6,001 (none)
   * - components in the DEF
     - 308,516
     - 314,438
   * - nets in the DEF
     - 56,520
     - 60,613
   * - cell area (µm²)
     - 516,963
     - 530,341
   * - wire length (mm)
     - 2,743
     - 2,821
   * - setup slack ss, func_w / func_n / shift (ns)
     - +0.764 / +3.834 / +3.930
     - +0.947 / +4.039 / +4.007
   * - setup slack ff, func_w / func_n / shift (ns)
     - +4.739 / +5.163 / +5.163
     - +3.802 / +5.245 / +5.245
   * - hold slack ff, func_w / func_n / shift (ns)
     - +0.026 / +0.026 / +0.026
     - +0.081 / +0.081 / +0.077
   * - hold slack ss, func_w / shift (ns)
     - +0.223 / +0.223
     - +0.398 / +0.426
   * - core insertion func_w / func_n / shift (ns)
     - 3.427 / 3.438 / 2.994
     - 3.440 / 3.456 / 2.995
   * - core skew (ns)
     - 0.460
     - 0.456
   * - duty-cycle distortion, ss (ns)
     - 0.187
     - 0.200
   * - ``clk_fec`` insertion, skew (ns)
     - 2.683, 0.072
     - 2.702, 0.131
   * - worst clock-net transition at ss (ns)
     - 0.440, core registers' gate feed
     - 0.491 (own check), 0.507 (sign-off), the FFT gate's second feed
   * - mux output transition at ss (ns)
     - 0.42
     - 0.40
   * - worst gating-check slack (ns)
     - 228 met; mux legs' worst hold 0.203
     - 228 met; 0.183 (mux leg hold, ff); datapath gates 1.019; lane gates 1.130 (hold, ff), 1.788 (setup, ss)
   * - logic power (mW), workload
     - 30.061 (78.75 MHz); 33.294 (94.5 MHz, R31)
     - 34.444 (94.5 MHz)
   * - clock / registers / logic / leakage (mW)
     - 6.497 / 9.326 / 14.238 / 0.117 (78.75 MHz); 7.470 / 10.639 / 15.186 / 0.117 (94.5 MHz)
     - 7.690 / 10.581 / 16.172 / 0.117

The power figures rest on the SRAMs' typical-only views and are estimates.
The 2.0 database at 94.5 MHz (R31) and 3.0 differ by 1.150 mW (3.5%), most
of it in the combinational class (+0.986 mW) from the cells that synthesis
added for the shorter period.

Places of the 17 gates
----------------------

All 17 gates stand in one cluster beside the clock mux output, x 1,383 to
1,472 µm and y 1,703 to 1,738 µm in the R38 layout (die 2,852.26 by
1,782.56 µm), in the three rows in which the tree script places them
(eight, eight and one). Their enable slacks are the gating checks of the
release run below. Lower-left corner of each gate (µm):

.. list-table::
   :header-rows: 1

   * - gate
     - x
     - y
   * - ``gen_lane[0].u_lock_lane.u_clock_gate``
     - 1,383.22
     - 1,729.92
   * - ``gen_lane[1].u_lock_lane.u_clock_gate``
     - 1,393.34
     - 1,735.36
   * - ``gen_lane[2].u_lock_lane.u_clock_gate``
     - 1,401.62
     - 1,735.36
   * - ``gen_lane[3].u_lock_lane.u_clock_gate``
     - 1,428.30
     - 1,727.20
   * - ``u_averager.u_clock_gate``
     - 1,439.34
     - 1,735.36
   * - ``u_cfg_link.u_clock_gate``
     - 1,453.60
     - 1,729.92
   * - ``u_cic.u_clock_gate``
     - 1,466.94
     - 1,735.36
   * - ``u_cic.u_clock_gate_comb``
     - 1,473.84
     - 1,724.48
   * - ``u_envelope.u_clock_gate``
     - 1,384.60
     - 1,719.04
   * - ``u_fft.u_clock_gate``
     - 1,397.02
     - 1,716.32
   * - ``u_frame_writer.u_clock_gate``
     - 1,410.36
     - 1,719.04
   * - ``u_peak_search.u_clock_gate``
     - 1,424.16
     - 1,721.76
   * - ``u_reconfig.u_clock_gate``
     - 1,438.42
     - 1,716.32
   * - ``u_regs.u_clock_gate``
     - 1,446.24
     - 1,719.04
   * - ``u_score_table.u_clock_gate``
     - 1,456.82
     - 1,724.48
   * - ``u_sequencer.u_clock_gate``
     - 1,472.00
     - 1,719.04
   * - ``u_sweep.u_clock_gate``
     - 1,385.06
     - 1,702.72

R39: release run
----------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of fb6275d with an
empty build folder rebuilt the block from the RTL, wrote the views and ran
the whole sign-off in about 100 minutes, beside a CI dry run::

  PASS  rebuilt      11 of 11 items passed, 20 s
  FAIL  electrical   25 of 28 items passed, 699 s
        fail slew/func_w/ss_100C_1v60: 1 pins over; worst gate_tree_fft_l1_1_inv/A 0.5073 ns (at most 0.5) [open: ...]
  PASS  slack        72 of 72 items passed, 708 s
  PASS  clocks       30 of 30 items passed, 1644 s
  PASS  lvs          11 of 11 items passed, 1665 s
  PASS  mutants      2 of 2 items passed, 2590 s
  PASS  drc          3 of 3 items passed, 3208 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL clinker_acq (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

The release bars count the pending row as a failure, so 3.0 is not signed
off. Every figure equals R38's: setup +0.947 ns (``func_w``, ss), hold
+0.077 ns (ff), 41,618 synthesized cells, 530,341 µm² of cells, 2,821 mm of
wire, logic power 34.444 mW against the 34.95 mW goal (``power_mw``
108.049 mW, estimate), IR drop 0.0589% (1.06 mV, estimate), 0 DRC
violations, LVS clean, coverage 99.3% of lines and 99.4% of branches,
mutants 90% (27 of 30) and 85% in control (17 of 20). The three surviving
mutants are those of 2.0.

The own checks were run on the R38 layout (``make -k own-checks`` in the
working clone), which the release run rebuilt unchanged::

  four_state: PASS: 18621 samples of the control outputs, none unknown
  scan_shift: PASS: 8 chains, 5733 flops
  switch_test: PASS: clk_w 12.698 ns, no core clock phase under 6.0 ns at 2 corners
  switch_test: PASS: clk_w 10.582 ns, no core clock phase under 5.0 ns at 2 corners
  tree_measure: PASS: 3 modes at 3 corners
  gating_checks: PASS: 228 checks, none negative (24 of the mux legs, 204 of 17 datapath gates)
  model_check: PASS: 9 models
  lef: 4026 lines equal, 2841 and 2820 antenna lines left out
  gate_activity: PASS: 104 gate windows, 19 gates
  last_step: 19 gates, 17 with registers, 4846 registers behind gates, 0 hold events, PASS
  tree_nets: FAIL: clock net slew over 0.450 ns: func_w gate_tree_fft_l0_1_clock 0.491 ns, ...

Each failing case failed for its own reason. The release run's own checks,
which followed its sign-off, gave the same lines for the four-state check,
scan shift, the switch test at both grades (and its 5.25 ns case: 5.102 ns
at a sink), the tree measurement, the gating checks, the model check, the
LEF, the clock-net check (0.491 ns) and the gates' idle windows and hold
rule on the workload. Its hold rule on the 12 bench runs and the power
breakdown by unit were still running when this record was written; the
working clone's power breakdown failed for want of the whole run's power
report. The breakdown of 3.0's power by unit is therefore not given here.

The 200-switch test of R38, shortest phases in ns (slow corner; the fast
corner is longer):

.. list-table::
   :header-rows: 1

   * - grade
     - at the mux, high / low
     - at a sink, high / low
   * - 78.75 MHz (6.0 ns limit)
     - 6.295 / 6.403
     - 6.160 / 6.437
   * - 94.5 MHz (5.0 ns limit)
     - 5.237 / 5.345
     - 5.102 / 5.379

Unchecked
---------

The breakdown of 3.0's power by unit was not read. The path table script
listed no endpoint on the 3.0 database, which disagrees with the sign-off
report (see above). The gap between the flow's hold timing and sign-off was
not measured by path class. No pulse-width report at 78.75 MHz was run. The
hold rule compares D and Q in four states, the enable cones are not observed
by scan test, and the power, IR and SRAM path figures rest on the SRAMs'
typical-only views, as in 2.0.
