R25: release 1.2, every port behaves at each reset alone
========================================================

Cause
-----

A review of the port behaviour at resets in release 1.1 found four cases in
which a reset alone let a port act while the logic behind it could not
(``doc/design_review.rst``, RR-1 to RR-4). ``clk_rst_n`` alone held the ring
node's word position at 0, so the node changed other nodes' packets, and in
mode N it returned the select to W, so the ports reopened on ``clk_w`` while
the neighbours stayed on ``clk_n``, with no way back to N while ``clk_w`` was
stopped. ``ring_rst_n`` alone cleared the mailbox command while the core
could still be sampling it. A core reset cleared the output words with their
strobes, so a receiver could take a partly cleared word. The 1.1 bench
asserted each reset at one phase and kept ring traffic away from
``clk_rst_n``, so it saw none of this.

Change
------

The RTL patch ``eco/eco2_rtl.patch``, applied after 1.1's, changes the ring
interface, the configuration link and the sweep:

* the word position, ``CLK_SEL`` and ``sel_live`` are reset by
  ``overlap_rst_n``, the OR of the synchronized ring and clock-select resets,
  so they run through either reset alone,
* while the clock-select reset holds both legs closed, ``sel_live`` takes
  ``CLK_SEL``, and ``PORT_HOLD`` is set, so the block restarts on its own
  clock with its ports quiet until the host's acknowledge,
* the mailbox command registers and ``cfg_addr``, ``cfg_data`` and
  ``nco_word`` have no reset.

The planned change was reviewed before the patch (RV-1 to RV-7 in the same
table). No finding called for another netlist change. The specification and
the interface description now give each reset alone, the overlap of the ring
and clock-select resets, the host's recovery sequence after ``clk_rst_n`` and
a power-up sequence that ends with an idle ring cycle and a ``PORT_HOLD``
write, and the 1.1 rule that stopped ring traffic around ``clk_rst_n`` is
withdrawn.

``flow/eco2.tcl`` makes the change on the routed 1.1 database by query. It
checks that the four flops are on the clock-select reset and ``PORT_HOLD`` on
the ring reset, adds the three gates beside them, and ties the reset pins of
the 105 flops that leave reset. Where every flop below a reset buffer leaves
reset, the buffer's input takes the tie and the branch keeps its cells and
wires, because tying the flops themselves would have left three 1.1 buffers
driving nothing. Fill within 15 µm of the new cells is taken out and every
other cell is locked for legalization. The 39 nets whose pins changed are
routed again, with every other net set ``FIXED`` for the route and
``ROUTED`` after it.

::

  layout: u_ring_if.overlap_rst_gate (or2_1) drives RESET_B of {u_ring_if.position_reg\[0\]$_DFF_PP0_} {u_ring_if.position_reg\[1\]$_DFF_PP0_} {u_ring_if.sel_reg$_DFFE_PP0P_} {u_ring_if.sel_live_reg$_DFFE_PP0P_}
  layout: u_ring_if.sel_live_reset_mux (mux2_1) ahead of u_ring_if.sel_live_reg$_DFFE_PP0P_/D
  layout: u_ring_if.hold_set_gate (or2b_1) ahead of u_ring_if.hold_reg$_DFFE_PP0P_/D
  layout: eco2_tie_0 (conb_1) ties the input of core_reset_tree_0_12619096 (sky130_fd_sc_hd__clkbuf_4), whose branch holds 9 released flops
  layout: 105 flops taken out of reset, 88 of them at their pins, by 9 tie cells
  layout: 54758 untouched nets held
  layout: 39 nets routed again
  layout: router violations 0 after fill
  layout: antenna violations 0 after fill
  layout: 12 cells added, 0 resized, 0 moved, 0 removed
  compare_wiring: 39 nets listed as changed, 39 of them differ from the start; 54758 other nets have the start's pins and wiring

The goals of ``signoff/clinker_acq_eco2.toml`` follow from this: three
gates and nine tie cells make 12 added cells, and 39 nets are rerouted, the
outputs of the three gates, the nine tie nets, the two reset branches at the
new OR, the old ``D`` nets of ``sel_live`` and ``PORT_HOLD``, the output of
``CLK_SEL``, which now also feeds the mux, and the 22 reset branches that
lose released flops or a branch top. No cell is moved, removed or resized.
The tie count depends on the grouping (one tie cell for the flops within
80 µm of a group's first flop), which keeps each tie net short.

Release 1.1 spliced the start's wiring back into a DEF, because on the 1.0
database the router redid ten untouched soft-bus feed nets. A trial route on
the 1.1 database showed the cause: the 1.0 database still carries the route
stage's layer and length settings on the soft-bus nets, and the 1.1
database, read back from a DEF, does not. The same trial showed that the
router moves an untouched wire aside for a new route (one net beside a test
gate) unless that wire is ``FIXED``, and that with every untouched net
``FIXED`` it keeps them all, on either database. The 1.2 ECO therefore needs
no splice. ``scripts/compare_wiring.py`` checks the result net by net and
fails when a changed net is left off its list (``make eco2-wiring-case``).

The first run left the new cells and the new fill off the supplies, because a
database read from a DEF holds no global connection rules. The sign-off IR
check found it (``the current of FILLER_243_3774 ... cannot be counted, since
their supply pins are on no supply net``). The script now sets the rules of
the power-grid stage and fails on any supply pin without a net, which it did
on that layout (``1832 supply pins on no supply net``).

Bench
-----

The bench patch ``eco/eco2_bench.patch`` adds the new checks to the runs that
hold the 1.1 reset checks, so the bench keeps the twelve runs that the
sign-off command allows, each new part starting from its own power-up:

* ``test=resets`` (mode W): ``clk_rst_n`` alone held across bursts of
  packets to this node and to others, asserted and released at each word
  position, with every word at the ring output checked, a power-up with
  ``ring_rst_n`` released first, and ``core_rst_n`` at five phases of the
  demodulator's clock while a load or a word is on offer,
* ``test=resets_n`` (mode N): ``clk_rst_n`` alone in mid-traffic with
  ``clk_w`` running and with it stopped, and with ``CLK_SEL`` written during
  the reset, counting every transfer on the neighbours' own clocks until the
  acknowledge and checking that the block comes back on ``clk_n`` and
  acquires there,
* ``test=mailbox``: ``ring_rst_n`` alone at 24 points of a mailbox write or
  read in each mode, and ``clk_rst_n`` during a read,
* ``test=backpressure``: ``clk_rst_n`` at five phases of the receiver's clock.

The 1.1 checks of ``clk_rst_n`` in mid-traffic now follow
the recovery sequence and sweep the reset over several phases of the
neighbour's clock, and every case makes an access at the first point that the
interface allows after the release. ``make eco2-bench-1.1`` runs the 1.2 bench
on the 1.1 RTL and checks that each new check fails there with its own
message:

::

  ERROR clock reset in mode W with a word on offer, phase 0/3: PORT_HOLD, CLK_SEL, CLK_STATUS and CORE_CMD while clk_rst_n is asserted returned ...
  ERROR PORT_HOLD 0x00000000 at power-up with ring_rst_n released before clk_rst_n
  ERROR clock reset ring burst 0 (asserted at word 0 of a packet for node 3, released at word 0): word 7 (packet 2) at the ring output 0x8106, expected 0x0106, sent 0x0106
  ERROR core_rst_n asserted 1.59 ns after the edge that launched nco_load: nco_word 0x000000 in reset, 0x107000 before it (nco_word has no reset)
  ERROR clock reset in mode N with clk_w running: the block did not come back on clk_n after clk_rst_n, CLK_STATUS 0x04
  ERROR clock reset in mode N with clk_w stopped: the block did not come back on clk_n after clk_rst_n, CLK_STATUS 0x32
  ERROR clock reset with CLK_SEL written to clk_n while clk_w is stopped: CLK_SEL 0x00000000 after a write of 1 while clk_rst_n is asserted
  ERROR clk_rst_n asserted 1.59 ns after the edge that launched nco_load: nco_word 0x000000 in reset, 0x107000 before it (nco_word has no reset)
  ERROR ring reset 160 ns after the header of a write of DWELL in mode N: the write of 0x00130021 to DWELL was not performed (reads 0x00210110, was 0x00210110), though the reset fell 60.000 ns after the ring edge that took the CORE_CMD's last word, beyond the 55.000 ns bound
  bench_runs: PASS: 12 runs as expected, 4 of them failing

The same script fails when given the 1.2 sources instead
(``bench_runs: FAIL: 4 of 12 runs not as expected``). The twelve runs take
32 s of simulation together, against the sign-off command's 40 s.

On the 1.2 RTL every run passes, and the same bench passes on the ECO
netlist in the sign-off command's gate-level runs. A zero-delay simulation
clears every flop of a reset at once, so the failing cases of RR-3 and RR-4,
which need skew on the reset tree, show on 1.1 only through what the 1.2
specification adds: a mailbox access is performed for certain once the core
has sampled its request (which 1.1 misses at one point of the sweep, 160 ns
in mode N), and the output words keep their values in reset. Two mutants of
the 1.2 draw in control logic gained checks: a late acknowledge after a
clock reset must still refuse a command (``test=mailbox``), and held
spectrum reads between frame polls (``test=workload``), which catch the
held-bank mutant only because one read falls in one of the fourteen cycles
in which it acts.

Sign-off
--------

The first whole run of ``make eco2-signoff SIGNOFF_FLAGS=--release`` failed
one goal: ``bench_frame_cycles: 8193 (at most 8192)``. A bench change made
for a mutant had put held-bank readbacks into the workload run, whose
frame-period figure is taken from the bracket of its ``FRAME_COUNT`` polls,
and the readbacks moved the polls. The workload run now measures as in 1.1,
and the readbacks have a pass of their own in ``test=rates_w``. The release
run was then made in a fresh clone of commit 56e504a with an empty build
folder, so make built the 1.0 block, the 1.1 ECO and the 1.2 ECO from the
sources. The three layouts came out identical to those of the working build,
DEF for DEF, as did the 1.2 timing models.

::

  PASS  equiv        6 of 6 items passed, 155 s
  PASS  frozen       6 of 6 items passed, 285 s
  PASS  bench        19 of 19 items passed, 325 s
  PASS  lvs          11 of 11 items passed, 942 s
  PASS  gatesim      24 of 24 items passed, 1004 s
  PASS  mutants      2 of 2 items passed, 1275 s
  PASS  drc          3 of 3 items passed, 1674 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_frame_cycles=8192 bench_retune_cycles=8 synth_cells=38130 ... setup_slack_ns=0.43277 hold_slack_ns=0.050905 timed_endpoints=48867
  SIGNOFF PASS clinker_acq_eco2: 32 passed; not applicable: levels, faults

The frozen figures were 12 cells added, 0 removed, moved or resized, and 39
nets rerouted, with the ports, clock trees, placement, pins, pin order and
outline unchanged. In the same session ``make eco1-signoff
SIGNOFF_FLAGS=--release`` gave ``SIGNOFF PASS clinker_acq_eco1: 32 passed;
not applicable: levels, faults`` and ``make signoff SIGNOFF_FLAGS=--release``
gave ``SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels,
faults``, each followed by its own checks, all passing.

The own checks of ``make eco2-own-checks`` on the 1.2 database:

::

  four_state: PASS: 18621 samples of the control outputs, none unknown
  bench_runs: PASS: 12 runs as expected, 4 of them failing
  compare_wiring: net _33504_ changed but is not listed as changed
  scan_shift: PASS: 8 chains, 5732 flops
  ss_100C_1v60  w_to_n         200     6.277    6.421      6.174     6.429
  switch_test: PASS: no core clock phase under 6.0 ns at 2 corners
  func_w  ss_100C_1v60  core    5489  2.863  3.332  0.469  0.183  u_sequencer.sweep_first_reg\[3\]$_DFFE_PP0P_/CLK
  tree_measure: PASS: 3 modes at 3 corners
  tree_nets: 32 feed nets, worst slew 0.496 ns against the 0.5 ns limit, modes within 0.000 ns of each other
  gating_checks: PASS: 24 checks, none negative
  soft bus: 258 registers, unchanged
  model_check: PASS: 9 models

The proof of the ECO netlist against the synthesis of the RTL with both
patches (``make eco2-equivalence``, with ``scan_en`` held at 0) passed as
well. The ``compare_wiring`` line is the comparison's failing case, with the
first changed net left off its list. The model check, the pin order and the
abstract check each failed on their bad inputs as well.

CI
--

The CI script now also runs the lock, design, bench, coverage and mutant
checks of 1.2 and the 1.2 bench on the 1.1 RTL. Run one after the other on a
machine busy with two sign-off runs, the steps took 1,359 s, over the 20
minutes aimed at, so the function checks of the three releases now run side
by side with five threads each. A dry run of ``.ci/run`` from a fresh clone
of commit 1c4c206 with an empty ``HOME``, on the same busy machine, ended in
``10 passed, 0 failed`` after 720 s, of which the three function checks took
472 s together.

Before and after
----------------

Timing from the layout tool on extracted wires (kit RC rules, maximum at the
slow corner and minimum at the fast one), without the sign-off derates, in
each mode, beside the sign-off figures of the release runs.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (R24)
     - 1.2 (R25)
   * - cells, fill and taps aside
     - 52,164
     - 52,176
   * - nets
     - 54,785
     - 54,797
   * - setup func_w ss / ff (ns)
     - 0.289 / 4.849
     - 0.289 / 4.850
   * - setup func_n ss / ff (ns)
     - 3.554 / 5.121
     - 3.554 / 5.121
   * - setup shift ss / ff (ns)
     - 3.701 / 5.121
     - 3.701 / 5.121
   * - hold func_w ss / ff (ns)
     - 0.267 / 0.073
     - 0.267 / 0.073
   * - hold func_n ss / ff (ns)
     - 0.267 / 0.073
     - 0.267 / 0.073
   * - hold shift ss / ff (ns)
     - 0.318 / 0.072
     - 0.318 / 0.072
   * - worst ``clk_ring`` setup / hold, func_w ss (ns)
     - 16.118 / 0.715
     - 16.118 / 0.715
   * - sign-off setup, func_w ss, derated (ns)
     - +0.433
     - +0.433
   * - sign-off hold, ff (ns)
     - +0.051
     - +0.051
   * - timed endpoints
     - 49,182
     - 48,867
   * - cell area (µm²)
     - 501,412
     - 501,471
   * - power, workload (mW, estimate)
     - 112.25
     - 112.25
   * - core tree insertion func_w / func_n / shift, ss (ns)
     - 3.330 / 3.337 / 2.883
     - 3.332 / 3.339 / 2.884
   * - core tree skew, duty-cycle distortion, ss (ns)
     - 0.467, 0.183
     - 0.469, 0.183
   * - ``clk_fec`` insertion, skew, ss (ns)
     - 2.679, 0.049
     - 2.679, 0.049
   * - shortest core clock phase, 200-switch test (ns)
     - 6.174
     - 6.174
   * - router, antenna, DRC violations
     - 0, 0, 0
     - 0, 0, 0
   * - coverage, lines and branches
     - 99.3%, 99.4%
     - 99.3%, 99.4%
   * - mutants, all and control
     - 90% (27 of 30), 80% (16 of 20)
     - 87% (26 of 30), 90% (18 of 20)

The 315 fewer timed endpoints are the recovery and removal checks of the 105
flops that left reset. The tree's cells and wires are those of 1.1, and its
figures move by 2 ps because the extraction now sees the new wires beside
some tree nets. The worst ``clk_ring`` paths are those of 1.1, so every new
path into ``sel_live``, ``PORT_HOLD`` and the reset pins of the four flops
has at least 16.118 ns of setup slack at the slow corner.

Not checked
-----------

* No simulation with delays was run of the resets' arrival on their trees,
  so the skew that makes RR-3 and RR-4 fail on 1.1, the runt clock pulse
  that ``clk_rst_n`` can cut (RV-6) and a runt on ``overlap_rst_n`` (RV-7)
  were reasoned about but not simulated.
* The overlap of ``ring_rst_n`` and ``clk_rst_n`` is covered by rules, not by
  a bench run, apart from a power-up with ``ring_rst_n`` released first.
* The ring-word checks run in mode W only, and the receiver-phase checks of
  ``core_rst_n`` in mode W only.
* On 1.1 the mailbox part fails at one point of its sweep (160 ns in mode N),
  so a change of the part's timing could hide that failure.
* The bench reads ``STATUS`` under a quiet request only with ``CTRL.run`` at
  1; the interface now says that an idle sequencer stays idle then.
* The design review of the planned change did not read the testbench, the
  datapath units, the constraints or ``flow/eco2.tcl``.
