===========================
Clinker-ACQ specification
===========================

Design
======

Clinker-ACQ finds the symbol rate and the carrier offset of an SCPC signal for
a wide-range satellite demodulator. It squares the I/Q samples into an
envelope, decimates the envelope with a CIC filter, transforms 1,024-sample
envelope frames with a memory-based FFT and averages the bin power. A peak
search finds the symbol-rate line for the current rate hypothesis. The
reconfiguration unit turns the rate into a decimation ratio, a resampler step
and root-raised-cosine taps, and sends them to the demodulator over the
configuration link. A carrier sweep then steps the NCO word of the front-end
derotator while the lock lanes derotate the matched-filter symbols by fine
offsets and score them. The sequencer walks the hypotheses and the sweep
steps. The host programs and reads the block over the register ring. The
demapper-to-decoder soft bus passes through the block in two register stages
that belong to the decoder.

The block is one flat level, ``clinker_acq``, in sky130hd, closed at
78.75 MHz at the slow corner (ss, 1.60 V, 100 C). It holds about 38,000
instances and seven SRAMs. No unit repeats often enough to pay for a hardened
copy, and a partition would split the IR-drop budget and need abstract views
and flat timing of its own, so none is used.

The sizing parameter ``LANES`` (2 to 5, 4 planned) sets the number of lock
lanes. It is fixed after the first synthesis to the value that brings the
synthesized cell count nearest 38,000.

The planned size is held by that choice and measured on every synthesis as
the cell count of the synthesized netlist, which the README reports. The
sign-off limit on cells is set at twice the plan (76,000), because synthesis
settings alone move the count by half, so it catches a runaway netlist
rather than a drift from the plan. A change of ``LANES`` or of the synthesis
settings that moves the count by more than a tenth from 38,000 is recorded in
runs/ with its cause.

Units
-----

Every unit is in the core clock domain unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - unit
     - instance
     - function
   * - clock mux
     - ``u_clock_mux``
     - glitch-free switch of ``clk_w`` and ``clk_n``, then the test mux to
       ``scan_clk``, built from inverting stages (legs on the raw clocks),
       and the reset synchronizers of the legs and the clock select
   * - envelope
     - ``u_envelope``
     - i² + q² of the 12-bit samples
   * - CIC decimator
     - ``u_cic``
     - four stages, R = 2 to 256, output limited to 15 bits
   * - frame writer
     - ``u_frame_writer``
     - packs output pairs into envelope words, starts a frame in a free buffer
   * - FFT
     - ``u_fft``
     - 1,024-point real transform as a 512-point complex FFT and a split
       pass, one radix-2 butterfly with a three-stage twiddle product,
       twiddle ROM
   * - averager
     - ``u_averager``
     - bin power, accumulated into the active average bank
   * - peak search
     - ``u_peak_search``
     - the bin of the hypothesis window that stands out most from its neighbours, peak-to-mean test
   * - reconfiguration
     - ``u_reconfig``
     - rate to decimation ratio, resampler step (sequential divider) and RRC
       taps (ROM by roll-off)
   * - configuration link
     - ``u_cfg_link``
     - valid/ready words to the demodulator
   * - carrier sweep
     - ``u_sweep``
     - NCO word per dwell, 256 steps, ``LANES`` steps per dwell
   * - lock lane
     - ``gen_lane[l].u_lock_lane``
     - phase accumulator and sin/cos ROM, derotation, fourth power, dwell
       accumulation, score
   * - score table
     - ``u_score_table``
     - writes each step's score and keeps the best step
   * - sequencer
     - ``u_sequencer``
     - hypothesis and sweep control, lock decision, status
   * - core registers
     - ``u_regs``
     - control and status registers, mailbox target, quiet handshake
   * - ring interface
     - ``u_ring_if``
     - ring node, clock select and its interlock, port hold, mailbox (ring
       domain)
   * - soft bus
     - ``u_soft_bus``
     - two 129-bit register stages on ``clk_fec``
   * - wrappers
     - ``acq_sram_512x32``, ``acq_sram_256x32``, ``acq_clock_gate``,
       ``acq_clock_inv``, ``acq_clock_nand2``, ``acq_sync``,
       ``acq_reset_sync``
     - the only modules that instantiate macros or kit cells

Memories
--------

All seven SRAMs use port 0 alone. Port 1 is tied inactive (``csb1`` high,
``clk1`` and ``addr1`` low) and ``dout1`` is left open. The wrapper drives
address, data and control straight from its own registers and registers
``dout0`` at the macro on the rising edge after the read, because the macro
gives its read data after the falling edge. A request presented in cycle c is
sampled by the macro at edge c+2, and its data is valid in cycle c+3. A write
requested in cycle c is visible to a read requested in cycle c+1. ``wmask0`` is
tied to all ones.

.. list-table::
   :header-rows: 1
   :widths: 22 36 16 26

   * - instances
     - macro
     - size (µm)
     - contents
   * - ``u_env0``, ``u_env1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.10 × 416.54
     - envelope frames, written and transformed alternately
   * - ``u_fft0``, ``u_fft1``
     - same
     - same
     - FFT working banks, one read and the other written in each stage
   * - ``u_avg0``, ``u_avg1``
     - same
     - same
     - bin averages, one accumulating and one held for the peak search and
       readback
   * - ``u_score``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 × 397.50
     - sweep scores, one word per step

The seven macros cover 1,897,943 µm².

Frequency plan
==============

A PSK or QAM signal filtered with a root-raised-cosine pulse has, in its
squared envelope, a spectral line at the symbol rate. The envelope is
decimated by R = 2^k and framed into 1,024 samples, so bin b of a frame lies at
b · fs / (R · 1,024), where fs is the sample rate at the ``smp_`` inputs. The
table assumes one sample on every core cycle (fs = 78.75 MHz in mode W and
40 MHz in mode N). At a lower sample rate every figure scales with it.

Every hypothesis searches bins 185 to 420 by default. Because 420 / 185 is
2.27, neighbouring octaves of R overlap by about 13%, and the walk takes the
first hypothesis of the live mode that passes.

.. list-table:: Hypotheses at the reset values
   :header-rows: 1

   * - hypothesis
     - mode
     - R
     - envelope rate (MHz)
     - bin spacing (kHz)
     - rates covered (MBd)
   * - HYP0
     - W
     - 2
     - 39.375
     - 38.452
     - 7.114 to 16.150
   * - HYP1
     - W
     - 4
     - 19.688
     - 19.226
     - 3.557 to 8.075
   * - HYP2
     - W
     - 8
     - 9.844
     - 9.613
     - 1.778 to 4.037
   * - HYP3
     - N
     - 8
     - 5.000
     - 4.883
     - 0.903 to 2.051
   * - HYP4
     - N
     - 16
     - 2.500
     - 2.441
     - 0.452 to 1.025
   * - HYP5
     - N
     - 32
     - 1.250
     - 1.221
     - 0.226 to 0.513
   * - HYP6
     - N
     - 64
     - 0.625
     - 0.610
     - 0.113 to 0.256
   * - HYP7
     - N
     - 128
     - 0.3125
     - 0.305
     - 0.056 to 0.128

Mode W covers 1.78 to 16.15 MBd and mode N 0.056 to 2.05 MBd, which contain
the required 2 to 15 MBd and 0.1 to 2 MBd. R = 2 is the top envelope rate. It
keeps a 15 MBd line below the envelope's Nyquist frequency (19.69 MHz), where
the CIC passes it at -6.6 dB. With R of 8 or more in mode W the Nyquist
frequency falls to 4.92 MHz and the upper rates could only be found as
aliases.

.. list-table:: Where the test rates land
   :header-rows: 1

   * - rate (MBd)
     - mode
     - hypotheses missed (bin)
     - found in
     - bin
     - CIC gain (dB)
     - log2 D
     - step word
   * - 15
     - W
     -
     - HYP0
     - 390
     - -6.6
     - 1
     - 0x54054054
   * - 10
     - W
     -
     - HYP0
     - 260
     - -2.8
     - 1
     - 0x7E07E07E
   * - 7
     - W
     - HYP0 (182)
     - HYP1
     - 364
     - -7.1
     - 2
     - 0x5A05A05A
   * - 2
     - W
     - HYP0 (52), HYP1 (104)
     - HYP2
     - 208
     - -2.4
     - 4
     - 0x4EC4EC4E
   * - 2
     - N
     -
     - HYP3
     - 410
     - -9.5
     - 3
     - 0x4FEC04FE
   * - 0.1
     - N
     - HYP3 to HYP6 (20 to 164)
     - HYP7
     - 328
     - -6.1
     - 7
     - 0x63E7063E

The CIC gain shapes the noise floor in the same way as the line, so the
peak-to-mean test is little affected by it. After decimation by D the signal
has between 2 and 4 samples per symbol, and the resampler step in Q2.30
brings it to exactly 2.

Cycle budgets
=============

Frame budget
------------

At R = 2 a frame of 1,024 outputs fills in 2,048 cycles. The frame writer
takes one frame in four (S = 4), one in two at R = 4, and every frame from
R = 8 on, so a frame starts at most once every 8,192 cycles. The transform and
the average of a frame must finish within that time.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - pass
     - cycles
   * - 9 butterfly stages of 256 butterflies, 2 cycles each (two reads from
       one bank while the other bank is written)
     - 4,608
   * - split pass, 256 pairs of 4 cycles, each pair giving two bins that
       the averager adds into the active average bank
     - 1,024
   * - drain of the butterfly pipeline and the SRAM latency between passes,
       and the averager's last write
     - 77
   * - total, from a full envelope buffer to ``frame_done``
     - 5,709 (70% of 8,192)

The total is measured in a simulation of the FFT and the averager alone. The
twiddle product takes three pipeline stages (byte partial products, their
sum, then the complex sum), for the butterfly and the split pass alike. No
pass needs a read and a write on one macro port in the same cycle. The bench
figure ``frame_cycles`` is the number of core cycles between consecutive
averaged frames at R = 2 and must not exceed 8,192.

Retune budget
-------------

The retune latency is counted from the edge that samples a dwell's last
symbol at ``sym_`` (edge 0) to the edge that launches the next NCO word from
its output register. It must not exceed 9 edges, because the demodulator's
decimation chain uses the rest of the dwell gap. The lane pipeline uses 8,
with at most one 12 × 12 multiplier in each stage.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - register
   * - 0
     - symbol input register
   * - 1, 2
     - derotation products, then their sums
   * - 3
     - square
   * - 4
     - fourth power as three plain products
   * - 5
     - difference and dwell accumulation
   * - 6
     - score
   * - 7
     - compare and best step
   * - 8
     - ``nco_word`` and ``nco_load`` output register

No word is launched while the ports are quiet. A launch that falls due while
the ports are quiet is dropped, because the sequencer aborts the sweep one
cycle after quiet begins (see Sequencer). The bench figure ``retune_cycles`` is the worst case over the
workload run and must not exceed 9. A 256-step sweep takes
ceil(256 / ``LANES``) dwells (64 at ``LANES`` = 4).

Clocks and modes
================

All clocks are mutually asynchronous, and none is divided. Decimation and
dwell timing use enables.

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period (ns)
     - drives
   * - ``clk_w``
     - 94.5 MHz (78.75 MHz grade: 12.698 ns)
     - 10.582
     - core tree in mode W, W leg of the clock mux
   * - ``clk_n``
     - 40 MHz
     - 25.000
     - core tree in mode N, N leg of the clock mux
   * - ``clk_fec``
     - 90 MHz
     - 11.111
     - soft-bus stages
   * - ``clk_ring``
     - 25 MHz
     - 40.000
     - ring interface, clock select, lock outputs
   * - ``scan_clk``
     - 20 MHz
     - 50.000
     - core and ring trees in test mode

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - core tree
     - ring tree
     - ``scan_en``
   * - ``func_w`` (main)
     - ``test_mode`` 0, ``scan_en`` 0, N leg held at the join
     - ``clk_w``
     - ``clk_ring``
     - 0
   * - ``func_n``
     - ``test_mode`` 0, ``scan_en`` 0, W leg held at the join
     - ``clk_n``
     - ``clk_ring``
     - 0
   * - ``shift``
     - ``test_mode`` 1
     - ``scan_clk``
     - ``scan_clk``
     - input timed against ``scan_clk``, so that shift and capture are both
       checked

Hold is repaired with the three modes loaded together, since one tree carries
both functional clocks and the scan clock.

Clock mux
---------

Each leg has a two-flop synchronizer on its own raw clock and an integrated
clock gate (``sky130_fd_sc_hd__dlclkp``). The ring domain forms the leg
requests from the live select ``sel_live`` and the leg enables synchronized
back to ``clk_ring``::

   req_w = ~sel_live & ~en_n_ring
   req_n =  sel_live & ~en_w_ring

so a leg opens only after the ring domain has seen the other leg closed, and
the two gates are never open together. The gated legs pass through a clock
inverter each and are joined by a NAND2, so ``func_clk`` is
``gclk_w | gclk_n``. The test mux is built from three
NAND2 cells::

   core_clk = nand2(nand2(func_clk, ~test_mode), nand2(scan_clk, test_mode))

and the ring tree gets ``scan_clk`` through a test mux of the same structure.
Inside the mux the instance names are fixed, so that the constraints can name
their pins: ``u_join_inv_w``, ``u_join_inv_n``, ``u_join_nand``,
``u_test_nand_f``, ``u_test_nand_s``, ``u_test_nand_o``, ``u_gate_w``,
``u_gate_n``, ``u_ring_nand_f``, ``u_ring_nand_s``, ``u_ring_nand_o``.

The host writes the requested select ``CLK_SEL.sel``. A switch is in progress
while the requested value differs from ``sel_live`` or while the two
synchronized enables disagree with ``sel_live``. ``sel_live`` takes the
requested value only when the previous switch has completed and the core has
acknowledged quiet, or while the clock-select reset holds both legs closed
(see Resets).

The quiet request ``quiet_req`` is a ring-side register. It is wanted while
``PORT_HOLD.hold`` is set or a switch is in progress, and it falls as soon as
neither holds. Once it has fallen, it rises again only after the core's
``quiet_ack`` has been seen low (or the core is in reset) and 16 ring cycles
have passed, so a stale acknowledge never releases the live select.
``quiet_req`` is reset to 1 by ``clk_rst_n`` and not by ``ring_rst_n``, so a
ring reset during a switch keeps the core quiet.

The core synchronizes ``quiet_req`` with two flops (``port_quiet``, which is
also the sample hold ``smp_hold``). While it is high the core ignores ``smp_``
and ``sym_``, keeps ``nco_load`` low, lets the configuration link complete a
word that it has already offered (it never withdraws one), offers no new word
and holds the sequencer. The link's ``carrier_quiet`` rises one edge after
``cfg_valid`` and ``nco_load`` have been seen low under ``port_quiet``, falls
one edge after ``port_quiet`` falls, and resets to 1. The core sets
``quiet_ack`` when ``port_quiet`` and ``carrier_quiet`` are high and the
sequencer is not searching (state other than 1 to 4), and ``quiet_ack`` is
synchronized back to ``clk_ring``. ``quiet_ack`` resets to 1, so a core in
reset counts as quiet. When ``port_quiet`` falls the core clears ``quiet_ack``
and, if ``CTRL.run`` is 1, the sequencer restarts from the first hypothesis of
the now-live mode.

A switch from W to N runs as follows: the select write raises ``quiet_req``,
the core acknowledges quiet, ``sel_live`` changes, ``req_w`` falls, the W gate
closes in a low phase of ``clk_w``, the ring domain sees ``en_w`` low,
``req_n`` rises and the N gate opens in a low phase of ``clk_n``. The switch
completes when ``en_n_ring`` is high. Both clocks must run until then, because
a leg whose clock has stopped cannot close its gate. This is a limit of the
block.

The mux select paths into the clock gates are timed, with their clock-gating
setup and hold checks, in every mode at the slow and fast corners.

Clock-tree insertion budget
---------------------------

The core tree must have at most 0.6 ns of skew and 3.5 ns of insertion in each
mode, from the clock port to every register and SRAM clock pin. The table
gives the path to the latest core sink as built, a peak-search register
behind its clock gate, measured in run R28 in mode ``func_w`` at the slow
corner, with parasitics extracted with the kit's maximum RC rules and without
derates. Each delay includes the wire to the next stage.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - stage
     - cells
     - ss delay (ns)
   * - pin and port buffer
     - specified pin driver, ``clkbuf_16``
     - 0.318
   * - mux
     - leg ``dlclkp_2``, ``clkinv_2``, join ``nand2_2``, test mux
       ``nand2_4`` and ``nand2_8``
     - 0.979
   * - clock gate
     - ``sdlclkp_4`` beside the mux
     - 0.564
   * - feed
     - ``clkinv_16`` beside the gate, 1.9 mm of wire with a ``clkbuf_16``
       halfway
     - 0.791
   * - part, node and leaf
     - ``clkinv_16`` 0.325, ``clkinv_16`` 0.259, ``clkinv_8`` 0.189
     - 0.773
   * - insertion
     -
     - 3.427
   * - left to the target
     -
     - 0.073

The insertion is 3.438 ns in ``func_n`` and 2.994 ns in ``shift``, the
earliest sink arrives at 2.967 ns, and the skew is 0.460 ns in every mode. In
3.0 at 10.582 ns (R42) the core tree reaches 3.387 / 3.402 / 2.944 ns in
``func_w`` / ``func_n`` / ``shift`` with 0.427 ns of skew, and its latest
sink is again a peak-search register. In 3.2 (R68, R72) it reaches 3.437 /
3.450 / 3.008 ns with 0.552 ns of skew, and in 3.3 (R88, R89) 3.479 / 3.470 /
3.046 ns with 0.544 ns of skew, and its latest sink is a sequencer
register.
Release 1.2 had no gate on these paths and reached 3.330 ns with six
inverters below the mux. A gate costs its own 0.56 ns and a feed driven from
the mux area, against which the buffer trunks, two levels fewer and lighter
region trees save the rest.

Before the tree was built, a budget from the kit's Liberty came to 3.2 ns
with 1.5 mm of trunk, which leaves 0.3 ns for one further level or detours.
The clock pins therefore sit at the middle of the north edge with the mux
directly below them, and the core logic is kept in band N and the middle of
the corridor. The outer macros turn their control edges toward the middle of
the die, which shortens the detours to their clock pins.

The ``clk_fec`` tree has at most 0.5 ns of skew and 3.0 ns of insertion. It is
built toward 3.0 ns, within its skew budget, because the decoder's registers
sit at that latency and the soft-bus port budgets assume the same arrival on
both sides.

The tree estimate (``scripts/tree_estimate.py``) runs on every placement,
before the tree is built. It takes the Manhattan wire from the clock pin
through the mux to each sink at 0.6 ns/mm, in buffer stages of 300 µm, with
0.3 ns for the port buffer, 0.8 ns for the mux, and 0.8 ns for a datapath
clock gate and leaf buffer or 0.5 ns for a leaf buffer alone. It models the
planned tree, with buffers along the wire and the gates at the lowest level,
so its figures are estimates of the placement only. On the placement of R23
(release 1.0, whose placement 2.0 repeats closely) it gives:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ns)
     - target (ns)
     - spread before balancing (ns)
     - skew target (ns)
   * - core
     - 3.04
     - 3.5
     - 1.26
     - 0.6
   * - ``clk_fec``
     - 2.42
     - 3.0
     -
     - 0.5

The core tree of 1.0 came to 3.330 ns, 0.29 ns above the estimate, mostly
because the mux takes 1.021 ns where the estimate allows 0.8 ns. In 2.0 the
latest sink takes 2.130 ns from the mux output against the estimate's
1.94 ns, the difference being the gate's own delay. About 30% of the core
sinks (1,641 of 5,489) lie more than 1.5 mm of wire from the clock pins.

Clock trees as built
--------------------

The core tree is built by ``flow/core_tree.tcl``. The clock leaves the mux
output on four buffer trunks and on the 17 clock gates, which all stand
beside the mux. Every path from the mux output to a sink has four
inverters, and the buffers between them keep the clock's polarity.

A trunk is a ``clkbuf_16`` that drives the long feed toward one region of the
ungated sinks, with a ``clkbuf_16`` repeater halfway. A buffer loads the mux
output with 0.008 pF where an inverter trunk took 0.038 pF, which leaves room
for the gates' clock pins at about 0.42 ns of slew on the mux output. The
region root, two levels and the leaves split the region's sinks by straight
cuts of near equal count that keep groups compact, and a last-level node
drives at most five leaf inverters. A leaf serves about 22 sinks and is a
``clkinv_16`` where its estimated load is over 65 fF. The regions are found
from the placement. The north band and the corridor are split halfway up
the macro row above the die's middle, the north band at the widest gap
between its sinks, and the corridor at the east edges of the FFT banks
(``u_fft1``) and of the averages' east bank (``u_avg1``). The soft-bus tree
is split at the die's middle. The script prints each bound as it finds it.

A clock gate sees the true clock at the mux output, so its enable has
almost a whole cycle. It drives an inverter beside it, which carries the
clock over the feed to the gate's sinks, one inverter at each of at most two
parts of them, a level of nodes that each drive up to four leaves, and the
leaves. The FFT's gate has a first inverter, at most a ``clkinv_8``, for each
of its two parts instead: its one feed detoured round the FFT banks through
the gap in the macro row to 1,749 µm of wire and gave its part inverters
0.60 ns edges at ss in the first 3.0 layout (R32). A first inverter for each
part of every two-part gate doubled the load on those gates' outputs and took
the duty-cycle distortion to 0.30 ns (R34), so only the FFT splits, and its
two ``clkinv_8`` load the gate as one ``clkinv_16``. A last-level node with
five leaves gets a sibling when the star wire to its leaves passes 1.5 mm
(the score table's node had 1.79 mm and 0.58 ns edges in R32). A part
inverter that would drive more than five nodes gets a twin beside it on the
same feed, which takes the nodes on one side of a straight cut (the FFT's
east part drove six nodes at 0.458 ns in R59). The part
inverters stand a quarter of the way toward the gate (with 15% the
sequencer's feed reached 0.458 ns in R59, and with 20% the peak search's
0.495 ns in R69), and a feed longer than 1.7 mm
(the reconfiguration unit's in 3.2) gets a ``clkbuf_16``
halfway, on the side of the macro row that faces its parts, so that the
feed edges stay under 0.45 ns. A part
inverter never stands in the soft-bus band, whose met3 tracks the soft bus
takes: a feed that ran along the band to a part inverter in it dropped to
510 µm of met1 and reached 0.567 ns (the peak search's, R54), so such an
inverter moves to the row above the band. A lane's gate gets a part on each
side of macro row M1 when some of the lane's registers lie in the corridor:
with one part, lane 1's part inverter stood in the channel east of
``u_env1`` and drove nodes on both sides over 1.85 mm of wire at 0.555 ns
(R54). The FFT's part
inverters stand instead at the corridor end of the channel in macro row M1
through which the path from the gate to the part is shortest (the west
control channel for the west part, the channel between ``u_fft0`` and
``u_env1`` for the east part), so that each ``clkinv_8`` drives only the run
from the gate through the channel and the part inverter's ``clkinv_16``
carries the clock on through the corridor. With the part inverters a quarter
of the way toward the gate, the east feed went on 300 µm through the corridor
after the channel, crossed the channel's crowded mouth in 25 short pieces
with jogs down to met1 (605 Ω against 402 Ω for the west feed of about the
same length) and reached 0.507 ns at ss (R38); at the channel's end it is
982 µm of wire at 0.347 ns (R40). An inverter, and not a buffer, drives each long feed, because the
rise and fall delays of a buffer under a long wire add up along the path
where those of inverters alternate. With buffers there the duty-cycle
distortion reached 0.31 ns. The gate outputs keep their RTL net names and
are kept from repair with the tree's own nets.

The finish stage mends the FFT's split feeds on the routed block
(``flow/tree_twins.tcl``). Where a twin's feed reads over 0.45 ns at ss,
each first cell of the gate's feeds becomes a ``bufinv_16`` and the twin a
``clkinv_8``, and a part whose net reads over 0.42 ns gets a twin on its
feed. In the 3.3 layout the west feed of 1,376 µm, with the part inverter
and a ``clkinv_16`` twin at its end, reached 0.485 ns from its ``clkinv_8``
(R80), and a ``clkinv_16`` there slowed the gate's output to 0.32 ns and
took the duty-cycle distortion to 0.23 ns (R83). The ``bufinv_16`` loads the
gate with 0.007 pF, and its rising delay exceeds its falling delay by about
0.13 ns, against the rest of the path, so the FFT's sinks have +0.11 to
+0.13 ns of distortion where the other sinks have about -0.17 ns (R88).
The changed nets are routed again and must stay within 0.44 ns on that
stage's extraction.

On a trial global route of the placed tree, each region root and the first
inverter of each gate tree are balanced: an early branch gets clock buffers
in front of its root, each of the size that brings the median arrival of its
sinks nearest the target, and then the root size that brings it nearest.
The target is the 75th percentile of the branches' medians (the FFT's two
feeds count once, with the later), not the latest
one, because the trial route misjudges the long gate feeds by up to 0.4 ns
against extraction, and padding every branch up to the latest added that
error to the insertion. The soft-bus tree has a buffer trunk at the pin for
each stage, with four repeaters on the 1.4 mm feed, and is balanced to
2.8 ns with the 5% derate. Its reset synchronizer is placed beside the
stage 1 registers. The tree nets, the gate outputs and the mux output are
kept from every later repair. Every trunk, repeater, root, first-level and
gate feed net, and every net that feeds a gate tree's far nodes, is
routed with twice the width and spacing on met3 and met4, and on those two
layers alone: a feed that ran 579 µm on met1 along the soft-bus band reached
0.514 ns (R67).
The ring tree is left to the tree builder.

Clock gating
------------

Every core unit that is idle for a large part of the workload has its
registers behind an integrated clock gate (``acq_clock_gate`` with
``TEST_ENABLE(1)`` and ``DRIVE(4)``, an ``sdlclkp_4``) inside the unit's
module, named ``u_clock_gate``, or ``u_clock_gate_comb`` for the CIC's second
group. A gate's enable is the OR of its unit's busy state and of every event
that must reach the unit on the next edge. The gate's latch is transparent
while the clock is low, so an enable that is high in cycle c passes the edge
that ends cycle c. No unit waits for its clock, and no cycle count changes.

A register under a gate may only hold while the gate is closed: in every
cycle in which it would change with the gate replaced by the plain clock,
the enable is high. Data registers that are read only with a valid flag (the
pipeline data of the envelope, FFT, averager and peak search, and the
sweep's symbol register) therefore load only with that flag, so that every
register of a group changes only on a term of its gate's enable. They differ
from a free-running register only in cycles in which no logic reads them.
The hold check of ``scripts/gate_activity.py`` compares D and Q of every
register behind a gate at every edge that the gate holds back, on the
workload run of the netlist, and fails on any difference.

Every enable also has the term ``~rst_n``. In silicon the asynchronous reset
acts without a clock, but an event-driven simulation applies a reset that is
low from time zero only at a clock edge, and the term keeps the gates open
while the core is in reset so that gated and plain registers reach their
reset values alike.

The test enable of every gate, the lane gates included, is
``gate_test_enable = scan_en | test_mode``, so every gate is open in shift
and in capture. The enable cones are then not observed through the
registers that they gate, which costs the fault coverage of those cones.
``test_mode`` is a constant in every mode, so the test enable is not timed
as a path.

The idle fractions below are the share of the 91,375 core cycles of the
workload run (from the release of the core reset to the end of the run) in
which the gate passes no edge, measured on the synthesized netlist by
``make gate-activity``. The windows are the sequencer's states. The run
spends 65,369 cycles in ``SPECTRUM``, 402 in ``PEAK``, 56 in ``CONFIG``,
21,675 in ``SWEEP`` (64 dwells of 32 symbols with a gap of 148 cycles) and
2,916 in ``LOCKED``. The check holds each gate to a closed fraction 0.02
below the measured one in every window where it is closed for 70% of the
cycles or more (``tests/power/gate_windows.txt``).

.. list-table::
   :header-rows: 1
   :widths: 18 16 30 14 10 12

   * - gate
     - registers
     - enable terms
     - opens on
     - idle (run)
     - idle windows
   * - ``u_envelope``
     - 98, all
     - ``smp_valid & ~smp_hold``, the input, square and envelope valids
     - a sample
     - 0.221
     - ``SWEEP`` 0.74, ``LOCKED``
   * - ``u_cic``
     - 244: phase, stage valids, integrators
     - ``env_valid``, step valids and outputs, ``hyp_start``
     - an envelope value
     - 0.221
     - ``SWEEP`` 0.74, ``LOCKED``
   * - ``u_cic`` (``_comb``)
     - 466: comb delays, combs, comb valids, settle count, output
     - the last step output, comb valids, ``cic_valid``, ``hyp_start``
     - a decimated value
     - 0.221
     - ``SWEEP`` 0.74, ``LOCKED``
   * - ``u_frame_writer``
     - 31, all
     - ``cic_valid``, ``hyp_start``, ``env_release``
     - a CIC output
     - 0.610
     - ``SWEEP`` 0.87, ``LOCKED``
   * - ``u_fft``
     - 843, all
     - ``busy``, the full flag of the next envelope bank, ``bin_valid``,
       ``hyp_start``
     - a full envelope bank
     - 0.501
     - ``PEAK``, ``CONFIG``, ``SWEEP``, ``LOCKED``
   * - ``u_averager``
     - 238, all
     - ``bin_valid``, bin tags, ``write_valid``, ``frame_done``,
       ``hyp_start``
     - the first bin of a split pass
     - 0.910
     - ``SPECTRUM`` 0.87, ``SWEEP``, ``LOCKED``
   * - ``u_peak_search``
     - 364, all
     - ``avg_done``, ``hyp_start``, the scan and its tags,
       ``spec_rd_req``, the readback and its tags, ``spec_rd_ack``, the
       threshold test, ``ps_done``
     - an average done, a ``SPEC_DATA`` request
     - 0.994
     - ``SPECTRUM``, ``SWEEP``, ``LOCKED``
   * - ``u_reconfig``
     - 85, all
     - state not idle, ``cfg_start``, ``carrier_abort``, ``cfg_done``
     - a configuration start
     - 0.999
     - all but ``CONFIG``
   * - ``u_cfg_link``
     - 41: ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - ``word_valid``, ``cfg_valid``
     - a word offered
     - 1.000
     - all but ``CONFIG``
   * - ``u_sweep``
     - 317, all but ``symbol_valid``
     - state not idle, ``sweep_start``, ``carrier_abort``, ``nco_load``
     - a sweep start
     - 0.763
     - all but ``SWEEP``
   * - ``gen_lane[l]``
     - 309 each
     - ``sweep_start``, ``lane_begin``, ``lane_accept``, stage valids,
       score load
     - a dwell's first symbol
     - 0.887
     - all but ``SWEEP``; ``SWEEP`` 0.52
   * - ``u_score_table``
     - 90, all
     - ``sweep_start``, ``carrier_abort``, lane 0's score valid, the
       compare and write, ``score_rd_req``, the read and its tags,
       ``score_rd_ack``
     - a lane score, a ``SCORE_DATA`` request
     - 0.996
     - every window
   * - ``u_sequencer``
     - 409: hypothesis, configuration and sweep settings, results, frame
       count
     - the hypothesis starts, ``ps_done``, ``cfg_done``, ``sweep_done``,
       the rise of ``CTRL.run``, ``frame_done``
     - a start, a result, a frame
     - 1.000
     - every window
   * - ``u_regs``
     - 388: configuration registers, hypothesis table, ``rdata_reg``
     - the mailbox access start, ``spec_rd_ack``, ``score_rd_ack``
     - a mailbox access, a readback answer
     - 0.996
     - every window

At ``LANES`` = 4 the block has 17 gates, the 13 of the units in the table
(``u_envelope``, ``u_cic`` with ``u_clock_gate`` and ``u_clock_gate_comb``,
``u_frame_writer``, ``u_fft``, ``u_averager``, ``u_peak_search``,
``u_reconfig``, ``u_cfg_link``, ``u_sweep``, ``u_score_table``,
``u_sequencer`` and ``u_regs``) and one in each lane
(``gen_lane[0]`` to ``gen_lane[3]``, ``u_lock_lane.u_clock_gate``). Each is an
``sdlclkp_4`` whose instance ends in ``gen_cell.u_cell``. All 17 stand in one
cluster beside the clock mux output, within about 90 µm by 40 µm, so that
every enable is timed against the clock at the mux, and each drives its own
feed to its unit. Their places in the 3.0 layout and the enable slack of
each gate are in the run record of the release.

A window without a figure is closed for more than 97% of its cycles. The
registers left on the plain core clock are the synchronizers and the
mailbox state of ``u_regs`` (14 flops), the sequencer's state walk with its
start and abort pulses and the status bits that the ring samples (21), the
lanes' stage valids and score valid (15 each), the link's
``carrier_quiet``, the sweep's ``symbol_valid``, and every SRAM wrapper,
which keeps its half-cycle read timing unchanged. These registers launch the
enables or follow their inputs on every edge, so a gate in front of them
would never close.

Every enable is launched by core registers or, for the envelope, by the
``smp_valid`` input. The gates stand beside the mux on its output (see Clock
trees as built), so the enable of each gate has a whole cycle less the
clock's insertion at the launching register. The clock-gating setup and hold
of every gate's enable are checked in every mode at both corners by
``scripts/gating_checks.py``.

Latencies with the gates
~~~~~~~~~~~~~~~~~~~~~~~~

Every event that starts work in a gated unit is a term of that unit's
enable, so no gate adds a wake-up cycle:

* ``SPEC_DATA``: the request in cycle c sets the peak search's pending flag
  at the end of c, its read in c+1 and its tags keep the gate open, and the
  answer is visible in c+4, which also opens the ``u_regs`` gate for
  ``rdata_reg``.
* ``SCORE_DATA``: the request in cycle c is answered in c+4 as before, with
  the score table held open by its pending flag and read tags.
* Retune: edge 0 takes the dwell's last symbol with the sweep open, edges 1
  to 6 are the lane pipeline, lane 0's score valid opens the score table for
  edge 7, and edge 8 launches the next NCO word, 8 edges against the bound of
  9.
* Frame interval: the full flag of the next envelope bank opens the FFT on
  the edge at which ``busy`` rises, so the frame interval stays at 8,192
  cycles at R = 2.
* Mailbox: its state machine and synchronizers are not gated, a write or a
  register read happens at the edge that ends the access start's cycle, and
  the ring-side timing and the 1,024-cycle time-out are unchanged.
* Configuration link: ``word_valid`` opens the link in the cycle in which a
  word may load, and ``cfg_valid`` keeps it open until ``cfg_ready`` takes
  the word.

Gates at resets, clock switches and transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gated register that has a reset has an asynchronous one, so a reset
acts whether its gate is open or closed. Synchronous clears (``hyp_start``,
``sweep_start``, ``carrier_abort``) are enable terms. While ``core_rst_n``
or ``clk_rst_n`` holds the core in reset, every gate is open and every other
load condition is at its reset value, so the registers without reset hold.
An access in the first cycle after a reset opens its gate by its own term.
No gated register is on ``clk_ring`` or ``clk_fec``, so ``ring_rst_n`` and
``fec_rst_n`` alone reach no gate.

At a live clock switch the core clock stays low between the last pulse of
the old leg and the first of the new one. The gate latches are transparent
in that phase and hold the enables of the present state, so a unit that is
busy across the switch (an FFT pass or a readback, which the quiet
handshake does not wait for) sees the first edge of the new clock as any
other edge. A gate passes only whole pulses of the core clock, because its
latch is closed while the clock is high.

A register under a closed gate holds exactly what it would hold without the
gate, so the first edge after a gate opens computes from the present values
of every input as the plain design does. An SRAM read is followed by the
unit's own tag through its latency, and each tag is an enable term, so the
unit is open on the edge that takes the data. A readback in flight keeps the
peak search or the score table open until its answer, and a word waiting on
``cfg_ready`` keeps the link open.

Operand isolation
~~~~~~~~~~~~~~~~~

The load conditions of the data registers keep the FFT's products, the
averager's squares and power pipeline, the peak search's compare and the
lanes' derotation multipliers from toggling on data that no stage reads. The
largest share is the sweep's symbol register, which followed ``sym_i`` and
``sym_q`` on every edge, so that the lanes' 16 multipliers toggled at the
symbol rate through the whole spectral phase. No further isolation is
added. The envelope, CIC and frame writer keep running on samples that reach
no frame from the end of an average to the next hypothesis start, but in the
workload that is under 1% of the run, and stopping them would change the
frame accounting that ``FRAME_COUNT`` shows.

Hold ECO
--------

The last stage of the flow, ``10_eco``, works on the routed and filled
database. It times hold in each mode at the fast corner with the minimum RC
rules and, where the worst slack is under 0.08 ns, repairs it with every
existing cell locked. The margin is the 0.05 ns of hold that sign-off
requires plus the up to 0.025 ns by which the stage's timer reads hold more
optimistically than the sign-off timer, rounded up. The stage routes the
touched nets incrementally, fills again and checks setup in each mode at the
slow corner. The clock trees and the
soft-bus registers are kept. With nothing to repair it passes the database
through. It writes ``final.odb``, ``final.def`` and ``final.v``, from which
the GDS and the hand-off views are made.

Duty cycle
----------

At 78.75 MHz the low phase of ``clk_w`` is 6.349 ns, and the requirements allow no core
clock phase under 6 ns, including the 200 live switches of the netlist test.
An OR join and a mux cell fall slower than they rise at the slow corner
(``or2_4`` 0.33 ns rise and 0.59 ns fall, ``mux2_4`` 0.42 and 0.62 ns), which
takes about 0.46 ns from the low phase and leaves 5.9 ns. The mux is built
from inverting stages instead. Each stage turns a rising edge into a falling
one, so the rise-fall difference of one stage is largely cancelled by the
next. As built in 2.0, a core path has the port buffer, a ``dlclkp_2`` leg, a
``clkinv_2`` and three NAND2, and then either a buffer trunk, a repeater and
four inverters or a clock gate and four inverters. The long feeds below the
gates are driven by inverters for that reason, since the rise and fall
delays of a buffer under a long wire add up along the path (0.31 ns of
distortion in a trial with buffers there). R28 measured at most 0.187 ns of
duty-cycle distortion from pin to sink (``func_w``, slow corner, extracted,
no derates), 0.186 ns in ``func_n`` and 0.178 ns in ``shift``. A gate's
own rise-fall difference of up to 0.11 ns at the mux output's 0.43 ns edge
is partly cancelled by the four inverters below it. In the 200-switch test
the shortest phase was 6.298 ns at the mux output and 6.180 ns at a sink (R28,
slow corner).

The budget from pin to sink is 0.25 ns of duty-cycle distortion at
78.75 MHz. The block needs each phase of ``clk_w`` at its pin to be at least
6.25 ns there.

The 94.5 MHz grade (``clk_w`` at 10.582 ns) takes the same fractions of the
half period. No core-clock phase may be shorter than 5.0 ns (6 ns × 10.582 /
12.698 = 5.000 ns), each phase at the pin must be at least 5.208 ns, and the
budget from pin to sink is 0.208 ns, which 2.0 met with 0.187 ns. These are
the grade's figures, derived here, not the customer's. The constraints set a
5.0 ns minimum pulse width on ``clk_w`` and 6.0 ns on ``clk_n`` and
``scan_clk``, so that sign-off checks the high and the low phase at every
sink and corner. No check becomes harder at 78.75 MHz, since every bound of
the constraints is set by the shorter period.

A live switch produces no short phase. A gate opens and closes only while its
clock is low, so the last pulse of the old leg and the first of the new one
are whole, and the gap between them is several ring cycles long.

Uncertainty and latency
-----------------------

The uncertainty is the customer's figure in every mode and in every
constraint file, before and after the tree: setup 3% of the period, hold
50 ps. It covers what the timer cannot compute from the netlist, which is the
jitter of the synthesizers and the tree's unmodelled variation. On-chip
variation is covered separately by the 5% timing derates, so it is not
counted again.

.. list-table::
   :header-rows: 1

   * - clock
     - setup (ns)
     - hold (ns)
   * - ``clk_w``
     - 0.318
     - 0.050
   * - ``clk_n``
     - 0.750
     - 0.050
   * - ``clk_fec``
     - 0.334
     - 0.050
   * - ``clk_ring``
     - 1.200
     - 0.050
   * - ``scan_clk``
     - 1.500
     - 0.050

No skew term is added to the setup uncertainty before the tree is built.
Skew is a property of the built tree, and *Clock Characteristic Constraints
(4)* (in Chinese, title translated), section 4, third item, warns that adding
a skew figure to the uncertainty counts it twice once the clocks are
propagated. The uncertainty therefore carries no skew, and needs no revision
after the tree, unlike the pre-tree margin described in *How does
clock uncertainty modeled with set_clock_uncertainty differ from clock latency
modeled with set_clock_latency, and why are both needed?* (pdVerse STA Mentor
Guide), sections "Technical Explanation" and "Practical Example". Of the
components listed in *Setup Uncertainty in Digital Circuits Explained* (in
Chinese, title translated), section 2, the jitter is in the uncertainty, the
skew comes from the tree, and on-chip variation and model margin come from
the derates. Following its section 9, the skew is estimated from the placement
by the tree estimate (see Clock-tree insertion budget) and measured after the
tree is built. Slack before the tree does not include the skew and must be
read with that estimate beside it.

Mode ``shift`` keeps the 3% of the 50 ns scan period (1.5 ns), more than the
separate scan margin of 0.8 ns shown in *Clock Characteristic Constraints
(4)*, section 4, fourth item. Each mode is analysed on its own, so the switch
between modes is covered by the glitch-free mux and the pulse-width check,
not by uncertainty.

No clock latency is set. Before the tree a network latency estimate would move
every register of a clock alike and would cancel on the port paths, whose
budgets count from the mean clock arrival at the registers. After the tree the
clocks are propagated and the real latency replaces any estimate, as *Clock
Characteristic Constraints (4)*, section 3.2, describes. Source latency
belongs to the demodulator top, which is given the block's insertion in the
integration notes.

Port budgets
------------

Budgets are a percentage of the period of the port's clock and count from the
mean clock arrival at the registers. In mode W the core ports are timed
against ``clk_w``, in mode N against ``clk_n``, and in mode ``shift`` against
``scan_clk`` with the same percentages, because the tester drives them on the
scan clock during capture. Every input is driven by
``sky130_fd_sc_hd__buf_2`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - core
     - 40%
     -
   * - ``sym_i``, ``sym_q``, ``sym_valid``
     - core
     - 45%
     -
   * - ``nco_word``, ``nco_load``
     - core
     -
     - 50%
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``, ``cfg_ready``
     - core
     - 45%
     - 45%
   * - ``soft_in_data``, ``soft_in_valid``, ``soft_out_data``,
       ``soft_out_valid``
     - ``clk_fec`` (every mode)
     - 45%
     - 45%
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``,
       ``ring_out_valid``
     - ``clk_ring`` (``scan_clk`` in ``shift``)
     - 40%
     - 40%
   * - ``lock_searching``, ``lock_rate``, ``lock_locked``, ``lock_failed``
     - ``clk_ring`` (``scan_clk`` in ``shift``)
     -
     - 40%
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - core
     - 40%
     - 40%
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_ring`` (``scan_clk`` in ``shift``)
     - 40%
     - 40%
   * - ``scan_en``
     - ``scan_clk`` (``shift``), held at 0 otherwise
     - 40%
     -
   * - ``core_rst_n``, ``ring_rst_n``, ``fec_rst_n``, ``clk_rst_n``
     - asynchronous
     - bounded by the period of the fastest clock reached, no hold check
     -
   * - ``test_mode``
     - static
     - case analysis in every mode
     -

The plan leaves the ``lock_`` and scan budgets to this specification. The
``lock_`` pins are registered levels on the ring clock that the host samples
through its own synchronizers. They leave the block on the south edge with
the ring outputs, so they take the ring's 40%, which leaves 24 ns for the
path from the south band to the pin. The scan ports also sit on the south
edge and take 40% of the clock of their chain, which is ``scan_clk`` in mode
``shift``. That leaves 30 ns inside the block in shift, enough for the
``scan_en`` buffer tree, which reaches every scan flop and the test enable of
every datapath clock gate, and for a chain end anywhere in the core. In the
functional modes the chains still connect ports to registers, so the scan
ports keep the same share of the core or ring clock, and ``scan_en`` is held
at 0. In mode ``shift`` scan drives the reset pins of the core and ring
domains directly, so ``core_rst_n`` and ``ring_rst_n`` are timed there as
inputs at 40% of ``scan_clk``.

Paths between the ring domain and the core clocks, and between the ring
domain and each mux leg, end in two-flop synchronizers or carry words held
stable under a synchronized handshake. Each direction is bounded by a maximum
delay of the faster period of the pair (10.582 ns to and from ``clk_w``,
25 ns to and from ``clk_n``), with no hold check, so that a held word settles
before its qualifier is sampled.

SRAM read budget
----------------

The macros have a typical view only (``TT_1p8V_25C``), and they give read data
after the falling edge, so every read has half a cycle to reach its register.
To cover the missing corners, the constraints derate the seven macro
instances by the ratio of standard-cell delays between each corner and the
typical one. The ratio is the median over every ``cell_rise`` and
``cell_fall`` table of the kit's standard cells, which is 1.79 from
``tt_025C_1v80`` to ``ss_100C_1v60`` and 0.65 from ``tt_025C_1v80`` to
``ff_n40C_1v95``. The
sign-off's 10% derate on instances with only a typical view is applied on
top, always on the pessimistic side.

.. list-table::
   :header-rows: 1

   * - corner
     - early derate
     - late derate
   * - slow (``ss_100C_1v60``)
     - 0.90
     - 1.10 × 1.79 = 1.969
   * - typical (``tt_025C_1v80``)
     - 0.90
     - 1.10
   * - fast (``ff_n40C_1v95``)
     - 0.90 × 0.65 = 0.585
     - 1.10

The derates apply to the macros' cell delays, and the late factor also to
their timing checks. The layout flow times the slow corner alone and so
takes the slow row.

The worst read is in mode W at the slow corner and the 94.5 MHz grade. It is an estimate, because it
rests on the typical-only model:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - shortest phase of ``clk_w`` at a sink (5.208 ns pin phase less the
       0.208 ns duty-cycle budget; the ideal half period is 5.291)
     - 5.000
   * - setup uncertainty
     - -0.318
   * - skew between macro and register clock pins, at most
     - -0.600
   * - macro falling edge to ``dout0`` (0.529 typical at the table's largest
       load) × 1.969
     - -1.042
   * - wire from ``dout0`` to the register beside the macro
     - -0.050
   * - register setup at ss
     - -0.300
   * - slack (estimate)
     - 2.690

The address and mask pins carry a 0.04 ns transition limit that no kit cell
meets, and their delay tables end at that slew, so delays beyond it are
extrapolated and are estimates as well. These pins are held instead to
0.5 ns, the limit that the same view sets on its other inputs, and the whole
design has the same 0.5 ns maximum transition.

Resets
======

Each reset is asserted asynchronously and released through a synchronizer on
its own clock. ``test_mode`` bypasses the synchronizers, so scan controls the
reset pins directly. No port accepts a transfer while the logic behind it is
in reset. The outcome at the ports is given in the interface description.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - reset
     - acts on
     - alone
   * - ``core_rst_n``
     - every core-domain register that has a reset
     - stops acquisition and clears the datapath, status and results. Sets
       ``quiet_ack`` to 1 and ``core_up`` to 0. ``nco_load`` and
       ``cfg_valid`` are low while it is asserted. The clock, the clock
       select and the ring domain are untouched.
   * - ``ring_rst_n``
     - ring node except its word position, mailbox except its command
       registers, ``PORT_HOLD``, ``lock_`` outputs
     - drops every ring word while asserted, and clears a pending mailbox
       request and the port hold. The command that the core may be sampling
       stays as issued. The clock select, the quiet request and the core keep
       running.
   * - ``fec_rst_n``
     - soft-bus valid bits
     - clears both valid bits. The data bits are not reset.
   * - ``clk_rst_n``
     - mux legs, ``req_w``, ``req_n``, ``quiet_req``, the ring-side
       synchronizers of the leg enables, ``quiet_ack`` and ``core_up``, and
       every core-domain register that has a reset. Sets ``PORT_HOLD``
     - resets the core as ``core_rst_n`` does, so ``nco_load`` and
       ``cfg_valid`` fall at once, then closes both gates with ``quiet_req``
       and ``PORT_HOLD`` set, while ``sel_live`` follows ``CLK_SEL``. The leg
       that ``CLK_SEL`` names opens after the release, and the core leaves
       reset on its second or third edge. The ports stay quiet until the host
       clears ``PORT_HOLD``. The ring node goes on serving packets.
   * - ``ring_rst_n`` and ``clk_rst_n`` together
     - all of the above, and ``CLK_SEL``, ``sel_live`` and the ring node's
       word position
     - the power-up reset of the ring and clock-select logic. The select
       returns to W.

The resets are released by ``u_core_reset_sync`` on the core clock,
``u_ring_reset_sync`` on the ring tree and ``u_fec_reset_sync`` on
``clk_fec``. Inside ``u_clock_mux``, ``u_reset_sync_w`` and ``u_reset_sync_n``
release the legs on the raw ``clk_w`` and ``clk_n``, and ``u_reset_sync_ring``
releases the ring-side clock-select state on the ring tree. Both enables reset
low and the select resets to W at power-up, so the core clock runs before the
core reset is released. ``u_core_reset_sync`` is reset by ``core_rst_n`` and by
``clk_rst_n``, so either pin holds the core in reset. In test mode the core
reset bypasses it and follows ``core_rst_n`` alone, so scan keeps sole
control of the core reset. ``ring_rst_n`` alone leaves the
clock select and the quiet request alone, so a ring reset never moves the
core to another clock while its neighbours stay on the old one, and a ring
reset during a switch keeps the core quiet. Both resets together are the
power-up reset of the ring and clock-select logic, and the host uses them
together only at power-up.

The ring node's word position, ``CLK_SEL`` and ``sel_live`` are reset by
``overlap_rst_n``, the OR of the synchronized ring and clock-select resets,
which is asserted only while both are. The position keeps counting the words
of a packet through either reset alone. A packet that arrives while the ring
reset is asserted is dropped whole after the release, with its data words
neither forwarded nor taken for a header. Through ``clk_rst_n`` alone the
node serves every packet and passes other nodes' words unchanged. After an
overlap the position starts at 0 and finds the packet framing at the first
cycle with ``ring_in_valid`` low. The OR cannot glitch into a reset unless
one reset is released in the same instant as the other is asserted, which
can leave the select at either value and is treated as an overlap.

While the clock-select reset is asserted, ``sel_live`` takes ``CLK_SEL`` on
every ring edge and ``PORT_HOLD`` is set on every ring edge. Both legs are
held closed then, so the live select can change without a switch, and the
block restarts on the clock that ``CLK_SEL`` names with its ports quiet until
the host has brought the neighbours to that clock and cleared the hold. Both
registers take the synchronized reset as data. It falls asynchronously, so
the first edge after the assertion may resolve either way, and the next edge
sets the value. ``clk_rst_n`` is held for at least three ring cycles.

The mailbox command registers (direction, address and write data) and the
output words ``cfg_addr``, ``cfg_data`` and ``nco_word`` have no reset, 105
flops in all. The command changes only when a command is accepted, with no
access in flight, so a ring reset never changes what the core samples. A core
reset clears ``cfg_valid`` and ``nco_load`` alone, so a receiver whose edge
meets the reset takes the whole word or nothing.

Scan
====

Every register of the core and ring domains is a scan flop. The registers on
``clk_fec`` (the soft-bus stages, which are the decoder's, and their reset
synchronizer) and those on the raw ``clk_w`` and ``clk_n`` (``u_sync_w``,
``u_sync_n``, ``u_reset_sync_w`` and ``u_reset_sync_n``) are not.
``u_reset_sync_ring`` runs on the ring tree and is scanned with the ring
domain.

There are 8 chains. Chains 0 to 6 hold the core domain at equal lengths
(within one flop) and chain 7 holds the ring domain, so no chain crosses a
tree and no lockup latch is needed. The flops are swapped for their scan
twins after the floorplan and stitched after the first global placement. The
core flops are cut by x into seven strips of equal count, and each strip is
ordered nearest-neighbour from its southmost flop. No chain ends on a
synchronizer stage, so that no synchronizer drives a long wire to a port. In
the current layout chains 0 to 6 hold 783 or 784 flops and chain 7 holds 249.
Shift runs at 20 MHz with ``test_mode`` high, and the datapath clock gates
(``sdlclkp``, test enable on ``scan_en``) are open during shift.

Floorplan
=========

Outline
-------

The die is a rectangle of 1.6:1 with the long side west to east. The core
sits inside it with margins of 16 µm west and east and 10 µm north and
south. Because 32 / 20 is also 1.6, the core is 1.6:1 as well. Starting
utilization is the flow's floorplan utilization: standard-cell and macro area
of the scan-inserted netlist over the core area, at 46%. The flops are
counted at the size of their scan twins, because they are swapped only after
the floorplan. The outline follows from the netlist:

.. code-block:: text

   A_core = (A_cells + A_macros) / 0.46
   H      = the die height that solves (1.6 H - 32 µm) (H - 20 µm) = A_core
   rows   = round((H - 20 µm) / 2.72 µm)
   sites  = round((1.6 (2.72 µm rows + 20 µm) - 32 µm) / 0.46 µm)
   core   = (0.46 µm sites) by (2.72 µm rows)
   die    = (core width + 32 µm) by (core height + 20 µm)

The rows are rounded first and the sites are then fitted to the resulting
die height, so the die width lies within half a site of 1.6 times the die
height, which is within 0.01%. The floorplan check allows 0.1%. The die's
lower-left corner is offset from the origin by the remainder of the margins
on the site grid, so that the core starts on a site.

The floorplan of run R03 (placement, commit 86ae79b) has 392,555 µm² of
cells and 1,897,943 µm² of macros. Its core is 2,824.40 × 1,765.28 µm (649
rows of 6,140 sites) at 45.94% utilization, and its die is
2,856.40 × 1,785.28 µm (1.59997:1). The exact outline follows the netlist and
is fixed at RTL freeze.

Bands
-----

.. code-block:: text

    north: resets, smp_, sym_, clocks (middle), nco_, cfg_
    +--------------------------------------------------------------------+
    | band N   input registers, envelope, CIC, clock mux under the clock  |
    |          pins, lock lanes, sweep, sequencer, reconfiguration, regs  |
    | row M1   [env0]   [fft0]   [env1]   [score, data edge north]        |
   W| corridor frame writer, FFT, averager, peak search                  |E
    |          soft-bus band on met3: stage 1 (west) ... stage 2 (east)  |
    | row M2   [avg0]   [fft1]   [avg1]   logic                           |
    | band S   ring interface, clock select, lock outputs, scan ports     |
    +--------------------------------------------------------------------+
    south: ring_, lock_, scan_

The band heights from north to south are about 374, 417, 405, 417 and
154 µm in the current outline. The macros stand in two rows, listed from west
to east:

.. list-table::
   :header-rows: 1

   * - row
     - macros and orientations
     - data edge
   * - M1
     - ``u_env0`` (MY), ``u_fft0`` (R0), ``u_env1`` (MY), ``u_score`` (MX)
     - south, into the corridor, except ``u_score``, whose data edge faces
       north toward the lanes in band N
   * - M2
     - ``u_avg0`` (R180), ``u_fft1`` (MX), ``u_avg1`` (R180)
     - north, into the corridor

The data edge is the port-0 edge of each macro (data, address and ``wmask``).
``u_fft0`` sits above ``u_fft1`` so that the butterfly lies between them.
``u_env0`` and ``u_avg0`` are flush with the west edge of the core and
``u_score`` with the east edge, because shorter rows get no taps. The port-0
control pins lie on a short edge. The outer macros are mirrored so that their
control pins share a channel with their neighbour's and face the middle of
the die. These two control channels take equal shares of the spare width
(about 117 µm each in the current core), and the channel between ``u_fft0``
and ``u_env1`` (and below it, between ``u_fft1`` and ``u_avg1``) carries only
the tied port-1 pins and is 60 µm wide. Every channel is at least 60 µm, and
soft blockages keep logic out of the channels. Each macro keeps a 10 µm halo.

The top edge of every SRAM lies 0.8 µm above a multiple of 6.9 µm (the
global routing grid) counted from the die corner, which keeps the pins along
that edge routable. The clock mux and its leg synchronizers are held to an
inclusive region at the middle of the north edge, directly under the clock
pins.

Soft-bus band
-------------

The soft bus runs straight on met3 across the corridor. Its 129 bits need 129
met3 tracks at 0.68 µm, or 87.7 µm. The band is 40 whole rows in the middle
of the corridor, 108.8 µm tall (160 tracks), and the 31 spare tracks take the
connections to the stage registers and the jogs at the band's ends. The pins
lie on met3 inside the band's height on both edges, one track apart and at
the same heights, with bit 0 southmost and the valid bit northmost. Stage 1
is held to an inclusive region at the west end of the band and stage 2 to one
at the east end, so the ports have short paths and the run of about 2.8 mm
between the stages has a whole ``clk_fec`` cycle (11.111 ns). The regions
admit other cells, so that the port buffers can stand in them.

The rows across the band are kept. A soft blockage keeps other logic out of
the band between the two regions during placement, and repeaters that the
router needs can still stand on those rows. The rows keep their met1 rails,
and where a met4 strap crosses a rail the grid's via stack blocks the met3
tracks nearest the rail, so not every track runs straight past a strap.
Reserving met3 in the band for the bus is done at the routing stage, which
must leave room for the bus around those stacks. Sign-off routing and the
``clk_fec`` slack check the routed result.

Over 2.8 mm, met3 has about 0.44 kΩ and 0.6 pF. A ``buf_16`` at stage 1
drives that in about 0.83 ns at the slow corner, and the wire adds about
0.1 ns, so the run leaves about 8 ns of the cycle as an estimate.

The repairs before detailed routing size all cells together, for slack and
area, and leave many of the runs' repeaters larger than their slack needs:
in R42, 173 ``clkbuf_16``, 141 ``buf_12`` and 310 ``inv_8`` among 838
repeaters, which take 8.52 mW of the workload's logic power. A run's wires
are the same whatever drives them, so a smaller repeater saves its own
internal power and the load of its input pin. The finish stage therefore
takes each repeater of the 129 runs one size down at a time, down to a drive
of 4, on the routed block with wires extracted by the kit's maximum RC rules
at the slow corner. A change is kept only while every pin of its run stays
within 0.4 ns of slew and the repeater keeps 1 ns of setup slack. The changed
nets are routed again on met3, and a net that the router cannot finish there
is routed once more on every signal layer. A run whose new routes take it
over 0.4 ns gets its first sizes back (up to three rounds), and the stage
fails if a run is then over 0.42 ns. A run that keeps all its sizes keeps
the slew that routing gave it, which may lie a little over 0.4 ns. On R42's routed block the sign-off slews of the
soft-bus pins were at most 9% above the same pins read on these rules, so
0.42 ns stays under the 0.5 ns limit. In the 3.3 layout (R88), 415 of the
838 repeaters stay sized down, the worst soft-bus run reads 0.407 ns on
these rules, and the logic power is 34.049 mW (R89, estimate).

Power grid
----------

Signals route on met1 to met4. The grid has met1 rails on every row, met4
straps 1.6 µm wide at a 55.2 µm pitch and met5 straps 3.2 µm wide at a
40.8 µm pitch. The met5 straps run out to the west and east edges of the die,
where they become the supply pins, and they land on the met4 supply ring of
each SRAM that they cross. Static IR drop is at most 3% on each rail, with
each SRAM taken as 8 mW.

Acquisition arithmetic
======================

This section is bit-exact. The reference model and the RTL follow it.
Arithmetic shifts (``>>>``) round toward minus infinity. ``round(v)`` is
``floor(v + 0.5)``. ``sat16`` clamps to -32,768 to 32,767. Widths not given
are wide enough to hold the exact result.

Envelope
--------

``e = smp_i * smp_i + smp_q * smp_q`` (unsigned, below 2^24, held in 25 bits),
once for each accepted sample. A sample is accepted when ``smp_valid`` is 1
and the ports are not quiet.

CIC
---

Four integrators run at the input rate. The chain decimates by R = 2^k
(k = 1 to 8, the clamped log2 R of the Sequencer section), and four combs
with a differential delay of 1 run at the output rate. All stages are modulo 2^57. The output is
``y = min(comb4 >> (4k + 9), 32767)`` (15 bits, unsigned). At a hypothesis
start all integrator, comb and phase state is cleared. The phase counter
counts accepted samples, and an output is produced on the R-th, 2R-th and
later accepted samples. The output for the R-th accepted sample combs the
integrator state after that sample has passed all four integrators. The
first 4 outputs after a hypothesis start are discarded, and output index
j = 0 is the fifth.

Frames
------

A frame is 1,024 consecutive outputs ``y[j0 .. j0+1023]``. Frame m of a
hypothesis starts at ``j0 = m * S * 1024``, with S = 4 for k = 1, 2 for k = 2
and 1 for k ≥ 3. Word n of the buffer is ``{y[2n+1], y[2n]}``, each
zero-extended to 16 bits, the odd sample in the upper half.

A frame is skipped if the sequencer is not in its spectrum state, or if the
next buffer is still owned by the FFT when the frame's first output arrives.
The second case cannot happen within the frame budget. The buffers alternate
over the frames actually taken, starting with ``u_env0`` after a core reset
or a hypothesis start, so a skipped frame does not change the order.

FFT
---

A 512-point complex radix-2 transform with decimation in frequency:

.. code-block:: text

   z[n] = x[2n] + j x[2n+1]          16-bit signed components, n = 0..511
   tw[k] = ( round(16384 cos(2 pi k / 1024)), -round(16384 sin(2 pi k / 1024)) ),  k = 0..511

   for stage s = 0..8, span h = 256 >> s
     for every a in 0..511 with (a & h) == 0
       A = z[a], B = z[a+h], t = (a mod h) << s, W = tw[2t]
       D = A - B                                          17-bit components
       z'[a]   = ( (A.re + B.re) >>> 1, (A.im + B.im) >>> 1 )
       P.re = D.re*W.re - D.im*W.im
       P.im = D.re*W.im + D.im*W.re
       z'[a+h] = ( sat16(P.re >>> 15), sat16(P.im >>> 15) )

One ROM holds ``tw`` for the FFT and the split pass. Stage 0 reads the
envelope buffer and writes ``u_fft0``. Each later stage reads the bank that the
stage before wrote and writes the other, so stage 8 writes ``u_fft0``.
Addresses are natural (in place). After stage 8, Z[k] is at address
``bitrev9(k)`` of ``u_fft0``. Words are ``{im[31:16], re[15:0]}``.

Split pass
----------

The real 1,024-point spectrum X[k], k = 0..511:

.. code-block:: text

   k2 = (512 - k) mod 512,  Zk = Z[k],  Zc = conj(Z[k2])
   E = Zk + Zc,  O = Zk - Zc                              17-bit components
   W = tw[k]
   T.re = (O.re*W.re - O.im*W.im) >>> 14
   T.im = (O.re*W.im + O.im*W.re) >>> 14
   X.re = sat16((E.re + T.im) >>> 2)
   X.im = sat16((E.im - T.re) >>> 2)

The pass works on 256 pairs of 4 cycles. Pair 0 gives bins 0 and 256, and
pair p = 1 to 255 gives bins p and 512 - p.

Power and average
-----------------

``P[k] = (X.re^2 + X.im^2) >> 6`` (unsigned, at most 2^25). The first frame of
an average writes ``avg[k] = P[k]``, and later frames write
``avg[k] = min(avg[k] + P[k], 2^32 - 1)``, at address k. After ``AVG_FRAMES``
frames the active bank becomes the held bank and the other becomes active.
The averager always writes the active bank, and the held bank changes only at
that swap. A hypothesis start does not move the bank pointer, so the held bank
keeps the last completed average across hypotheses. After a core reset the
first average goes to ``u_avg0``. ``frame_done`` pulses at the last write of
every frame, and ``avg_done`` pulses with it on the last frame of an
average.

Peak search
-----------

The peak search runs on the held bank after each completed average. It
takes as the line the bin of the window that stands out most from the bins
four away on either side, and tests it against the mean of the bins around
it. With bin indices taken modulo 512 throughout, bin k stands out when

.. code-block:: text

   avg[k] > 6 * max(avg[k - 4], avg[k + 4])

and its excess is ``avg[k] - 6 * max(avg[k - 4], avg[k + 4])``. Over the
window k = ``bin_lo`` to ``bin_hi``, ``peak_bin`` is the bin that stands out
with the largest excess and ``peak`` is ``avg[peak_bin]``. A tie goes to the
bin judged first in the order ``bin_lo``, ``bin_lo + 4``, ... then
``bin_lo + 1``, ``bin_lo + 5``, ... then ``bin_lo + 2``, ... and
``bin_lo + 3``, .... When no bin of the window stands out, ``peak`` is 0 and
``peak_bin`` is ``bin_lo``. ``sum`` is the sum of ``avg[k]`` over the window
(41 bits) and ``reference`` the sum of the 16 bins ``peak_bin +- d`` for d = 2
to 9. The lower range is k = ``floor(bin_lo / 2) + 1`` to ``bin_lo - 1``,
which is empty when ``bin_lo`` is below 3. The test passes when all three of
these hold:

.. code-block:: text

   peak != 0
   256 * peak >= PTM_THRESH * reference
   no bin k of the lower range stands out with avg[k] > 4 * peak

The second condition is the peak-to-mean test, against the mean of the 16
reference bins.

The search reads one bin a cycle in nine passes. Passes 0 to 3 judge the
window bins of one residue modulo 4 each, in the order above, and read from
four bins before their first bin to four bins after their last. Passes 4 to 7
do the same for the lower range, and pass 8 reads the 16 reference bins. A
window of W bins and a lower range of L bins take n = W + L + 32 reads, and
the search gives its result (``ps_done``) n + 42 cycles after ``avg_done``
(402 cycles for the reset windows). An empty window (``bin_lo`` above
``bin_hi``) reads no bin and gives ``ps_done`` 42 cycles after ``avg_done``,
with the test failed, ``peak`` and ``sum`` 0 and ``peak_bin`` equal to
``bin_lo``.

The squared envelope has a continuous spectrum from 0 up to
(1 + roll-off) times the symbol rate, and it falls with frequency. At
roll-off 0.2 and with the CIC droop of a line high in the window (-9.5 dB at
bin 410 of ``HYP3``), the continuum near ``bin_lo`` holds bins larger than
the line, so the window's largest bin is not the line. A line holds its power
in one bin or two, while neighbouring bins of the continuum differ by a
small factor, so the line is found as the bin that stands out from the bins
four away. Four bins away, a line half-way between two bins leaks 1/49 of its
power, and the factor of 6 leaves room for the continuum under the line. The
last condition keeps a hypothesis from passing on a line that lies below its
window, whose continuum above it enters the window. Such a line stands out
in the lower range, at many times the largest bin that stands out in the
window, while the lower range of a line inside the window holds no bin that
stands out above the line.

The floating-point model of the envelope, CIC, transform and average
(``scripts/skirt_margin.py``, run R76) applies the rule to 37 rates from
0.1 to 15 MBd at roll-offs 0.2, 0.25, 0.35 and 0.5, eight seeds each (1,184
cases), and every outcome is right. A line inside the window stands out by
at least 1.43 times the factor of 6, its excess is at least 21 times that of
any other bin of the window, it passes the peak-to-mean test by a factor of
at least 4.0, and the largest lower bin that stands out holds at most 0.15
of it. For a line below the window, the largest lower bin that stands out is
at least 71 times 4 * ``peak``.

A ``SPEC_DATA`` readback reads the held bank at ``SPEC_INDEX``. It waits
until the search has made its reads, and with no search running its data
returns 4 cycles after the request. One readback is outstanding at a time.

Hypothesis start
----------------

A sample at ``smp_`` in the cycle in which a hypothesis starts, or later,
belongs to the new hypothesis. Data in flight from the previous hypothesis is
dropped, including a CIC output in that cycle. The start clears the CIC and
the frame writer and aborts the FFT, the averager and the peak search. An
aborted search gives no result. A readback in flight completes. When a sweep
ends below ``LOCK_THRESH`` with ``CTRL.repeat`` set, the first hypothesis
starts in the cycle after the one in which the sweep's last ``nco_load`` is
high.

Sequencer
---------

When ``run`` rises, when quiet ends with ``run`` at 1, or on a restart after
failure with ``CTRL.repeat`` set, the hypothesis h becomes the first of the
live mode's range (``HYP_RANGE`` selected by ``sel_live``, synchronized into
the core). For each h the sequencer starts the hypothesis and waits for the
first completed average (``AVG_FRAMES`` frames, 0 taken as 1) and its peak
search. On a pass the rate is found, the configuration is sent and the sweep
runs. On a fail it moves to the next h, counting upward modulo 8, so a range
whose first index is above its last wraps from 7 to 0. When the last h fails,
or the sweep ends below ``LOCK_THRESH``, it stops as failed, or restarts from
the first h if ``CTRL.repeat`` is set. With ``CTRL.repeat`` set the failed
flag is never set.

With ``run`` at 1, a quiet request in any state moves the sequencer to hold
(state 7), and when quiet ends it restarts from the first hypothesis of the
live mode. Clearing ``run`` moves it to idle. When ``run`` falls or quiet
begins while the sequencer is searching (states 1 to 4), it pulses
``carrier_abort``, which stops the configuration unit and the sweep and
flushes the lanes and the pending score writes. The rate, locked and failed
flags are kept during hold and after ``run`` is cleared, and are cleared at
the next start. ``FRAME_COUNT`` clears when ``run`` rises. The result
registers are cleared only by the core reset.

The first and last index of the range are taken from ``HYP_RANGE`` at the
start of each walk, and the last index is kept until the walk ends. The
hypothesis settings (log2 R, ``bin_lo``, ``bin_hi``, ``PTM_THRESH`` and
``AVG_FRAMES``) are sampled at each hypothesis start, the roll-off when the
configuration starts, and the sweep settings and ``LOCK_THRESH`` when the
sweep starts. A log2 R outside 1 to 8 is clamped as it is sampled (0 is
taken as 1, and values above 8 as 8), and the CIC, the frame writer, log2 D
and ``RESULT_RATE`` all use the clamped value.

Reconfiguration
---------------

With b = ``peak_bin`` and k the clamped log2 R:

.. code-block:: text

   m      = floor(log2 b)                      position of the top set bit, 0..8
   log2 D = k + 8 - m                          5 bits, up to 16
   step   = floor(2^(31 + m) / b)              32 bits, Q2.30, in (1, 2]

A peak at bin 0 gives m = 0 and a step of 0xFFFFFFFF.

The RRC filter has 33 symmetric taps at 2 samples per symbol. The ROM holds
17 unique taps c[0..16] for each of the 4 roll-offs, with c[16] the centre tap
and c[32 - i] = c[i]. With t_i = (i - 16) / 2 symbols, T = 1 and roll-off β:

.. code-block:: text

   h(t) = ( sin(pi t (1 - β)) + 4 β t cos(pi t (1 + β)) ) / ( pi t (1 - (4 β t)^2) )
   h(0) = 1 - β + 4 β / pi
   h(±1/(4β)) = (β / sqrt 2) ( (1 + 2/pi) sin(pi / (4β)) + (1 - 2/pi) cos(pi / (4β)) )
   c[16] = 16384
   c[i]  = round(16384 * h(t_i) / h(0))        16-bit signed

The limit form applies at t = ±1 for β = 0.25 and at t = ±0.5 for β = 0.50.
The words go out on the configuration link in this order: address 0x00 with
the whole log2 D, address 0x01 with ``step``, addresses 0x10 + i with c[i]
sign-extended to 32 bits for i = 0 to 16, and address 0x3F with data 1
(apply). ``RESULT_CFG`` keeps the low 4 bits of log2 D, and the host keeps
log2 D at 15 or less by its choice of windows. The configuration is done
(``cfg_done``) in the cycle after the apply word transfers.

Carrier sweep
-------------

With L = ``LANES``, the dwells are d = 0 to ceil(256 / L) - 1 and the steps of
dwell d are s = d·L + l for l = 0 to L - 1. Lanes with s > 255 are idle in
that dwell. They write no score and take no part in the compare. At the start
of dwell d, ``nco_word = SWEEP_START + d * L * SWEEP_STEP`` (mod 2^24) and
``nco_load`` pulses for one cycle. A symbol is accepted when ``sym_valid`` is 1 and the ports
are not quiet. The first symbol counted toward ``DWELL_GAP`` is one at
``sym_`` in the cycle in which ``nco_load`` is high, or later. Symbols between
the dwell's last symbol and that cycle are dropped without counting. The next
``DWELL_GAP`` accepted symbols are then discarded, and the following
``DWELL_LEN`` (0 taken as 1) are accumulated. The last of them is the dwell's
last symbol. Lane l processes accumulated symbol n = 0 to ``DWELL_LEN`` - 1 of
a dwell as follows:

.. code-block:: text

   inc_l = (l * LANE_STEP) mod 2^16
   p     = (n * inc_l) mod 2^16
   idx   = p[15:8]
   c     = round(127 cos(2 pi idx / 256)),  s = round(127 sin(2 pi idx / 256))   8-bit signed
   y.re  = (x.re*c + x.im*s) >>> 7
   y.im  = (x.im*c - x.re*s) >>> 7
   u     = (y.re*y.re - y.im*y.im) >>> 6
   v     = (y.re*y.im) >>> 5
   q.re  = (u*u - v*v) >>> 8
   q.im  = (u*v) >>> 7
   acc  += q                                   32-bit signed components, wrapping
   score = min(|acc.re| + |acc.im|, 2^32 - 1)

The lanes form the fourth power from three plain products (u·u, v·v and
u·v), with the subtraction for ``q.re`` in the accumulate stage, and the
score from ones' complements plus the sign bits. The results are identical
to the formulas above.

The score of step s is written at address s of ``u_score``. The best step has
the largest score over the whole sweep, the lowest s winning a tie, and the
best step, score and word are cleared at the sweep start. After the last
dwell the output register launches ``SWEEP_START + best * SWEEP_STEP`` with
one more ``nco_load``, and the sweep ends (``sweep_done``) with that load. It
ends locked if the best score is at least ``LOCK_THRESH``, or failed
otherwise. An abort or a new sweep start flushes the lanes and the score
writes still pending, and scores already written stay in ``u_score``.

A ``SCORE_DATA`` readback waits for a cycle without a score write, and with
no writes its data returns 4 cycles after the request. One readback is
outstanding at a time.

Lock outputs
------------

``lock_searching`` is high while the sequencer state is 1 to 4, and
``lock_rate``, ``lock_locked`` and ``lock_failed`` follow ``STATUS`` bits 8 to
10. Each bit is synchronized to the ring clock and registered.

Power
=====

Logic power is the sign-off power of the testbench's workload run less the
power of the SRAM macros (``power_mw - macro_power_mw``), at the typical
corner over the whole run of 1.159 ms. The workload run powers up, averages
eight frames of one hypothesis at R = 2, searches the peak, reconfigures the
demodulator and sweeps 256 carrier steps with four lanes. The macros count
their typical Liberty power and 8 mW each, so every figure here that includes
them is an estimate. Release 2.0 must bring the logic power to at most 80% of
release 1.2's, which is 41.560 mW in R26 (the 1.2 release build), so the
sign-off goal is 33.24 mW.

.. list-table:: Power by class on the workload run (mW)
   :header-rows: 1

   * - figure
     - 1.2 (R26)
     - 2.0 (R28)
     - 3.0 (R49, 94.5 MHz)
   * - ``power_mw``
     - 112.248
     - 100.751
     - 108.131
   * - ``macro_power_mw``
     - 70.688
     - 70.691
     - 73.605
   * - logic power
     - 41.560
     - 30.061
     - 34.526
   * - ``clock_power_mw``
     - 10.222
     - 6.497
     - 7.672
   * - ``sequential_power_mw``
     - 17.792
     - 9.326
     - 10.623
   * - ``combinational_power_mw``
     - 13.546
     - 14.238
     - 16.231
   * - ``leakage_power_mw``
     - 0.117
     - 0.117
     - 0.117

The power of each unit comes from the sign-off's per-instance report by
``scripts/power_breakdown.py``. A register counts to its unit, a logic cell
to the units whose registers its output reaches (split equally), and a
clock-tree cell to the units of the sinks below it. The idle fraction is the
share of the run's 91,227 core cycles in which no register of the unit
changes (``make gate-activity`` on the 1.2 netlist). The windows in which a
unit does no work follow from it: the FFT, averager and peak search rest
through the sweep and between frames, the sweep, lanes and score table
through the spectral phase, the reconfiguration unit and the link outside
the configuration, and the sequencer and core registers between events.

.. list-table:: Logic power by unit on the workload run (mW)
   :header-rows: 1

   * - unit
     - registers
     - idle, 1.2
     - 1.2 (R26)
     - 2.0 (R28)
     - 3.0 (R49, 94.5 MHz)
   * - soft bus
     - 258
     - 0.000
     - 9.895
     - 10.024
     - 10.808
   * - FFT
     - 843
     - 0.500
     - 6.482
     - 4.905
     - 5.714
   * - CIC
     - 709
     - 0.221
     - 6.381
     - 5.615
     - 6.701
   * - SRAM wrappers (seven)
     - 538
     - 0.27 to 1.00
     - 3.708
     - 4.534
     - 5.406
   * - sequencer
     - 430
     - 1.000
     - 2.491
     - 0.180
     - 0.219
   * - core registers
     - 402
     - 0.980
     - 2.251
     - 0.118
     - 0.146
   * - peak search
     - 360
     - 0.995
     - 1.901
     - 0.016
     - 0.019
   * - lanes (four)
     - 1,296
     - 0.864
     - 1.886
     - 1.789
     - 2.163
   * - sweep
     - 318
     - 0.748
     - 1.776
     - 0.466
     - 0.631
   * - averager
     - 238
     - 0.910
     - 1.230
     - 0.185
     - 0.220
   * - envelope
     - 98
     - 0.221
     - 0.937
     - 0.927
     - 1.101
   * - score table
     - 90
     - 0.996
     - 0.573
     - 0.006
     - 0.007
   * - ring interface
     - 246
     - 0.935
     - 0.542
     - 0.524
     - 0.563
   * - reconfiguration
     - 85
     - 0.999
     - 0.499
     - 0.003
     - 0.003
   * - configuration link
     - 42
     - 1.000
     - 0.249
     - 0.009
     - 0.012
   * - frame writer
     - 31
     - 0.611
     - 0.230
     - 0.204
     - 0.224
   * - clock mux and reset synchronizers
     - 16
     -
     - 0.173
     - 0.237
     - 0.248
   * - ports and cells without a register
     -
     -
     - 0.357
     - 0.320
     - 0.342
   * - total
     - 6,000
     -
     - 41.560
     - 30.061
     - 34.526

Clock gating pays where a unit holds many registers and rests for much of
the run, because a register's clock pin and its share of the tree take power
on every edge whether its data change or not. In 1.2 the sequential and clock
classes were 28.0 mW, and the sequencer, core registers, peak search,
averager, score table, reconfiguration unit and link, idle for 91 to 100% of
the run, held 1,647 registers. The FFT and the sweep rest for half and three
quarters of the run, and the CIC and the envelope, busy on every sample of
the spectral phase, for a fifth. Each of these units gets a gate (see Clock
gating). The soft bus runs on ``clk_fec`` on every cycle and belongs to the
decoder, the ring interface is on ``clk_ring``, and the SRAM wrappers keep
their half-cycle read timing, so none of them is gated. Their 14.1 mW in
1.2, of which 7.6 mW is the logic that the soft bus's random words toggle,
bound what gating can reach.

Operand isolation pays where a datapath toggles on inputs that no stage
reads. The data registers behind a gate that load only with their valid
isolate the FFT's products, the averager's squares and the peak search's
compare. The lanes' 16 derotation multipliers followed the sweep's symbol
register, which took every symbol at the port during the spectral phase, and
the register now takes a symbol only while the sweep runs. The load
conditions cost logic of their own, so the combinational class rises by
0.7 mW while the clock and sequential classes fall by 12.2 mW. In R28 the
logic power is 30.061 mW, 72.3% of release 1.2's.

Release 3.0 runs the workload at 94.5 MHz. Its goal is at most 105% of the
2.0 database's logic power on that workload under the 3.0 constraints,
33.294 mW (R31), so 34.95 mW. In R49 the logic power is 34.526 mW, 3.7%
over R31's. The finish stage sizes the soft-bus repeaters down where slew
and slack allow (see Soft-bus band); before that step the same layout took
35.115 mW (R42). The 1.2 and 2.0 columns are at 78.75 MHz and the 3.0
column at 94.5 MHz, so the columns show where the power lies, not what the
period costs. Release 3.3 keeps the goal: its layout takes 34.049 mW
(R89, estimate), of which the clock takes 7.824 mW, the sequential class
10.576 mW and the combinational class 15.649 mW. The unit columns above are
those of 3.0, and the sign-off run's own power breakdown gives 3.3's (the
peak search 0.021 mW, the soft bus 10.334 mW).

Verification
============

The testbench is self-checking against the reference model and is written from
this specification and the interface description. Its symbol source models
the demodulator's delay from an ``nco_load`` to the first symbol made with the
new word, and restarts its carrier phase on every new NCO word. It has twelve
runs. Some runs go on with further parts, each from its own power-up, and a
part can also be run alone by its name (``test=clock_reset_ring``, for
example).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bench run
     - covers
   * - ``test=workload``
     - sustained acquisition of 10 MBd in mode W at R = 2 over an 8-frame
       average, then the whole sweep, with soft-bus traffic throughout. Prints
       ``FIGURE frame_cycles N`` and ``FIGURE retune_cycles N`` and gives the
       activity for power
   * - ``test=rates_w``
     - 15 MBd at R = 2 with every bin read back, 7 MBd at R = 4, 2 MBd
       walking from R = 4 to R = 8, a run in which every hypothesis fails
       (failed state and ``lock_`` pins), the repeat bit, an empty window
       with ``AVG_FRAMES`` 0, log2 R of 4, 5, 7 and 9 (clamped to 8), and
       15 MBd over 8 frames with the held bank read back between frames
   * - ``test=rates_n``
     - a live switch to ``clk_n``, then 2 MBd at R = 8 and 0.1 MBd at R = 64
       with ``clk_w`` stopped
   * - ``test=switch``
     - select writes during a switch and back to back in both directions,
       acquisition on ``clk_n`` after a live switch with ``run`` set, the
       restart on hypothesis 0 after the switch back, and a switch toward a
       stopped ``clk_n``, which waits with both legs off. A core read in that
       state must end at the mailbox time-out (1,024 ring cycles) with
       ``CORE_RDATA`` unchanged
   * - ``test=resets``
     - in mode W, a core reset alone in mid-sweep with samples and symbols
       running across its release, a ring reset alone in mid-sweep that cuts
       a packet, a packet on the first ring edge after the release, and a
       soft-bus reset alone. A clock reset alone is applied at three phases
       of ``clk_w`` with a configuration word waiting on ``cfg_ready`` low,
       and at three phases of an ``nco_load`` pulse. While it is asserted,
       ``PORT_HOLD`` must read 1, ``CLK_SEL`` its value and ``CLK_STATUS``
       both legs off, and a ``CORE_CMD`` must be refused. Packets follow
       from the first ring edge after the release, where a ``CORE_CMD`` must
       be refused. No word or load may be taken from the fall of
       ``clk_rst_n`` until the host clears ``PORT_HOLD``, and the block must
       come back on ``clk_w`` with ``PORT_HOLD`` set, ``CLK_SEL`` kept and
       the core registers and ``lock_`` pins at their reset values. A rate is
       then acquired again.
       Part ``clock_reset_ring`` powers up with ``ring_rst_n`` released
       first, holds the clock reset across bursts of packets for this node
       and for others, asserted and released at each word position, and
       checks every word at the ring output. It also clears ``PORT_HOLD``
       with a write whose last word arrives on the fourth ring edge after the
       release. Part ``reset_phase_core`` asserts ``core_rst_n`` at five
       phases of the receiver's clock while a load or a word is on offer.
       The receiver must take the whole word once or not at all, and
       ``nco_word``, ``cfg_addr`` and ``cfg_data`` must keep their values
   * - ``test=resets_n``
     - the power-up order with a core access refused while the core is in
       reset, a core reset alone in mid-frame on ``clk_n`` with an access in
       the first cycle after the release, and a ring reset alone in mid-sweep
       on ``clk_n``, which keeps ``CLK_SEL`` and the clock. A clock reset
       alone on ``clk_n`` follows at three phases with a configuration word
       on offer and at three with ``nco_load`` high, and is checked as in
       ``test=resets``. The block must come back on ``clk_n``, and ``HYP3``,
       set to R = 2 for the run, must read its reset value afterwards. Parts
       ``clock_reset_mode_n`` and ``clock_reset_stopped`` assert the clock
       reset alone in mid-traffic on ``clk_n``, with ``clk_w`` running and
       stopped. The neighbours, counting on their own clocks, must take no
       word or load until acquisition restarts, and a rate is acquired again
       on ``clk_n``. With ``clk_w`` running, ``CTRL.run`` is also set again
       before the hold is cleared, which must leave the sequencer in state 7.
       Part ``clock_reset_select`` stops ``clk_w`` in mode W and writes
       ``CLK_SEL`` during the clock reset, and the block must come up and
       acquire on ``clk_n``
   * - ``test=hold``
     - ``PORT_HOLD`` in mid-sweep (quiet ports, state 7, no ``nco_load``), a
       switch to ``clk_n`` under the hold with the neighbours following, the
       restart on release, and a hold and release without a switch
   * - ``test=backpressure``
     - random ``cfg_ready`` back-pressure, a select write while a word waits
       with ``cfg_ready`` low (the word is neither withdrawn nor repeated), and
       a select write within a burst of words. Part ``reset_phase_clock``
       asserts ``clk_rst_n`` at five phases of the receiver's clock and is
       checked as ``reset_phase_core``
   * - ``test=registers``
     - reset values and defined bits of every ring and core register,
       read-only and unknown addresses, a command while busy, forwarding of
       other nodes' packets and of responses, a cut packet, and soft-bus
       traffic across a soft-bus reset
   * - ``test=mailbox``
     - accesses while the core is in reset, core and ring resets at several
       offsets into a pending access, with no repeated or false access
       afterwards, and accesses with ``test_mode`` high. A core reset at each
       core cycle around a ``SCORE_DATA`` readback, each release followed by
       commands back to back until the core serves one. Part
       ``ring_reset_mailbox`` asserts ``ring_rst_n`` alone at 24 points of a
       mailbox write or read in each mode, followed by commands from the
       first ring edge after the release. A write whose reset falls more
       than two core clock periods plus 5 ns after the ring edge that took
       its last word must have been performed. Part ``clock_reset_mailbox``
       asserts ``clk_rst_n`` at 5 ns steps during a read, and a command must
       be refused until a late acknowledge has been low for 16 ring cycles
   * - ``test=sweep``
     - a sweep whose step words wrap modulo 2^24 and whose lock threshold no
       score reaches, every score read back. With ``CTRL.repeat`` set, the
       restart of the first hypothesis after a failed sweep, with a sample on
       every cycle, checked from the first sample that the model gives it
   * - ``test=last_step``
     - the carrier in step 255, which must be the best step

The 0.1 MBd case of ``test=rates_n`` uses ``HYP6`` (R = 64) with its window
moved to bins 100 to 420, where its line lies at bin 164, to keep the run
near 4 s.

The project's own scripts cover what sign-off does not measure. Those not yet
written are listed as such, and their targets are unchecked until they are.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - script
     - where it runs
   * - floorplan and scan targets: die aspect within 0.1%, margins,
       utilization, keep-outs, pin sides, order and layer, soft-bus pins,
       macro placement and orientation, chains, routing layers
     - ``scripts/check_floorplan.py``
     - CI, after placement. It must also fail on a pin placed on the wrong
       edge.
   * - tree insertion and spread from the placement (estimate)
     - ``scripts/tree_estimate.py``
     - CI, after placement
   * - ``LANES`` = 3 and 5 with the carrier in step 255 (``test=last_step``)
     - ``scripts/run_lanes.sh``
     - CI
   * - the lower-range test and the log2 R clamp end to end: RRC-shaped
       noisy QPSK at roll-offs 0.2, 0.35 and 0.5 from the reset windows
       (7 MBd and lines 2.2%, 10% and 18% below ``bin_lo`` of ``HYP0`` at
       78.75 MHz, 0.1 MBd on ``clk_n`` from ``HYP6``), tones with log2 R
       fields 0, 9 and 15 and a window from bin 2
     - ``scripts/run_search.sh`` (``tests/search``)
     - CI, where each of its three failing cases must fail it
   * - tree skew, insertion and duty-cycle distortion per mode and corner
       after the tree, from the clock port to every register and SRAM clock
       pin, with extracted parasitics
     - ``scripts/tree_measure.py`` (``make tree-measure``)
     - ``make signoff``
   * - clock-gating setup and hold of the enable of every clock gate, the
       two mux legs included, in every mode at the slow and fast corners
       (228 checks)
     - ``scripts/gating_checks.py`` (``make gating-checks``)
     - ``make signoff``
   * - idle windows of each clock gate in the workload run: the fraction of
       cycles in which the gate is closed, in each sequencer state, at least
       that of ``tests/power/gate_windows.txt``
     - ``scripts/gate_activity.py`` (``make gate-activity``, ``make
       gate-activity-case``)
     - CI, on the placed netlist, and ``make signoff``. It must also fail, on
       exactly that gate's windows, on a copy with one gate's enable tied
       high.
   * - the gating hold rule on every run of the testbench: no register
       behind a closed gate would change at an edge that the gate holds
       back, apart from edges at which its own reset is asserted
     - ``scripts/gate_activity.py`` (``make gate-hold-runs``, ``make
       gate-hold-case``)
     - ``make signoff``, the twelve runs four at a time. The failing case
       runs in CI and must fail on exactly one register, whose D differs
       from its Q while its gate is closed.
   * - power of each unit from the sign-off power report, with every
       instance in one row and the rows adding up to the report
     - ``scripts/power_breakdown.py`` (``make power-breakdown``, ``make
       power-breakdown-case``)
     - ``make signoff``. It must also fail on a report with one row renamed
       to an instance that the netlist lacks and on one with its last row
       cut, each for that reason.
   * - pin order equal to that of release 1.0, and the LEF equal to 1.0's
       outside the antenna figures
     - ``scripts/compare_lef.py`` and a diff of the pin order (``make
       pins-check``, ``make pins-check-case``)
     - ``make signoff``. It must also fail on a LEF with one pin moved.
   * - slew of every net of the scripted clock trees, trunks, gate feeds
       and leaves, at most 0.45 ns at the slow corner
     - ``scripts/tree_nets.tcl`` (``make tree-nets``, ``make
       tree-nets-case``)
     - ``make signoff``. It must also fail when the limit is set to
       0.45 ns, which brings the margin to 0.405 ns.
   * - 200 live switches in each direction on the routed netlist with
       slow-corner and fast-corner delays, with select writes during a
       switch, no core clock phase under 6 ns at the mux output and at
       sampled sinks, and every switch completed
     - ``scripts/switch_test.py`` (``make switch-test``)
     - ``make signoff``
   * - scan shift through every chain of the routed netlist
     - ``scripts/scan_shift.py`` (``make scan-shift``)
     - ``make signoff``
   * - four-state simulation in which no control output is unknown after
       each reset
     - ``scripts/four_state.py`` (``make four-state``)
     - ``make signoff``
   * - the 258 soft-bus registers of the final layout at the names and cells
       that synthesis gave them
     - ``scripts/check_floorplan.py --only busregs`` (``make
       soft-bus-check``)
     - ``make signoff``, and in CI on the placed block, where it must also
       fail on a copy with one flop swapped and one removed
   * - cells whose npc shapes can break rule npc.2 beside a neighbour, read
       from the kit's cell layouts, equal to ``flow/npc_cells.tcl``
     - ``scripts/npc_edge_cells.py`` (``make npc-cells``)
     - CI, where it must also fail on a wrong npc layer.

Mutants that no test sees
-------------------------

Three of the thirty mutants drawn in the sign-off of runs R81 and R89
(release 3.3)
survive every run of the testbench (27 caught, 90%), and one of the twenty
drawn in control logic (19 caught, 95%). None lies in the enable logic of a
clock gate, where an enable stuck at 1 and a ``~rst_n`` term stuck at 0 were
proved equivalent. Three of the four change nothing at the ports for any
input. The CIC clock mutant moves the CIC output one cycle earlier with
unchanged contents, which is a weakness of the testbench. The table gives
the reason for each and the sign-off runs in which it survived (R23 for
release 1.0, R24 for 1.1, R25 for 1.2, R28 for 2.0, R65 for 3.1, R72 for
3.2).

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - mutant
     - survived in
     - why no port shows it
   * - the CIC overflow case for log2 R = 2 stuck at 0 (``ratio_select``
       3'd1 in the logic of ``u_cic.overflow``)
     - R23, R24, R25, R28, R65, R72, R81, R89
     - With cleared state the CIC is a 13-tap filter of non-negative
       weights summing to R^4 = 2^8, and every envelope value is at most
       2^23, so the comb output never exceeds 2^31. Bits 56 to 32 are always
       0, the overflow flag is 0 and ``cic_data`` is unchanged.
   * - the clock of ``u_cic.u_clock_gate`` inverted at its ``CLK`` pin
     - R28, R65, R72, R81, R89
     - The CIC integrator group then loads on the falling edge, with the
       same values, and the CIC output leaves one cycle earlier with
       unchanged contents. No check of the testbench measures the absolute
       timing of the CIC output, so the mutant passes every run. Static
       timing flags it, because the group's paths become half-cycle paths.
   * - lane 3's ``phase_increment`` loaded on every enabled edge
       (``sweep_start_reg`` stuck at 1 as its load condition)
     - R23, R24, R25, R28, R65, R72, R81, R89
     - The load value depends only on the sequencer's lane step register,
       which loads on the edge that starts a sweep or clears in a core reset,
       after which no dwell begins before the next sweep start. Every extra
       load writes the value already held, and the increment is read only
       after a sweep start.
   * - ``sweep_start`` inverted as the load condition of the sweep's
       ``dwell_increment`` (control)
     - R28, R65, R72, R81, R89
     - ``dwell_increment`` is read only after its load, and the value it
       loads is the one a sweep start gives it.

Sign-off names
--------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level and top module
     - ``clinker_acq``
   * - configuration
     - ``signoff/clinker_acq.toml``, including the locked
       ``signoff/clinker_acq.limits.toml``
   * - configuration of an earlier release
     - that of the release's own commit, run by ``make release`` (see
       Releases)
   * - modes
     - ``func_w`` (main), ``func_n``, ``shift``
   * - corners
     - ``ss_100C_1v60`` (slow), ``tt_025C_1v80`` (typical), ``ff_n40C_1v95``
       (fast)
   * - bench figures
     - ``bench_frame_cycles`` (at most 8,192) and ``bench_retune_cycles`` (at
       most 9), from the workload run
   * - instance count
     - cells of the synthesized netlist (``synth_cells``)
   * - CI time
     - printed for each step and in total by ``scripts/ci.sh``, aimed at 20
       minutes

Releases
========

Release 1.0 is the block of run R23. Releases 1.1 and 1.2 were functional
ECOs on the routed block, 1.1 on that of 1.0 (run R24) and 1.2 on that of 1.1
(run R25). Release 2.0 (run R28) is a new layout from the RTL with the
function of 1.2 and the clock gating of this specification, and is built
from the checkout itself.
``make release RELEASE=NAME`` unpacks the commit of a release into
``build/release/NAME/source`` and runs that release's whole sign-off there
under the release bars, with its own configuration and checks.

.. list-table::
   :header-rows: 1

   * - release
     - tag
     - commit
     - configuration in that commit
   * - 1.0
     - ``v1.0``
     - 53e5e3c
     - ``signoff/clinker_acq.toml``
   * - 1.1
     - ``v1.1``
     - ecf5068
     - ``signoff/clinker_acq_eco1.toml``
   * - 1.2
     - ``v1.2``
     - 9b5272e
     - ``signoff/clinker_acq_eco2.toml``
   * - 2.0
     - ``v2.0``
     - the commit of run R28
     - ``signoff/clinker_acq.toml``
