R51 to R65: release 3.1, the lower-range test and the log2 R clamp
=================================================================

Release 3.0 had two function faults. A hypothesis passed on the skirt of a
line just below its window: 7 MBd at 78.75 MHz passed ``HYP0`` at bins 185
to 189 and was sent with log2 D 2 and the step of that bin, 1.6% to 3.9% off,
where the specification's table gives ``HYP1`` at bin 364. And a log2 R
field outside 1 to 8 was clamped in the CIC and frame writer but reached
log2 D and ``RESULT_RATE`` raw. Both were mended in the RTL, the reference
model and the specification, and the block was laid out again from the RTL.
R51 sets the factor of the new test, R52 to R63 are the layouts, R64 records
the figures of the layout taken (R59) and R65 is the release run.

The search bench (``scripts/run_search.sh``) was written from the
specification for these faults. On the 3.0 RTL 11 of its 12 runs failed,
for example::

    ERROR HYP0 passed at bin 186, but its line lies at bin 182.0, below its window 185 to 420
    ERROR configuration word 1: address 0x01 data 0x58160581, expected 0x01 0x5a05a05a (resampler step)
    ERROR configuration word 0: address 0x00 data 0x00000009, expected 0x00 0x00000008 (log2 D)
    ERROR RESULT_RATE 0x0900015e: log2 R 9, expected 8

The twelfth, 0.1 MBd at roll-off 0.2, passes on 3.0 too, because every bin
of ``HYP6``'s window averages to 0 there and ``HYP6`` fails on its own. On the
mended RTL all 13 runs pass in about 100 s. The thirteenth, ``low_window``,
answers the mutant of the new scan end that the testbench does not catch
(specification, Mutants that no test sees).

R51: the factor of the lower-range test
----------------------------------------

``scripts/skirt_margin.py`` models the envelope, CIC, transform and 8-frame
average in floating point for RRC-shaped QPSK at amplitude 700 with ±20 LSB
of noise and a 0.3% carrier offset, over four seeds and roll-offs of 0.2,
0.35 and 0.5. Lines below ``bin_lo`` (6.0 to 7.05 MBd in ``HYP0``, 0.1 MBd
in ``HYP6``) pass the peak-to-mean test at bins 185 to 188 with a ratio of 14
to 100 against 3, and the largest bin of the window is at most 0.104 of the
line (0.9% below ``bin_lo``), 1/23 at 1.6% and 1/29 at 3% and more. Lines
inside a window are at least 0.666 of the largest bin of their lower range.
A factor of 4 lies between the two with margin on both sides.

The same model shows a weakness that the new test does not touch: at
roll-off 0.2 the continuous spectrum near ``bin_lo`` can exceed a line in the
upper part of a window. 0.1 MBd in ``HYP7`` peaked at bins 187 to 204 in 5 of
16 seeds, and 2 MBd in mode N passed ``HYP3`` at bins 192 to 201 in every
seed. A test of each bin against its neighbours would mend both, but needs
about 400 more registers, and the outline's utilization was 46.44% against
its 46.5% bar.

R52 and R53: utilization, the finish stage and the clamp
--------------------------------------------------------

With the lower range's largest bin in a 32-bit register (R52), the
floorplan read 46.51% (41,987 cells). Reading the window first lets each
lower bin be compared with 4 * peak as it returns, so one flag replaces the
register (R53: 41,781 cells, 46.45%). In R53 the finish stage stopped before
sizing anything, because one soft-bus run was routed at 0.404 ns against its
0.4 ns sizing margin; the stage now holds only the runs it changes to that
margin. The routed block then missed setup by 0.102 ns at the slow corner on
``u_sequencer.hyp_log2r_reg``, whose path ran from the start decision
through the index mux and the clamp. Each field is now clamped ahead of the
mux.

R54 to R59: the gate trees
--------------------------

R54 met setup (+0.654 ns, ``func_w``, ss) and its logic power was
34.062 mW, but sign-off's electrical check failed on 8 clock pins::

    fail slew/func_w/ss_100C_1v60: 8 pins over; worst gate_tree_peak_search_l1_0_inv/A 0.567 ns (at most 0.5), gate_tree_gen_lane_1_l2_2_inv/A 0.5553 ns (at most 0.5)

The peak search now has 366 registers, so its gate tree has two parts, and
its 1,762 µm feed to them ran along the soft-bus band, whose met3 the soft
bus holds, on 510 µm of met1. Placement had also put 119 of lane 1's 324
registers into the corridor, and the lane's one part inverter stood in the
channel east of ``u_env1`` and drove nodes on both sides of row M1 over
1,850 µm. The attempts:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - R55
     - lane registers held to band N by a region
     - the placer placed the region's 1,300 cells apart from their logic:
       -14.3 ns at global placement, and the tree stage stopped; not taken
   * - R56
     - a lane with sinks on both sides of row M1 gets two parts; a part
       inverter in the soft-bus band moves above it
     - lane 1 under 0.45 ns; the peak search's feed 0.619 ns on 650 µm of
       met1 along the band's edge
   * - R57
     - a gate feed gets its buffer from 1,700 µm (was 1,850)
     - the buffer's halfway point fell on ``u_env1`` and moved to its north
       edge, leaving 1,356 µm behind it at 0.522 ns
   * - R58
     - the buffer moves off a macro on the side that faces its parts
     - the finish stage stopped on 10 opens at the pins of two neighbouring
       bits' soft-bus repeaters, routed on met3 alone
   * - R59
     - such nets are routed once more on every signal layer
     - sign-off's power, electrical, slack and clock checks pass; the own
       clock-net check reads 0.458 ns on the sequencer's feed against 0.45 ns

R60 to R63: the last clock net
------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change from R59
     - worst clock net (own check) and other results
   * - R60
     - part inverters a quarter of the way toward the gate (was 15%)
     - sequencer's feed 0.356 ns; the FFT's east part net 0.457 ns
   * - R61
     - part inverters of two-part gates ``clkinv_8``
     - lane 1's second part 0.529 ns, insertion 3.526 ns against 3.5 ns
   * - R62
     - R60 and the wide rule on nets that feed extra nodes
     - the FFT's east part 0.451 ns; sign-off's electrical check failed on a
       hold buffer of the ECO stage at 0.5031 ns
   * - R63
     - R62 with the extra nodes ``clkinv_8``
     - the peak search's feed 0.527 ns

Each change moved the worst net to another one near the bound, and the time
left allowed no further attempt, so R59's layout is taken with its
sequencer feed at 0.458 ns. That is 8% under sign-off's 0.5 ns limit, which
it passes, but over the specification's own 10% margin, so the clock-net
check stays open in ``signoff/pending``.

R64 and R65
-----------

R64 ran the sign-off checks that give the recorded figures (bench, size,
placement, routing, exceptions, constrained endpoints, slack, power and
goals) on R59's layout with ``--record``; they passed and wrote 16 figures
to ``runs/signoff.csv``. R65 is the release run: a fresh clone with an
empty build built the layout at the tree of commit f7ba9ff, was brought to
57adca2, where ``make final`` redid the stages from the clock tree on and
rebuilt R59's ``final.def`` byte for byte, ran ``make views``, and was
brought to 780f1df, whose later commits touch no build input, for ``make
signoff SIGNOFF_FLAGS=--release``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults
    tree_nets: FAIL: clock net slew over 0.450 ns: func_w gate_tree_sequencer_l0_0_clock 0.458 ns, ...

Every other own check passed and each failing case failed. The clock-net
check extracts with the kit's maximum RC rules; sign-off's own parasitics
put no pin of the block over 0.358 ns (an SRAM address pin), so the 0.5 ns
limit holds with margin, and the open row is the specification's own 10%
margin. A CI run of commit 2e08674 from an empty HOME passed 11 of 11 steps
in 1,008 s; the later commits add no code that CI runs beyond the pending
row, which the lock check accepts.

The figures
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 (R49, R50)
     - 3.1 (R59, R64, R65)
   * - synthesized cells (sign-off's count)
     - 41,618
     - 41,771
   * - starting utilization
     - 46.44%
     - 46.45%
   * - setup, ``func_w`` at ss (ns)
     - +1.059
     - +0.744
   * - hold at ff, worst mode (ns)
     - +0.077
     - +0.067
   * - logic power (mW, estimate)
     - 34.526
     - 34.081
   * - cell area (µm²)
     - 532,339
     - 530,272
   * - wire (mm)
     - 2,854.7
     - 2,842.1
   * - core tree insertion, ``func_n`` at ss (ns)
     - 3.403
     - 3.446
   * - core tree skew (ns)
     - 0.428
     - 0.524
   * - duty-cycle distortion (ns)
     - 0.175
     - 0.193
   * - worst clock net, own check (ns)
     - 0.437
     - 0.458
   * - soft-bus repeaters sized down
     - 391 of 838
     - 388 of 815
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 18 of 20

Not run: ``make release RELEASE=3.0``, whose entry is new. The floating-point
figures of R51 are a model of the chain, not the RTL, and the roll-off 0.2
weakness that they show has no bench run.
