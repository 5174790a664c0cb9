R26 to R28: release 2.0, clock gating for workload power
=========================================================

Release 2.0 is a new layout from the RTL with the function of release 1.2
and the clock gates of the specification's Clock gating section. R26 built
release 1.2 from its own commit, R27 was the first whole sign-off of the
2.0 working build, and R28 is the release run of 2.0 from a fresh clone.

R26: release 1.2 from its commit
--------------------------------

``make release RELEASE=1.2`` unpacked commit 9b5272e into
``build/release/1.2/source`` and ran its ``eco2-signoff`` target with the
release bars, which builds 1.0, applies the 1.1 and 1.2 ECOs, writes the
views and runs the sign-off of ``signoff/clinker_acq_eco2.toml`` and the
release's own checks. It took 3,189 s. The release's sources, flow and
configuration are those of its commit. No lock lies beside that folder, so
the lock check is not applicable::

  verdict: SIGNOFF PASS clinker_acq_eco2: 31 passed; not applicable: lock, levels, faults
  lock check: n/a | (the command found no lock folder beside the release folder, so nothing was compared; its message, which names that path, is shortened here)
  make status: 0

Its power report gives the breakdown that 2.0 is measured against: logic
power (``power_mw - macro_power_mw``) of 41.560 mW on the workload run, of
which the clock tree takes 10.222 mW, the registers 17.792 mW and the
logic 13.546 mW. The 2.0 goal is 80% of that, 33.24 mW.

Change
------

Thirteen clock gates were added in the RTL behind ``acq_clock_gate``, one
for each of the envelope, CIC (two groups), frame writer, FFT, averager, peak
search, reconfiguration unit, configuration link, sweep, score table,
sequencer and core registers. Each enable is the unit's busy state and every
event that must reach the unit on the next edge, so no cycle count changes
(``frame_cycles`` 8,192, ``retune_cycles`` 8). Data registers that are read
only with a valid flag load only with it. The review of the planned change
(CG-1 to CG-7 in ``doc/design_review.rst``) placed the gates in the tree,
kept the test enable at ``scan_en | test_mode`` as the release asks, and led
to the hold check of ``scripts/gate_activity.py``.

The core tree was built anew in ``flow/core_tree.tcl``. Gates beside their
units under the region roots and gates behind a buffer trunk at the mux came
to 3.6 to 4.0 ns of insertion in trials, because the gate and its long feed
cost more than the inverter pair that they replaced. A buffer on the long
feed of each gate brought the insertion to 3.42 ns but the duty-cycle
distortion to 0.31 ns, because a buffer's rise and fall delays under a long
wire add up along the path. The tree as built has buffer trunks for the
regions of ungated sinks, every gate on the mux output driving four
inverters, and an inverter on each long feed. The regions are found from the
macros and sinks, and the branches are balanced to the 75th percentile of
their medians, since the trial route misjudged the long feeds by up to
0.4 ns.

R27: first 2.0 sign-off
-----------------------

The whole sign-off of the working build at de4d06e failed three checks::

  SIGNOFF FAIL clinker_acq (not signed off): 28 passed; failed: electrical, rebuilt, record; not applicable: frozen, levels, faults
  fail slew/func_w/ss_100C_1v60: 38 pins over; worst u_soft_bus.stage1_data_reg[57]$_DFF_P_/D 0.8983 ns (at most 0.5), hold27847/X 0.8981 ns (at most 0.5)

The hold repair had put chains of ``clkbuf_1`` on the soft-bus inputs, whose
routes detour at the west edge, and their edges reached 0.9 ns at the slow
corner. Hold repair no longer uses ``clkbuf_1`` and ``buf_1``, and the slew
check then passed. The views were still those of 1.0, which ``make
views-update`` replaced, and the record was written again with ``--record``.
The logic power was already 30.058 mW. In the same build the sequencer's
gate tree reached 3.502 ns of insertion in ``func_n``, so gates with more
than four nodes now drive two part inverters (3.438 ns). The own gating
check failed the hold of the envelope gate's enable from ``smp_valid`` by
0.035 ns at ff, because it read the constraints before the tree was taken
as built and timed the port against an ideal clock. With the port budgets of
the built tree it passes with 1.083 ns.

R28: release run
----------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 6f78a28 with an
empty build folder rebuilt the block from the RTL, wrote the views, ran the
whole sign-off and then the own checks, in 57 minutes::

  PASS  rebuilt      11 of 11 items passed, 9 s
  PASS  electrical   28 of 28 items passed, 405 s
  PASS  slack        72 of 72 items passed, 407 s
  PASS  mutants      2 of 2 items passed, 1601 s
  PASS  drc          3 of 3 items passed, 1755 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults

The goals hold ``logic_power_mw`` at 30.061 mW against 33.24 mW. Coverage is
99.3% of lines and 99.4% of branches, the mutants 90% (27 of 30) and 85% in
control (17 of 20), the IR drop 0.0565% (1.02 mV), and DRC and LVS are
clean. Every own check passed::

  tree_measure: PASS: 3 modes at 3 corners
  tree_nets: PASS, every clock net at most 0.450 ns
  gating_checks: PASS: 228 checks, none negative (24 of the mux legs, 204 of 17 datapath gates)
  gate_activity: PASS: 104 gate windows, 19 gates
  last_step: 19 gates, 17 with registers, 4846 registers behind gates, 0 hold events, PASS
  switch_test: PASS: no core clock phase under 6.0 ns at 2 corners
  lef: 4026 lines equal, 2841 and 2882 antenna lines left out
  power_breakdown: PASS

with each failing case failing for its own reason. The layout of the clean
build equals that of the working build, whose record run wrote
``runs/signoff.csv``.

Power before and after
----------------------

.. list-table:: By class, workload run, typical corner (mW)
   :header-rows: 1

   * - figure
     - 1.2 (R26)
     - 2.0 (R28)
   * - ``power_mw``
     - 112.248
     - 100.751
   * - ``macro_power_mw``
     - 70.688
     - 70.691
   * - logic power
     - 41.560
     - 30.061
   * - ``clock_power_mw``
     - 10.222
     - 6.497
   * - ``sequential_power_mw``
     - 17.792
     - 9.326
   * - ``combinational_power_mw``
     - 13.546
     - 14.238
   * - ``leakage_power_mw``
     - 0.117
     - 0.117

The breakdown by unit (``make power-breakdown``) is in the specification's
Power section. The units that are gated and rest for most of the run lost
nearly all their power (peak search 1.901 to 0.016 mW, sequencer 2.491 to
0.180 mW, core registers 2.251 to 0.118 mW, averager 1.230 to 0.185 mW), the
FFT lost a quarter and the CIC an eighth. The soft bus (10.02 mW), the SRAM
wrappers (4.53 mW) and the lanes (1.79 mW) are now 54% of the logic power.
The combinational class rose by 0.7 mW with the load conditions of the data
registers. All power figures rest on the SRAMs' typical-only views and are
estimates.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (R26)
     - 2.0 (R28)
   * - synthesized cells
     - 38,130
     - 38,771
   * - logic cells after the layout
     - 37,715
     - 38,276
   * - components in the DEF
     - 307,719
     - 308,516
   * - nets in the DEF
     - 54,797
     - 56,520
   * - cell area (µm²)
     - 501,471
     - 516,963
   * - wire length (mm)
     - 2,623
     - 2,743
   * - setup slack ss, func_w / func_n / shift (ns)
     - +0.433 / +3.690 / +3.706
     - +0.764 / +3.834 / +3.930
   * - setup slack ff, func_w / func_n / shift (ns)
     - +4.844 / +5.122 / +5.122
     - +4.739 / +5.163 / +5.163
   * - hold slack ff, every mode (ns)
     - +0.051
     - +0.026
   * - hold slack ss, func_w / shift (ns)
     - +0.255 / +0.294
     - +0.223 / +0.223
   * - core insertion func_w / func_n / shift (ns)
     - 3.332 / 3.339 / 2.884
     - 3.427 / 3.438 / 2.994
   * - core skew (ns)
     - 0.469
     - 0.460
   * - duty-cycle distortion (ns)
     - 0.183
     - 0.187
   * - ``clk_fec`` insertion, skew (ns)
     - 2.679, 0.049
     - 2.683, 0.072
   * - worst clock-net transition at ss (ns)
     - 0.496, north trunk
     - 0.440, core registers' gate feed
   * - mux output transition at ss (ns)
     - 0.45
     - 0.42
   * - south trunks
     - 0.42, default rule
     - wide rule, with a repeater each
   * - shortest phase in 200 switches, sink / mux (ns)
     - 6.174 / 6.277
     - 6.180 / 6.298
   * - logic power (mW)
     - 41.560
     - 30.061

The 1.2 tree figures come from the R25 tree script on the same database.

Worst hold paths
----------------

At the fast corner the worst hold path of every mode is the soft-bus input
``soft_in_data[81]`` into its stage-1 register, at +0.026 ns, followed by
bits 84, 83 and 90. Its margin is set by the port's minimum input delay
against the stage-1 registers' clock, and the hold repair stops at its
0.03 ns margin in the flow's own timing, which reads these paths about
0.004 ns more optimistically than sign-off. The worst hold path inside the
core is +0.098 ns (``u_fft1.wdata_q[20]`` to ``u_fft.product_ir[18]``, on
``clk_w`` in ``func_w``, ``clk_n`` in ``func_n`` and ``scan_clk`` in
``shift``), the clock-mux synchronizers +0.071 ns (asynchronous group,
``func_w`` and ``func_n``) and +0.153 ns, and the ring +0.180 ns.

Unchecked
---------

The hold rule of the gates compares D and Q in four states, so a register
that is unknown on both sides is not checked until it loads. The enable cones
of the gates are not observed by scan test, because every gate is open in
capture. The runt clock pulse that ``clk_rst_n`` can cut and the reset-tree
skew cases of RR-3 and RR-4 were not simulated with delays. The power and IR
figures rest on the SRAMs' typical-only views.
