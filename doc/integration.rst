================================
Clinker-ACQ integration notes
================================

Clinker-ACQ is a hard block of the demodulator top, one flat level named
``clinker_acq`` in sky130hd. It sits between the decimation chain and the
demodulator on its north edge, carries the demapper-to-decoder soft bus from
west to east, and connects to the host's register ring on its south edge. The
die is a rectangle of 1.6:1 (within 0.01%) with the long side west to east,
2,852.26 × 1,782.56 µm. The delivered LEF gives the outline, with its origin
at the south-west corner of the die.

Release 3.3 is a new layout from the RTL, with the outline, pins and pin order
of release 1.0. Figures marked R89 were measured on its database after the
hold ECO (``final.def``, the layout of R88) and on the hand-off views written
from it; the release run R90 rebuilt that database byte for byte. Figures
marked R28 are those of release 2.0 and R23 those of release 1.0, and stand
where 3.3 has no figure of its own. The views are rebuilt as a whole
from whatever database ``FINAL_STAGE`` names (see Building the views).

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 10 58 12 20

   * - edge
     - pins, in order
     - layer
     - position
   * - north
     - ``clk_ring``, ``clk_n``, ``clk_w``, ``scan_clk``, ``clk_fec``, about
       10 µm apart, west to east
     - met2
     - middle of the edge
   * - north
     - resets, then ``smp_``, then ``sym_``, west to east
     - met2
     - west of the clocks
   * - north
     - ``nco_``, then ``cfg_``, west to east
     - met2
     - east of the clocks
   * - west
     - ``soft_in_data[0]`` southmost up to ``soft_in_data[127]``, then
       ``soft_in_valid``, one met3 track (0.68 µm) apart
     - met3
     - inside the soft-bus band (108.8 µm) in the middle of the corridor
   * - east
     - ``soft_out_data[0]`` to ``soft_out_valid``, at the same heights as the
       west pins
     - met3
     - same band
   * - south
     - ``ring_``, then ``lock_``, then ``scan_in``, ``scan_out``, ``scan_en``
       and ``test_mode``, west to east
     - met2
     - middle half of the edge

The soft-bus pins keep the neighbours' bit order, and each bit enters and
leaves at the same height, so the top can run the bus straight through the
block on met3.

``views/clinker_acq_pins.csv`` gives every port with its direction, edge,
layer, position and place along its edge (west to east on the north and south
edges, south to north on the west and east edges). Positions are the pin
centres in µm from the south-west corner of the die, as in the LEF.
``scripts/pin_order.py`` writes it from the routed DEF and fails if a port of
the table above is missing or on another edge, if the clocks are out of
order or more than 30 µm from the middle of the north edge, or if a soft-bus
bit is out of order, off met3 or at different heights west and east.

Resets and clock switch
=======================

The block powers up as follows (the interface description gives the cycle
counts):

#. Assert all four resets. Start ``clk_w``, ``clk_ring`` and, for the soft
   bus, ``clk_fec``.
#. Release ``clk_rst_n``, and ``ring_rst_n`` with it or after it.
#. Wait until ``CLK_STATUS`` shows the W leg enabled (bit 2), or 1 µs.
#. Release ``core_rst_n``. ``fec_rst_n`` can be released at any time.
#. Write ``PORT_HOLD`` = 0, after at least one idle ring cycle.

``core_rst_n`` needs a running core clock to be released, because its
synchronizer runs on the core clock. Each reset can later be asserted alone,
with the effects listed in the interface description. ``clk_rst_n`` resets
the core together with the clock mux and sets ``PORT_HOLD``, while the clock
select keeps its value. After it the block opens the leg that ``CLK_SEL``
names, the host sets up the core registers again, and the ports reopen only
when the host clears ``PORT_HOLD``, once the neighbours run on the block's
live clock. The interface description gives the recovery sequence. Ring
traffic goes on through ``clk_rst_n``.

The block runs mode W on ``clk_w`` and mode N on ``clk_n``, switched live by a
glitch-free mux under the ring register ``CLK_SEL``. The host switches the
demodulator as follows:

#. Set ``PORT_HOLD`` to 1. The block's ports go quiet and its sequencer holds.
#. Wait until ``CLK_STATUS`` bit 4 (quiet acknowledge) reads 1. A
   configuration word that was on offer has then been taken.
#. Write ``CLK_SEL`` of this block and switch the clocks of the neighbours, in
   any order.
#. Keep ``clk_w`` and ``clk_n`` running. Wait until ``CLK_STATUS`` bit 1
   (switch in progress) reads 0 and bit 0 shows the new clock, and until every
   neighbour has switched.
#. Clear ``PORT_HOLD``. If ``CTRL.run`` is 1, acquisition restarts from the
   first hypothesis of the new mode.

The hold must stay set until the last block has switched. A ``CLK_SEL`` write
during a switch is kept as the requested value and takes effect after the
switch in progress has completed, so the last value written wins, and writing
the live value back before ``sel_live`` has changed cancels the switch. A
ring reset clears ``PORT_HOLD`` but not the quiet request of a switch in
progress, so after a ring reset during a switch the host sets ``PORT_HOLD``
again before it goes on.

Host windows at 94.5 MHz
========================

In the 94.5 MHz grade ``clk_w`` runs at 94.5 MHz, so every bin of mode W lies
1.2 times higher in rate than at 78.75 MHz. The reset windows then cover mode W
from 2.13 MBd only, and a 2 MBd line falls at bin 173 of ``HYP2``, below its
``bin_lo`` of 185. After each power-up or core reset, and before ``CTRL.run``
is set, the host writes ``HYP2`` with ``bin_lo`` 154 (0x01A409A3). Mode W then
covers 1.78 to 19.38 MBd, the same margins around 2 and 18 MBd as the reset
windows leave around 2 and 15 MBd at 78.75 MHz, and neighbouring hypotheses
overlap by 13.5%. ``HYP_RANGE`` and the other hypothesis registers keep their
reset values. Mode N runs on ``clk_n`` at 40 MHz in both grades and is
unchanged.

The clock of the grade is ``clk_w`` at 94.5 MHz (10.582 ns). Each phase of
``clk_w`` at the pin must be at least 5.208 ns, and the block keeps every
core-clock phase at its sinks at 5.0 ns or more with a duty-cycle budget of
0.208 ns from pin to sink. These are the grade's figures, derived in the
specification (Clocks and modes, Duty cycle) by the same fractions of the half period
as the requirements' 6.25 ns pin phase and 6 ns minimum phase at 78.75 MHz,
which still hold at 78.75 MHz.

.. list-table:: Hypothesis windows of the 94.5 MHz grade
   :header-rows: 1

   * - hypothesis
     - mode
     - R
     - bin spacing (kHz)
     - window (bins)
     - register value
     - rates covered (MBd)
   * - ``HYP0``
     - W
     - 2
     - 46.143
     - 185 to 420
     - 0x01A40B91 (reset)
     - 8.536 to 19.380
   * - ``HYP1``
     - W
     - 4
     - 23.071
     - 185 to 420
     - 0x01A40B92 (reset)
     - 4.268 to 9.690
   * - ``HYP2``
     - W
     - 8
     - 11.536
     - 154 to 420
     - 0x01A409A3 (host)
     - 1.776 to 4.845
   * - ``HYP3``
     - N
     - 8
     - 4.883
     - 185 to 420
     - 0x01A40B93 (reset)
     - 0.903 to 2.051
   * - ``HYP4``
     - N
     - 16
     - 2.441
     - 185 to 420
     - 0x01A40B94 (reset)
     - 0.452 to 1.025
   * - ``HYP5``
     - N
     - 32
     - 1.221
     - 185 to 420
     - 0x01A40B95 (reset)
     - 0.226 to 0.513
   * - ``HYP6``
     - N
     - 64
     - 0.610
     - 185 to 420
     - 0x01A40B96 (reset)
     - 0.113 to 0.256
   * - ``HYP7``
     - N
     - 128
     - 0.305
     - 185 to 420
     - 0x01A40B97 (reset)
     - 0.056 to 0.128

With these windows the grade testbench (``tests/grade/clinker_acq_grade_tb.sv``,
run by ``scripts/run_grade.sh`` with ``clk_w`` at 10.582 ns) finds 18 MBd in
``HYP0`` at bin 390 with the reset windows (``test=top_rate``), and 2 MBd in
``HYP2`` at bin 173 and 1.776 MBd at bin 154 after the walk through ``HYP0`` and
``HYP1`` (``test=low_rates``). The same run finds 4.5 MBd in both ``HYP1`` and
``HYP2`` and 9 MBd in both ``HYP0`` and ``HYP1``.

The window must be written. With ``HYP2`` left at its reset value the 2 MBd
line lies at bin 173, below ``bin_lo``, so every mode W hypothesis fails. A
line at bin 148 of the grade's ``HYP2`` (1.707 MBd) also fails every
hypothesis (``test=below_bottom``), because a hypothesis fails when its lower
range holds more than 4 times the window's peak (specification, Peak search).

Limits of the block
===================

- A switch needs both core clocks running until it completes. A leg whose
  clock stops while its gate is open cannot close, so a switch away from a
  stopped clock never completes and the core clock stays stopped until the
  stopped clock runs again, or until the host writes ``CLK_SEL`` with the
  running clock and pulses ``clk_rst_n``. The reset closes the stopped
  clock's gate only if that clock stopped low. A clock that stops high with
  its gate open holds the core clock high until it runs again.
- ``ring_rst_n`` and ``clk_rst_n`` together are a power-up reset. Their
  overlap returns the clock select to W and restarts the ring node's word
  position, so the host uses it only at power-up, with ``clk_w`` running and
  an idle ring cycle before the first packet.
- ``core_rst_n`` and ``clk_rst_n`` each reset the core and drop a
  configuration word on offer. A configuration cut short in this way ends
  without its apply word (address 0x3F), and acquisition stays stopped until
  the host sets it up again.
- The demodulator must take an offered configuration word in finite time,
  because the link withdraws a word only in a core reset and a switch waits
  for it.
- ``clk_w`` must reach its pin with each phase at least 6.25 ns long.
- The acquisition ranges assume one sample on every core cycle at ``smp_``.
  At a lower sample rate every rate scales with it.
- ``DWELL_GAP`` must cover the demodulator's delay from an NCO load to the
  first symbol made wholly with the new word.

The register-level rules behind these limits are in the interface
description.

Timing at the boundary
======================

Port budgets
------------

The port budgets are a share of the port clock's period (samples 40%, symbols
45%, NCO word 50%, configuration link 45%, soft bus 45%, ring and lock 40%,
scan ports 40%). They count from the mean clock arrival at the block's
registers. Sign-off sets each budget against the register whose arrival lies
nearest the mean at every corner, so an input's external delay starts at that
register's clock edge (late arrival for setup, early for hold) and an
output's required time ends there. Every input is driven by
``sky130_fd_sc_hd__buf_2`` and every output loaded with 10 fF. The top meets
the rest of each period outside the block, from registers whose clock it
balances to the arrivals in the table below.

The shares stay the same in both grades, so the outside delays of the ports
timed on ``clk_w`` shrink with its period. The constraints time ``clk_w`` at
10.582 ns; at 78.75 MHz the same block meets the longer budgets of the
12.698 ns column, since every outside delay is the share of the longer period.
``clk_n`` (25.0 ns), ``clk_fec`` (11.111 ns) and ``clk_ring`` (40.0 ns) are
the same in both grades.

.. list-table:: Largest outside delay of each port group on ``clk_w``, from the share and the period
   :header-rows: 1

   * - ports
     - share
     - 78.75 MHz (12.698 ns)
     - 94.5 MHz (10.582 ns)
     - on ``clk_n`` (25.0 ns)
   * - ``smp_*`` (in)
     - 40%
     - 5.079 ns
     - 4.233 ns
     - 10.000 ns
   * - ``sym_*`` (in)
     - 45%
     - 5.714 ns
     - 4.762 ns
     - 11.250 ns
   * - ``nco_word``, ``nco_load`` (out)
     - 50%
     - 6.349 ns
     - 5.291 ns
     - 12.500 ns
   * - ``cfg_ready`` (in)
     - 45%
     - 5.714 ns
     - 4.762 ns
     - 11.250 ns
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data`` (out)
     - 45%
     - 5.714 ns
     - 4.762 ns
     - 11.250 ns
   * - ``scan_in[6:0]`` (in), ``scan_out[6:0]`` (out)
     - 40%
     - 5.079 ns
     - 4.233 ns
     - 10.000 ns

The minimum outside delay is 0 ns for every port. The scan ports are also
timed on ``scan_clk`` (50.0 ns, 20.0 ns outside) in mode ``shift``.

The per-mode SDC files of the views state this for the block seen from its
pins. They hold the clocks with their uncertainty, the case analysis on
ports, the drivers and loads, the budgets and the bounds on the resets. Each
budget adds the reference register's arrival at the session's corner (set
``BLOCK_CORNER``, slow by default) to the share of the period, because the
model's clock pins have no latency in front of them. Derates, case analysis
on inner pins and the crossings between the block's clocks are left out, since
the models contain them.

Clock latency
-------------

Insertion and skew are measured from the clock pin, with the specified pin
driver, to every register and SRAM clock pin of the tree, with extracted
parasitics and no derates (``scripts/tree_measure.py`` on the views'
parasitics). The arrival columns are the figures that the budgets count from,
with the 5% derates: the mean over the clock's registers, and the early and
late arrival at the reference register, as the views' timing of the flat
block gives them.

.. list-table:: Core tree, R89
   :header-rows: 1

   * - mode
     - corner
     - insertion min (ns)
     - insertion max (ns)
     - skew (ns)
     - mean arrival (ns)
     - reference early / late (ns)
   * - ``func_w``
     - ss_100C_1v60
     - 2.935
     - 3.479
     - 0.544
     - 3.115
     - 2.954 / 3.275
   * - ``func_w``
     - tt_025C_1v80
     - 1.625
     - 1.959
     - 0.334
     - 1.719
     - 1.630 / 1.808
   * - ``func_w``
     - ff_n40C_1v95
     - 1.087
     - 1.312
     - 0.225
     - 1.150
     - 1.090 / 1.209
   * - ``func_n``
     - ss_100C_1v60
     - 2.926
     - 3.470
     - 0.544
     - 3.106
     - 2.946 / 3.266
   * - ``func_n``
     - tt_025C_1v80
     - 1.622
     - 1.956
     - 0.334
     - 1.716
     - 1.628 / 1.805
   * - ``func_n``
     - ff_n40C_1v95
     - 1.086
     - 1.311
     - 0.225
     - 1.149
     - 1.090 / 1.208
   * - ``shift``
     - ss_100C_1v60
     - 2.501
     - 3.046
     - 0.544
     - 2.691
     - 2.551 / 2.831
   * - ``shift``
     - tt_025C_1v80
     - 1.395
     - 1.729
     - 0.334
     - 1.494
     - 1.414 / 1.573
   * - ``shift``
     - ff_n40C_1v95
     - 0.939
     - 1.163
     - 0.225
     - 1.003
     - 0.949 / 1.057

.. list-table:: ``clk_fec`` tree and ring tree, R89, the same in every mode
   :header-rows: 1

   * - clock
     - corner
     - insertion min (ns)
     - insertion max (ns)
     - skew (ns)
     - mean arrival (ns)
     - reference early / late (ns)
   * - ``clk_fec``
     - ss_100C_1v60
     - 2.497
     - 2.682
     - 0.185
     - 2.595
     - 2.494 / 2.756
   * - ``clk_fec``
     - tt_025C_1v80
     - 1.420
     - 1.521
     - 0.101
     - 1.474
     - 1.409 / 1.558
   * - ``clk_fec``
     - ff_n40C_1v95
     - 0.949
     - 1.023
     - 0.074
     - 0.988
     - 0.945 / 1.044
   * - ``clk_ring``
     - ss_100C_1v60
     -
     -
     -
     - 2.649
     - 2.513 / 2.784
   * - ``clk_ring``
     - tt_025C_1v80
     -
     -
     -
     - 1.479
     - 1.403 / 1.555
   * - ``clk_ring``
     - ff_n40C_1v95
     -
     -
     -
     - 0.976
     - 0.926 / 1.026

The core tree meets its targets of 3.5 ns insertion and 0.6 ns skew in every
mode at every corner (at most 3.479 ns and 0.544 ns, ``func_w`` at the slow
corner), and its duty-cycle distortion from pin to sink is at most 0.176 ns
against the 94.5 MHz grade's 0.208 ns (``func_w``, slow corner). The top balances its
registers on the core ports to the core arrivals above. In ``shift`` the
ring registers also run on ``scan_clk``, and ``clk_ring`` reaches no register.

The ``clk_fec`` registers sit at a mean of 2.595 ns at the slow corner
(2.682 ns at the latest), against the decoder's 3.0 ns. At that corner the
top should bring ``clk_fec`` to the block's pin 0.41 ns later than to the
decoder's clock root, or count those 0.41 ns as skew on the soft bus. At the
typical and fast corners it compares the table with the decoder's own
figures.

The top's clock source latency is its own. The uncertainty inside the block
is 3% of each period for setup and 50 ps for hold, covering source jitter.
The block's skew comes from its own tree, and the top should not add it
again.

Timing models
-------------

Each Liberty model describes the block in one mode at one corner, written in
a session with that corner alone from the mode's SDC without its driving
cells and with that corner's extracted parasitics. The pin drivers then come
from the top, where a model written with them would count them twice. The
models contain the block's 5% early and late derates and the SRAM derates of
the specification, so the top sets its own derate on the block's instance to
1.0, with that reason, and does not derate it again. Each clock pin carries
the tree's shortest and longest path (``min_clock_tree_path`` and
``max_clock_tree_path``), which also cover the leg synchronizers on the raw
clocks and, in ``shift``, the ring registers on ``scan_clk``.

The resets are bounded inside the block to the period of the fastest clock
they reach, from the pin and without clock latency. A model turns these
bounds into setup arcs that count the latency, so the top times each reset
up to the block's pin as an asynchronous input and leaves the rest to the
block.

Model check
-----------

``make model-check-views`` times each model in a wrapper whose ports connect
straight to the block's, under the view SDC of its mode, and compares the
worst setup and hold slack at every port with the flat routed block timed as
sign-off times it (same parasitics, the committed SDC, derates on). The
resets and the ports held by case analysis are not compared. It also compares
each model's tree paths, evaluated at the slew of the pin driver, with the
tree measurement.

The tolerances follow from how the two sides are made. The models come from
the layout tool's timer and the flat block from the sign-off timer, which read
the same register clock pin up to 0.015 ns apart at the slow corner. An input
path carries that difference once in the reference arrival (3.273 and 3.286 ns
at ``gen_lane[1].u_lock_lane.sine[2]`` in ``func_w`` in R23) and once in the capture
clock, and the table lookups add a few picoseconds, so inputs must agree
within 0.03 ns. An output budget ends at the reference register, and the flat
block takes the reconvergence credit that register shares with the launching
one. A top register shares no part of the block's tree, so the model rightly
reads up to the early-to-late spread at the reference register (0.321 ns in
``func_w`` at the slow corner in R89) lower, and never more than 0.03 ns higher. The
longest tree path must lie within 0.015 ns of the measured insertion. The
shortest may be shorter, and in ``shift`` the longest may be longer, because
of the extra registers named above.

.. list-table:: Worst port slack, flat block against model, R89 (ns)
   :header-rows: 1

   * - mode
     - corner
     - input setup
     - input hold
     - output setup
     - output hold
     - largest input difference
   * - ``func_w``
     - ss_100C_1v60
     - 1.031 / 1.040
     - 0.388 / 0.400
     - 2.386 / 2.348
     - 0.940 / 0.831
     - +0.025
   * - ``func_w``
     - ff_n40C_1v95
     - 4.002 / 4.005
     - 0.081 / 0.086
     - 4.106 / 4.089
     - 0.271 / 0.226
     - +0.010
   * - ``func_n``
     - ss_100C_1v60
     - 4.168 / 4.179
     - 0.388 / 0.400
     - 4.248 / 4.186
     - 0.940 / 0.836
     - +0.020
   * - ``func_n``
     - ff_n40C_1v95
     - 5.275 / 5.279
     - 0.081 / 0.086
     - 5.292 / 5.265
     - 0.271 / 0.228
     - +0.008
   * - ``shift``
     - ss_100C_1v60
     - 4.168 / 4.179
     - 0.308 / 0.324
     - 4.248 / 4.186
     - 0.932 / 0.845
     - +0.021
   * - ``shift``
     - ff_n40C_1v95
     - 5.275 / 5.279
     - 0.068 / 0.079
     - 5.292 / 5.265
     - 0.267 / 0.227
     - +0.013

Every model passed. The outputs read 0.09 to 0.11 ns lower at the slow corner
and 0.03 to 0.04 ns lower at the fast corner, as derived above, and none reads
higher. The models' longest tree paths lay within 0.008 ns of the measured
insertion in the functional modes. Because the models read input hold up to
0.025 ns (slow) and 0.013 ns (fast) above the flat block, the top keeps
0.03 ns of hold margin on its paths into the block. The check fails, as it
must, when the fast corner is timed with the slow model (``make
model-check-views-case``, input hold -1.354 ns against 0.029 ns in R28).

Power
=====

The grid uses met4 and met5 straps over met1 rails, and signals use met1 to
met4. The met5 straps, 3.2 µm wide at a 40.8 µm pitch, cross the die from
the west edge to the east edge, ``VGND`` and ``VPWR`` in turn (43 of each),
and each whole strap is a supply pin. The top reaches them on met5, at the
west and east edges or by straps of its own laid exactly over them.

The block's power is measured by sign-off from the activity of the workload
run. In R28 it is 100.75 mW, of which 30.06 mW is logic power, the rest being
the SRAMs (112.25 mW and 41.56 mW in release 1.2). Release 3.3, with the
workload at 94.5 MHz, takes 107.66 mW, of which 34.05 mW is logic power
(R89; 3.2 took 107.72 mW and 34.11 mW, 3.0 108.13 mW and 34.53 mW). The figures are estimates, because the SRAMs have typical views only
and each is taken as 8 mW.

The block keeps its static IR drop within 3% on each rail, counted from its
own supply pins, with each SRAM taken as 8 mW. Its own worst drop was
0.0565% (1.02 mV at 1.80 V, on ``VGND``) at 112.2 mW in R23, with the whole
met5 straps held as ideal supplies. The 2.0 layout keeps the grid of 1.0 and
draws less power, and R23's figure stands for it until its own drop is
measured. The 3.3 layout's own drop is 0.0589% (1.06 mV) at 107.7 mW
(R89, estimate). The drops of the levels add, so the top may use the rest of the 3%
on each rail up to the block's pins, 2.94% (53 mV at 1.80 V), less the margin
it keeps for the block's figure to move.

Routing and keep-outs
=====================

The LEF blocks met1 to met4 over the whole block except a notch at each pin,
which is the pin shape widened by the layer's spacing to wide metal (0.28 µm
on met2, 0.4 µm on met3), so the top reaches a pin only from outside the
block. It blocks met5 between the supply straps, and li1 and the wells over
the whole block. The top routes no signal and no grid over the block, apart
from met5 straps on the block's own. The soft bus continues on met3 at the
pin heights on both sides.

Delivered views
===============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS (``clinker_acq.gds``)
     - the routed block with the seven SRAM macros merged, pin shapes on
       both pin datatypes (16 and 20) so that the top's wires reach them
   * - LEF (``views/clinker_acq.lef``)
     - abstract with the outline, the pins with their antenna figures, the
       supply straps and the obstructions described above
   * - Liberty (``views/clinker_acq_MODE_CORNER.lib``)
     - one model for each mode (``func_w``, ``func_n``, ``shift``) at each
       corner (``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``)
   * - pin order (``views/clinker_acq_pins.csv``)
     - every port with edge, layer, position and order along its edge
   * - netlists (``clinker_acq.v``, ``clinker_acq.pg.v``)
     - the routed Verilog netlist with scan chains, without and with supply
       pins
   * - SPEF (``clinker_acq_CORNER.spef``)
     - parasitics at each corner, from the kit's max, nominal and min RC rules
   * - SDC (``clinker_acq_MODE.sdc``)
     - the block seen from its pins in each mode, as described under Port
       budgets

The LEF, the models and the pin order are committed in ``views/``, and
sign-off checks that they equal a fresh build. The other views are build
products. The views of each release come from its own commit, as Building the
views describes.

The 3.3 LEF equals that of release 1.0 except for the antenna figures of the
port pins, which change with the new routing of the port nets. The pin order
file equals 1.0's. A top built on the 1.0 views therefore keeps its pins, but
must run its antenna check again with the 3.3 LEF. ``make pins-check``
compares the LEF and the pin order with the copies of 1.0 kept in
``views/1.0/``.

The SRAMs have a typical view only. Their arcs in the models carry the
specification's derates (the median ratio of the kit's cells to their
typical corner, and 10% either way), so every model figure on a path through
an SRAM is an estimate, and so are the power and the IR drop, which take each
SRAM as 8 mW. The port paths and the clock trees contain no SRAM arc.

Building the views
==================

From a clean checkout, ``make final`` builds the routed database, its hold
ECO and the GDS, and ``make views`` writes every view into
``build/layout/handoff``. By default the views come from the hold ECO's
output, ``10_eco.odb``, and the flow's ``final.gds``, which is streamed from
the same layout. ``FINAL_STAGE`` (and ``FINAL_GDS``) can name the output of
another stage instead. The views are rebuilt when the checksum of that
database or GDS changes, and never rebuild a layout stage. ``make
views-update`` copies the LEF, the models and the pin order into ``views/``
for a commit.

``make release RELEASE=NAME`` builds an earlier release from its own commit
in ``build/release/NAME/source`` and runs its whole sign-off, which writes its
views into the folder given below. Releases 1.1 and 1.2 were ECOs on the
routed database of 1.0 (runs R24 and R25) and keep its pins, outline and clock
trees. The views committed with a release can also be taken from its tag. At
the tags of 1.1 and 1.2 the models lie in ``views/1.1/`` and ``views/1.2/``,
and the LEF and pin order, which equal those of 1.0, in ``views/``. Release
3.3 is built from this checkout with ``make final`` and ``make views``.

.. list-table::
   :header-rows: 1

   * - release
     - tag
     - views after ``make release``
   * - 1.0
     - ``v1.0``
     - ``build/release/1.0/source/build/layout/handoff``
   * - 1.1
     - ``v1.1``
     - ``build/release/1.1/source/build/eco1/layout/handoff``
   * - 1.2
     - ``v1.2``
     - ``build/release/1.2/source/build/eco2/layout/handoff``
   * - 2.0
     - ``v2.0``
     - ``build/release/2.0/source/build/layout/handoff``
   * - 3.0
     - ``v3.0``
     - ``build/release/3.0/source/build/layout/handoff``
   * - 3.1
     - ``v3.1``
     - ``build/release/3.1/source/build/layout/handoff``
   * - 3.2
     - ``v3.2``
     - ``build/release/3.2/source/build/layout/handoff``

``make views`` also checks the abstract (``scripts/abstract_lef.py check``)
and the pin order. ``make model-check-views`` runs the model check, with the
tree measurement on the views' parasitics. ``make pin-order-case``,
``make abstract-case``, ``make pins-check-case`` (a LEF with one pin moved)
and ``make model-check-views-case`` run each check on a bad input and pass
only when the check fails.
