R40 to R45: the FFT gate's second feed, and release 3.0 again
=============================================================

Release 3.0 (R39) failed sign-off on one clock pin,
``gate_tree_fft_l1_1_inv/A`` at 0.5073 ns against the design's 0.5 ns at ss,
the far end of the FFT gate's second feed. R40 to R42 look for the cause and
fix it; R42 is the layout of this release. R43 and R44 are two attempts at
the logic-power goal, which R42 misses, and R45 is the release run from a
fresh clone.

The cause
---------

The two feeds of the FFT gate are about equally long (1,421 and 1,403 µm in
R38) and both start at a ``clkinv_8`` beside the gate, yet the first reached
0.398 ns and the second 0.491 ns in the own clock-net check. Read from the
sign-off parasitics of R39 (``ss_100C_1v60.spef``):

.. list-table::
   :header-rows: 1

   * - net
     - wire (µm)
     - resistance (Ω)
     - capacitance (pF)
     - coupling (pF)
     - vias (met1 to met4)
   * - ``gate_tree_fft_l0_0_clock``
     - 1,421
     - 402
     - 0.174
     - 0.032
     - 14
   * - ``gate_tree_fft_l0_1_clock``
     - 1,403
     - 605
     - 0.222
     - 0.063
     - 52

The first feed crosses macro row M1 through the west control channel
(``u_env0`` to ``u_fft0``, 115 µm wide), where it is one of four clock nets.
The second takes the channel between ``u_fft0`` and ``u_env1`` (60 µm), which
eight wide clock feeds cross (the south-middle trunk repeater and the feeds of
the averager, peak search, registers, score table, sequencer and sweep, and
this one). Its route goes west from the gate to x = 1,343 µm, down the north
band, then east along the 10 µm halo strip above ``u_fft0`` in 25 short
pieces with met4 hops and jogs down to met1, down the channel at its west
edge, and on through the corridor 300 µm west to its part inverter. The
global router already plans it so: a guide written from the R38 database
(``global_route -guide_file``) runs the same way and puts 428 µm of the net
on met2 in the channel, and the guides of 44 trunk and feed nets hold
1,111 µm of met1 and 1,014 µm of met2, although the clock layers are met3 and met4.

R40: routing order
------------------

Two changes of the route script, each judged on the routed database:

- the wide clock nets after the soft bus among the nets that detailed routing
  takes first (``route_nets_first``):
  the routed database (``8_route.odb``) came out byte for byte equal to
  R38's;
- the router's per-net length limit at 1.3 times the half perimeter of each of
  the FFT's two feeds (1,606 and 1,215 µm): the second feed was routed as in
  R38 (1,402 µm, 28 met3-to-met4 vias).

The router's per-net layer range of met3 to met4 on the 45 wide nets and the
length limit left the global guides unchanged as well. Neither change was
kept.

R41: a wider middle channel
---------------------------

The channel between ``u_fft0`` and ``u_env1`` (and below it, between
``u_fft1`` and ``u_avg1``) widened from 60 to 100 µm, the two control channels
narrowed from 115.5 to about 95.5 µm each, in a whole new layout. The FFT feeds came
to 0.434 and 0.411 ns, every gate feed to at most 0.434 ns, the core tree to
3.437 / 3.443 / 3.001 ns of insertion, 0.471 ns of skew and 0.176 ns of
duty-cycle distortion. But the new placement spread lane 3 over both sides
of the macro row: its one part inverter landed in the east control channel
and its net reached five nodes over 1,713 µm of wire at 0.535 ns, and the
flow's setup slack in ``func_w`` at ss fell to +0.134 ns. Not taken.

R42: the part inverters at the channel ends
-------------------------------------------

The part inverters of a split feed stand where the feed leaves the macro
row: at the corridor end of the channel of row M1 through which the
Manhattan path from the gate to the part is shortest, just clear of the
halo (``tree_channel_exit`` in ``flow/core_tree.tcl``). The west part's
inverter moved from (900, 968) to (757, 978), the east part's from
(1,203, 971) to (1,528, 978). Each ``clkinv_8`` now drives only the run from
the gate through its channel, and the part's ``clkinv_16`` carries the clock
on through the corridor. Commit 4bd2f75, in a working clone that restarted
from R38's placed database.

Own tree checks on R42 (``make tree-nets``, ``make tree-measure``):

.. list-table::
   :header-rows: 1

   * - figure
     - R38
     - R42
   * - FFT first feed (µm, ns at ss)
     - 1,421, 0.398
     - 1,365, 0.408
   * - FFT second feed (µm, ns at ss)
     - 1,403, 0.491
     - 982, 0.347
   * - FFT west part net (ns at its nodes)
     - 0.44
     - 0.43
   * - FFT east part net (ns at its nodes)
     - 0.34
     - 0.38
   * - worst clock net at ss (own check, at most 0.45 ns)
     - 0.491, FFT second feed
     - 0.437, sequencer feed
   * - core insertion, func_w / func_n / shift at ss (ns)
     - 3.440 / 3.456 / 2.995
     - 3.387 / 3.402 / 2.944
   * - core skew at ss (ns)
     - 0.456
     - 0.427
   * - duty-cycle distortion at ss (ns)
     - 0.199 / 0.200 / 0.182
     - 0.175 / 0.175 / 0.158
   * - ``clk_fec`` insertion, skew at ss (ns)
     - 2.702, 0.131
     - 2.625, 0.102

The latest core sink is now a peak-search register
(``u_peak_search.peak[24]``), no longer an FFT register of the east part.

The whole sign-off of R42 in the working clone, with ``--record`` (the
record check is then not compared)::

  PASS  rebuilt      11 of 11 items passed, 24 s
  FAIL  electrical   28 of 29 items passed, 347 s
        fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row clinker_acq:electrical:slew/*/ss_100C_1v60: remove the row
  PASS  slack        72 of 72 items passed, 358 s
  PASS  clocks       30 of 30 items passed, 629 s
  PASS  power        7 of 7 items passed, 896 s
  PASS  lvs          11 of 11 items passed, 2369 s
  PASS  mutants      2 of 2 items passed, 2530 s
  PASS  drc          3 of 3 items passed, 3168 s
  FAIL  goals        3 of 4 items passed, 0 s
        fail logic_power_mw: 35.115 (at most 34.95)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL clinker_acq (not signed off): 28 passed; failed: electrical, goals; not applicable: frozen, levels, faults, record

Every clock pin is within its transition limit, so the slew row left
signoff/pending. Slack: setup +1.059 ns (``func_w``), +3.727 ns
(``func_n``), +3.411 ns (``shift``) at ss; hold +0.079 / +0.079 / +0.075 ns
at ff. The worst hold paths are those of R38: the soft-bus inputs
``soft_in_data[57]`` and ``[73]`` into their stage-1 registers in ``func_w``
and ``func_n`` (+0.079 ns), limited by the ports' minimum input delay, and
``u_regs.rdata_reg[27]`` into ``u_ring_if.core_rdata_reg[27]`` in ``shift``
(+0.075 ns), where ``scan_clk`` clocks both ends through the two trees.

The logic power rose from 34.444 to 35.115 mW, over the 34.95 mW goal. The
clock tree did not cause it: its cells take 7.498 mW against R38's 7.520 mW
(the instances of sign-off's power report whose names are those of the tree
scripts and the clock gates). The difference lies in the repeaters that the
timing repair behind the tree leaves on the runs between the soft-bus
stages: 838 repeaters at 8.522 mW against R38's 860 at 7.912 mW (173
``clkbuf_16``, 141 ``buf_12`` and 310 ``inv_8`` against 128, 113 and 505).
The repair after the tree removed 3,330 buffers and inserted 3,008 where it
removed 4,051 and inserted 3,670 in R38, from the same placement and the
same slew repairs; only the FFT's part inverters differ between the two
trees, so which of the repeaters stay is not under the tree's control.

R43: power recovery
-------------------

``repair_timing -recover_power 100`` on global routes, after the setup and
hold repair of the route script, changed no cell: area and power stayed as
they were (the flow constraints time all three modes at once, and their
worst setup slack on global routes is -0.11 ns). Not kept.

R44: smaller soft-bus repeaters
-------------------------------

Every repeater of the soft-bus runs (805 cells) started again from a
``buf_4`` or ``inv_4`` before the route script's second repair of the slew
limits, which then resized 490 cells. After detailed routing sign-off's
electrical check found 136 pins over the limit at ss, worst
``u_soft_bus.stage2_data_reg[83]/D`` at 1.148 ns (0.694 ns at tt): the
repair on global routes had not seen them. Reverted, with R42's layout kept
for the release. The power goal stays in signoff/pending with R42's
35.115 mW; two attempts were made, not three.

Paths of 3.0 as built
---------------------

``scripts/path_table.tcl`` on R42's routed database with its sign-off
parasitics at ss, listing every endpoint within 1.5 ns of slack
(``PATH_SLACK_MAX=1.5``), sorted by ``scripts/path_classes.py``. No
endpoint fails; ``func_n`` and ``shift`` have none within 1.5 ns. (R39's
record said the script listed nothing on the R38 database: that run had no
slack bound set, so it listed the failing endpoints, of which there are
none.)

.. list-table:: ``func_w`` at ss, endpoints within 1.5 ns of slack
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - depth
     - cell (ns)
     - wire (ns)
     - main unit pairs
   * - inside a unit
     - 225
     - +1.098
     - 22
     - 8.085
     - 0.013
     - lock lanes 124, FFT 73, CIC 16, envelope 8
   * - between units
     - 110
     - +1.061
     - 23
     - 7.578
     - 0.032
     - sweep into the lanes 75, lanes into the score table 14
   * - SRAM read on the falling edge
     - 0
     -
     -
     -
     -
     -
   * - into an SRAM
     - 0
     -
     -
     -
     -
     -
   * - clock-gate enable
     - 2
     - +1.427
     - 21
     - 5.548
     - 0.372
     - core reset into the configuration link's gate, sequencer into the CIC's
   * - port
     - 2
     - +1.431
     - 11
     - 3.270
     - 0.032
     - ports into the sweep
   * - bounded crossing
     - 1
     - +1.411
     - 22
     - 8.155
     - 0.058
     - ring interface into the registers

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (R28, 12.698 ns)
     - 3.0 of R38
     - 3.0 (R42, 10.582 ns)
   * - synthesized cells
     - 38,771
     - 41,618
     - 41,618
   * - registers (registers added)
     - 6,001
     - 6,001 (none)
     - 6,001 (none)
   * - cell area (µm²)
     - 516,963
     - 530,341
     - 534,745
   * - wire length (mm)
     - 2,743
     - 2,821
     - 2,857
   * - setup slack ss, func_w / func_n / shift (ns)
     - +0.764 / +3.834 / +3.930
     - +0.947 / +4.039 / +4.007
     - +1.059 / +3.727 / +3.411
   * - hold slack ff, func_w / func_n / shift (ns)
     - +0.026
     - +0.081 / +0.081 / +0.077
     - +0.079 / +0.079 / +0.075
   * - core insertion ss (ns), skew (ns)
     - 3.427 / 3.438 / 2.994, 0.460
     - 3.440 / 3.456 / 2.995, 0.456
     - 3.387 / 3.402 / 2.944, 0.427
   * - duty-cycle distortion ss (ns)
     - 0.187
     - 0.199 / 0.200 / 0.182
     - 0.175 / 0.175 / 0.158
   * - worst clock net at ss (ns)
     - 0.440
     - 0.491 (own check), 0.5073 (sign-off)
     - 0.437 (own check), within 0.5 (sign-off)
   * - logic power at 94.5 MHz (mW, estimate)
     - 33.294 (R31)
     - 34.444
     - 35.115
   * - ``power_mw`` (mW, estimate)
     -
     - 108.049
     - 108.720

R45: the release run
--------------------

The release run of commit ae6126d from a fresh clone with an empty build
folder (``make signoff SIGNOFF_FLAGS=--release``) rebuilt R42's database
stage by stage (the tree stage's database has R42's checksum, and the
record's 18 figures equal R42's), wrote the views and ran the whole
sign-off, beside a CI dry run::

  PASS  rebuilt      11 of 11 items passed, 19 s
  PASS  electrical   28 of 28 items passed, 740 s
  PASS  slack        72 of 72 items passed, 794 s
  PASS  power        7 of 7 items passed, 890 s
  PASS  clocks       30 of 30 items passed, 1129 s
  PASS  lvs          11 of 11 items passed, 1892 s
  PASS  mutants      2 of 2 items passed, 2846 s
  PASS  drc          3 of 3 items passed, 3565 s
  FAIL  goals        3 of 4 items passed, 0 s
        fail logic_power_mw: 35.115 (at most 34.95) [open: ...]
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL clinker_acq (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

The release bars count the pending row as a failure, so 3.0 is not signed
off. Its figures are R42's: setup +1.059 ns (``func_w``, ss), hold
+0.075 ns (ff), 41,618 synthesized cells, 534,745 µm² of cells, 2,857 mm of
wire, logic power 35.115 mW (``power_mw`` 108.720 mW, estimate), IR drop
0.0589% (1.061 mV, estimate), 0 DRC violations, LVS clean, coverage 99.3%
of lines and 99.4% of branches, mutants 90% and 85% in control, with the
three survivors of 2.0.

The own checks that followed, on the same build::

  four_state: PASS: 18621 samples of the control outputs, none unknown
  scan_shift: PASS: 8 chains, 5733 flops
  switch_test: PASS: clk_w 12.698 ns, no core clock phase under 6.0 ns at 2 corners
  switch_test: PASS: clk_w 10.582 ns, no core clock phase under 5.0 ns at 2 corners
  tree_measure: PASS: 3 modes at 3 corners
  gating_checks: PASS: 228 checks, none negative (24 of the mux legs, 204 of 17 datapath gates)
  model_check: PASS: 9 models
  lef: 4026 lines equal, 2841 and 2815 antenna lines left out
  tree_nets: PASS, every clock net at most 0.450 ns
  gate_activity: PASS: hold rule on 4846 registers
  gate_activity: PASS: 104 gate windows, 19 gates

Each failing case failed (the switch test's 5.25 ns case at 5.120 ns, the
model check's slow model at the fast corner with 845 misses, the clock-net
check at 0.405 ns, the held-open gate and the register loading behind its
closed gate). The gating checks' worst slack is 0.186 ns (the ``clk_w`` leg
of the mux, hold at ff), 1.010 ns for the datapath gates and 1.116 ns (hold)
and 1.594 ns (setup) for the lane gates. The hold rule on the 12 bench runs
and the power breakdown by unit were still running when this record was
written; 3.0's power by unit is therefore not given.

The 200-switch test of R45, shortest phases in ns (slow corner; the fast
corner is longer):

.. list-table::
   :header-rows: 1

   * - grade
     - at the mux, high / low
     - at a sink, high / low
   * - 78.75 MHz (6.0 ns limit)
     - 6.296 / 6.402
     - 6.178 / 6.405
   * - 94.5 MHz (5.0 ns limit)
     - 5.238 / 5.344
     - 5.120 / 5.347

CI dry run from a fresh clone of ae6126d with an empty home folder, beside
the release run: 9 passed, 0 failed in 1,590 s.

Unchecked: the pulse-width report at 78.75 MHz (as in R39), and a third
attempt at the power goal.
