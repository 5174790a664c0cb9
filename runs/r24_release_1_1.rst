R24: release 1.1, the clock-select reset also resets the core
==============================================================

Cause
-----

In release 1.0 ``clk_rst_n`` reset only the clock mux and the clock select.
Asserted alone while a configuration word was on offer, it closed both mux
legs and stopped the core clock low with ``cfg_valid`` still high. The
demodulator keeps its own ``clk_w``, so it took the same word on every edge
until the core clock ran again, while the core counted one transfer, and an
``nco_load`` pulse was held high in the same way. The 1.0 bench asserted
``clk_rst_n`` alone only after a run had stopped, so it never saw this. The
review of the clock structure as built lists it as CR-1
(``doc/design_review.rst``).

Change
------

``clk_rst_n`` now also holds the core in reset. The RTL patch
``eco/eco1_rtl.patch`` resets the core's synchronizer with
``core_rst_n & clk_rst_n``, and in test mode the core reset still bypasses the
synchronizer and follows ``core_rst_n`` alone, so scan keeps sole control of
it. The bench patch ``eco/eco1_bench.patch`` adds a clock reset alone in
mid-traffic to ``test=resets`` (mode W) and ``test=resets_n`` (mode N), with a
word on offer and ``cfg_ready`` low, and with ``nco_load`` high. The sink and
the demodulator model count every word and load that they take on their own
clocks. ``make eco1-source`` applies both patches to a copy of the released
``rtl/`` and ``tb/``, which stay as released, so ``make signoff`` still builds
release 1.0.

``flow/eco1.tcl`` finds the change on the routed 1.0 database by query. It
follows the reset pins of the two ``u_core_reset_sync`` flops back through
buffers to the highest pin of each branch that serves the synchronizer alone,
which are the inputs of the two removal delay cells of the tree stage, checks
that the only other load of ``core_rst_n`` is the test-mode mux, and takes
the ``clk_rst_n`` net nearest to those pins. One ``and2_1``
(``core_reset_in_gate``) drives both delay cells. Fill within 20 µm of the
loads is taken out, every other cell is locked, the gate is legalized into a
free site 0.23 µm from the loads' centre, and the four nets at its pins are
routed again on an incremental global route. The router also redoes the
wiring of ten other nets on the soft-bus feeds at the west edge, which it
does on the 1.0 database with no change at all (seen in a trial run of the
router alone), so ``scripts/splice_def.py`` takes only the four nets from the
session and gives every other net its 1.0 wiring back. ``flow/eco1_check.tcl``
reads the spliced layout, checks placement, wiring, router DRC and antennas,
and writes the database. The splice fails when a net that changed its pins
is left off its list (``make eco1-splice-case``).

::

  layout: test-mode path of the core reset left on core_rst_n at {_34193_/A0 (sky130_fd_sc_hd__mux2_1)}
  layout: reset pin moved to the gate: core_rst_removal20000/A on net25073
  layout: reset pin moved to the gate: core_rst_removal20002/A on net15
  layout: core_reset_in_gate (and2_1): A net25068, B net25073, X core_reset_in_n
  layout: 4 nets routed again: net15 net25068 net25073 core_reset_in_n
  layout: 1 cells added (core_reset_in_gate (sky130_fd_sc_hd__and2_1)), 0 resized, 0 moved, 0 removed
  splice_def: 4 changed nets from the routed DEF, 54771 nets unchanged, 10 nets given back their start wiring
  layout: router violations 0 in the spliced layout
  layout: antenna violations 0 in the spliced layout

A first draft used an ``o21a`` gate with ``test_mode`` on its third input,
so that the synchronizer flops kept ``core_rst_n`` alone under scan. The only
``test_mode`` net of true polarity runs at the clock mux, 760 µm from the
loads, and the router then moved 15 nets. The gate without ``test_mode``
needs no wire to the mux, and the core reset under scan is the same, because
the core reset bypasses the synchronizer in test mode.

Bench
-----

On the 1.0 RTL the new runs fail (``make eco1-bench-1.0`` runs the 1.1
bench on the released RTL and checks that exactly these two runs fail, each
for its reason):

::

  ERROR clock reset in mode W with a word on offer: cfg_valid 1 nco_load 0 at the first falling edge after clk_rst_n fell
  ERROR cfg: word addr 0x00 data 0x00000001 taken twice, on two successive edges
  ERROR clock reset in mode W with a word on offer: the sink took 75 configuration words on its own clock from the fall of clk_rst_n until the core was ready again, 72 of them twice (the same address on successive edges)
  ERROR clock reset in mode W with a word on offer: CTRL 0x00000003 after clk_rst_n
  ERROR clock reset in mode W with nco_load high: cfg_valid 0 nco_load 1 at the first falling edge after clk_rst_n fell
  ERROR sweep: dwell 8 nco_word 0x107000, expected 0x108000
  bench_runs: PASS: 12 runs as expected, 2 of them failing

On the patched RTL every run passes, 129 checks in ``test=resets`` and 127 in
``test=resets_n``, and the same bench passes on the ECO netlist in the
sign-off command's gate-level runs. The script that runs the 1.1 bench on the
1.0 RTL was seen to fail when given the patched sources instead
(``bench_runs: FAIL: 2 of 12 runs not as expected``).

The first version of the new checks also read ring registers while
``clk_rst_n`` was asserted and sent a packet on the first ring edge after its
release, following a draft of the interface description. Both failed on the
1.0 and on the 1.1 RTL, because ``clk_rst_n`` holds the ring node's word
position, so the node takes every word for a header until it leaves reset.
That is the specified behaviour of both releases, and the interface
description and integration notes now state it: no packet may reach the
block while ``clk_rst_n`` is asserted or before the fourth ring edge after
its release. The bench now checks that a packet on that fourth edge is
served, and that a ``CORE_CMD`` there is refused with the error set.

Sign-off
--------

The first whole run of ``make eco1-signoff SIGNOFF_FLAGS=--release`` passed
every check but ``record``: the record run had left out the check that
measures ``timed_endpoints``, so a record run of the ``constrained`` check
added it, and the whole run was repeated. In the same session the 1.0
configuration was run whole with the release bars on the 1.0 block as make
rebuilds it, and passed again.

::

  PASS  equiv        6 of 6 items passed, 232 s
  PASS  frozen       6 of 6 items passed, 366 s
  PASS  bench        19 of 19 items passed, 515 s
  PASS  gatesim      24 of 24 items passed, 625 s
  PASS  mutants      2 of 2 items passed, 1019 s
  PASS  lvs          11 of 11 items passed, 1168 s
  PASS  drc          3 of 3 items passed, 2196 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
  SIGNOFF PASS clinker_acq_eco1: 32 passed; not applicable: levels, faults

  SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults

The own checks of ``make eco1-own-checks`` then passed on the ECO database:

::

  four_state: PASS: 18621 samples of the control outputs, none unknown
  bench_runs: PASS: 12 runs as expected, 2 of them failing
  scan_shift: PASS: 8 chains, 5732 flops
  ss_100C_1v60  w_to_n         200     6.277    6.421      6.174     6.429
  switch_test: PASS: no core clock phase under 6.0 ns at 2 corners
  func_w  ss_100C_1v60  core    5489  2.863  3.330  0.467  0.183  u_sequencer.sweep_first_reg\[3\]$_DFFE_PP0P_/CLK
  tree_measure: PASS: 3 modes at 3 corners
  tree_nets: 32 feed nets, worst slew 0.496 ns against the 0.5 ns limit
  gating_checks: PASS: 24 checks, none negative
  soft bus: 258 registers, unchanged
  model_check: PASS: 9 models
  splice_def: net net15 changed its pins but is not listed as changed

The last line is the splice's failing case, and the model check, the pin
order and the abstract check each failed on their bad inputs as well. The
equivalence proof of the ECO netlist against the patched RTL
(``make eco1-equivalence``, with ``scan_en`` held at 0) also passed.

Before and after
----------------

Timing from the layout tool on extracted wires (kit RC rules, maximum at the
slow corner and minimum at the fast one), without the sign-off derates, in
each mode, beside the sign-off figures of the release runs.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (R23)
     - 1.1 (R24)
   * - cells, fill and taps aside
     - 52,163
     - 52,164
   * - nets
     - 54,784
     - 54,785
   * - setup func_w ss / ff (ns)
     - 0.288 / 4.847
     - 0.289 / 4.849
   * - setup func_n ss / ff (ns)
     - 3.556 / 5.121
     - 3.554 / 5.121
   * - setup shift ss / ff (ns)
     - 3.700 / 5.121
     - 3.701 / 5.121
   * - hold func_w ss / ff (ns)
     - 0.268 / 0.073
     - 0.267 / 0.073
   * - hold func_n ss / ff (ns)
     - 0.268 / 0.073
     - 0.267 / 0.073
   * - hold shift ss / ff (ns)
     - 0.289 / 0.072
     - 0.318 / 0.072
   * - recovery at the synchronizer from ``clk_rst_n``, func_w ss (ns)
     - no path
     - 11.563
   * - removal at the synchronizer from ``core_rst_n``, shift ff (ns)
     - 0.114
     - 0.201
   * - sign-off setup, func_w ss, derated (ns)
     - +0.433
     - +0.433
   * - sign-off hold, ff (ns)
     - +0.051
     - +0.051
   * - cell area (µm²)
     - 501,406
     - 501,412
   * - power, workload (mW, estimate)
     - 112.25
     - 112.25
   * - router, antenna, DRC violations
     - 0, 0, 0
     - 0, 0, 0
   * - coverage, lines and branches
     - 99.3%, 99.4%
     - 99.3%, 99.4%
   * - mutants, all and control
     - 87% (26 of 30), 75% (15 of 20)
     - 90% (27 of 30), 80% (16 of 20)

The hold of ``shift`` at the slow corner and the removal at the fast one rise
because the gate lengthens the path from ``core_rst_n`` to the
synchronizer's reset pins. The tree is not
touched, and its figures are those of R23: core insertion 3.330 / 3.337 /
2.883 ns (func_w / func_n / shift), skew 0.467 ns, duty-cycle distortion
0.183 ns, ``clk_fec`` 2.679 ns with 0.049 ns of skew, all at ss, and the
shortest phase of the 200-switch test 6.174 ns at a sink.

Trunk and lane-feed nets
------------------------

``make tree-nets`` (``scripts/tree_nets.tcl``) writes this table, here for the
1.1 layout, whose clock nets are those of 1.0. The length is the routed
length, and the slew is the worst at any pin of the net at the slow corner
(ss, 100 C, 1.60 V), with parasitics extracted with the kit's maximum RC rules
and no derates. The three modes agree to 1 ps, and the table gives their
worst. Every net is held to the specification's 0.5 ns maximum transition,
and the north trunk comes closest at 0.496 ns. The three south trunks, the
longest feeds, have the default routing rule, because the routing step's name
pattern for the wide rule does not match them. The script fails when it
finds no tree (seen on a placed DEF, on a copy with a trunk's wiring removed
and on one with a trunk net renamed).

.. list-table::
   :header-rows: 1

   * - net
     - role
     - driver cell
     - length (µm)
     - worst slew at ss (ns)
     - load pins
     - routing rule
   * - ``_00449_``
     - mux output
     - nand2_8
     - 84
     - 0.458
     - 8
     - default
   * - ``core_tree_trunk_north_clock``
     - trunk
     - clkinv_8
     - 1421
     - 0.496
     - 2
     - clock_trunk
   * - ``core_tree_north_west_root_clock``
     - root
     - clkinv_8
     - 2
     - 0.152
     - 1
     - clock_trunk
   * - ``core_tree_north_west_l0_0_clock``
     - first level
     - clkinv_16
     - 486
     - 0.247
     - 4
     - clock_trunk
   * - ``core_tree_north_east_root_clock``
     - root
     - clkinv_8
     - 2
     - 0.152
     - 1
     - clock_trunk
   * - ``core_tree_north_east_l0_0_clock``
     - first level
     - clkinv_16
     - 415
     - 0.167
     - 2
     - clock_trunk
   * - ``core_tree_trunk_south_west_clock``
     - trunk
     - clkinv_16
     - 1738
     - 0.369
     - 1
     - default
   * - ``core_tree_south_west_root_clock``
     - root
     - clkinv_16
     - 430
     - 0.201
     - 2
     - clock_trunk
   * - ``core_tree_south_west_l0_0_clock``
     - first level
     - clkinv_16
     - 266
     - 0.140
     - 2
     - clock_trunk
   * - ``core_tree_south_west_l0_1_clock``
     - first level
     - clkinv_16
     - 232
     - 0.138
     - 2
     - clock_trunk
   * - ``core_tree_trunk_south_middle_clock``
     - trunk
     - clkinv_16
     - 1464
     - 0.364
     - 1
     - default
   * - ``core_tree_south_middle_root_clock``
     - root
     - clkinv_8
     - 454
     - 0.307
     - 2
     - clock_trunk
   * - ``core_tree_south_middle_l0_0_clock``
     - first level
     - clkinv_16
     - 198
     - 0.150
     - 2
     - clock_trunk
   * - ``core_tree_south_middle_l0_1_clock``
     - first level
     - clkinv_16
     - 263
     - 0.163
     - 2
     - clock_trunk
   * - ``core_tree_trunk_south_east_clock``
     - trunk
     - clkinv_16
     - 1841
     - 0.417
     - 1
     - default
   * - ``core_tree_south_east_root_pad1_clock``
     - root pad
     - clkbuf_4
     - 3
     - 0.212
     - 1
     - default
   * - ``core_tree_south_east_root_clock``
     - root
     - clkinv_16
     - 305
     - 0.154
     - 2
     - clock_trunk
   * - ``core_tree_south_east_l0_0_clock``
     - first level
     - clkinv_16
     - 119
     - 0.119
     - 2
     - clock_trunk
   * - ``core_tree_south_east_l0_1_clock``
     - first level
     - clkinv_16
     - 114
     - 0.121
     - 2
     - clock_trunk
   * - ``_00454_``
     - lane gate output
     - sdlclkp_4
     - 12
     - 0.079
     - 1
     - default
   * - ``lane_tree_gen_lane_3__l0_0_pad1_clock``
     - lane pad
     - clkbuf_8
     - 3
     - 0.132
     - 1
     - default
   * - ``lane_tree_gen_lane_3__l0_0_clock``
     - lane feed
     - clkinv_16
     - 608
     - 0.173
     - 1
     - clock_trunk
   * - ``_00453_``
     - lane gate output
     - sdlclkp_4
     - 15
     - 0.074
     - 1
     - default
   * - ``lane_tree_gen_lane_2__l0_0_pad1_clock``
     - lane pad
     - clkbuf_2
     - 4
     - 0.354
     - 1
     - default
   * - ``lane_tree_gen_lane_2__l0_0_clock``
     - lane feed
     - clkinv_16
     - 480
     - 0.185
     - 1
     - clock_trunk
   * - ``_00452_``
     - lane gate output
     - sdlclkp_4
     - 22
     - 0.080
     - 1
     - default
   * - ``lane_tree_gen_lane_1__l0_0_pad1_clock``
     - lane pad
     - clkbuf_4
     - 3
     - 0.212
     - 1
     - default
   * - ``lane_tree_gen_lane_1__l0_0_clock``
     - lane feed
     - clkinv_16
     - 549
     - 0.171
     - 1
     - clock_trunk
   * - ``_00451_``
     - lane gate output
     - sdlclkp_4
     - 21
     - 0.081
     - 1
     - default
   * - ``lane_tree_gen_lane_0__l0_0_pad1_clock``
     - lane pad
     - clkbuf_2
     - 1
     - 0.045
     - 1
     - default
   * - ``lane_tree_gen_lane_0__l0_0_pad2_clock``
     - lane pad
     - clkbuf_4
     - 5
     - 0.086
     - 1
     - default
   * - ``lane_tree_gen_lane_0__l0_0_clock``
     - lane feed
     - clkinv_4
     - 201
     - 0.242
     - 1
     - clock_trunk

What went unchecked
-------------------

The bench asserts the clock reset at one phase in each case (on a falling
edge four cycles after the offer, and 2 ns after ``nco_load`` rises) and
releases it on a ring falling edge. Other phases against the core and ring
clocks, a core access in progress when ``clk_rst_n`` falls, and ``clk_rst_n``
during a switch or with ``PORT_HOLD`` set are not tried. In RTL simulation
the ring node always leaves reset on the second edge, so a node that leaves
it on the third is not seen. The ring node's behaviour while ``clk_rst_n`` is
asserted is stated but not driven by the bench. The Liberty models of 1.1
differ from those of 1.0 in the last digits of many table indices, because
they are written from a database read back from the spliced DEF; the model
check holds them to the flat block.
