R81 to R90: release 3.3, the FFT's split feeds
==============================================

R81 is ``make signoff SIGNOFF_FLAGS=--record`` in the working clone at
commit c94e532, whose ``make final`` rebuilt R80's ``final.def`` byte for
byte. The sign-off passed::

    SIGNOFF PASS clinker_acq: 30 passed; not applicable: frozen, levels, faults, record

and its figures were committed (b748f67). The project's clock-net check
failed::

    tree_nets: FAIL: clock net slew over 0.450 ns: func_w gate_tree_fft_l0_0_clock 0.485 ns, ...

Every other own check passed. R82, the release run of b748f67 from a fresh
clone, was stopped at the ECO stage once R81's check had failed.

The FFT's west feed
-------------------

The FFT's gate drives a first inverter for each of its two parts, a
``clkinv_8`` each, so that both load the gate as one ``clkinv_16``
(specification, Clock trees as built). In R80 the west part drove six nodes,
two of them siblings of a sparse node, so its part inverter got a
``clkinv_16`` twin beside it on the same feed. In 3.2 (R68) the east part had
the twin and the west feed carried the part inverter alone:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - wire (µm)
     - loads
     - slew at ss, clock-net check (ns)
   * - west feed, R68
     - ``clkinv_8``
     - 1,361
     - part inverter
     - 0.419
   * - west feed, R80
     - ``clkinv_8``
     - 1,376
     - part inverter and twin (0.077 pF of pins)
     - 0.485
   * - east part net, R80
     - ``clkinv_16``
     - 1,172
     - five nodes
     - 0.451

The west feed's wire holds 0.184 pF in the sign-off parasitics, and the
``clkinv_8``'s table gives a 0.48 ns fall at 0.26 pF, so the twin's pin
alone takes the feed over the bound. The east part inverter stands at the
corridor end of its channel, east of its nodes, and its net ran back west
to them. That net was hidden in R81's check behind the worse feed and shows
in R86.

Each run below started from R80's placed block (R83, R84) or from its
routed block (R85 to R88) and was judged on the clock-net check and the
tree measurement.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - R83
     - clock-tree stage: a ``clkinv_16`` first inverter on the feed with
       the twin
     - the feed at 0.322 ns, but the gate's output at 0.317 ns, the
       duty-cycle distortion of the FFT's sinks 0.230 ns against 0.208 ns,
       the east part net 0.453 ns, and the flow's setup slack at its end
       +0.023 ns (+0.793 ns in R80); not kept
   * - R84
     - clock-tree stage: a repeater on a split feed with a twin from
       1,200 µm
     - the repeater stood at the corridor and the west part's median
       arrival rose from 3.52 to 3.89 ns against a target of 3.37 ns;
       stopped after the tree
   * - R85
     - finish stage: the twin one size down while its own net stays within
       0.42 ns
     - a ``clkinv_4`` twin left the feed at 0.461 ns on the old route and
       0.480 ns once routed again; the stage failed on its own bound
   * - R86
     - finish stage: the twin a ``clkbuf_16`` on the part inverter's output
     - the feed at 0.460 ns (stage extraction) and the east part net at
       0.451 ns in the check; the twin's sinks came 0.59 ns later, to an
       insertion of 3.630 ns and a skew of 0.696 ns
   * - R87
     - finish stage: a ``clkinv_16`` on the west feed and a ``bufinv_16``
       on the east
     - feeds at 0.302 and 0.319 ns, but the east part net at 0.451 ns, the
       west sinks early (skew 0.634 ns) and their distortion 0.209 ns
   * - R88
     - finish stage: a ``bufinv_16`` on both feeds, the twin a
       ``clkinv_8``, and a twin for the east part, whose net read 0.439 ns
       on the stage's extraction
     - clock-net check passed at 0.426 ns (a lane's part net), FFT feeds
       0.400 and 0.385 ns, gate output 0.161 ns; tree measurement passed;
       sign-off's electrical, slack, power and clocks checks passed; taken

A run with R86's change and the east twin was stopped at the finish stage
once R86's insertion had been read.

The distortion is the falling edge's arrival less the rising edge's and
half the period. Through the mux, the gate and the inverters it is about
-0.17 ns at every sink of R80, and the faster paths have the larger share:
the west twin's sinks read -0.191 ns, the largest of the block. The
``bufinv_16`` has three stages, and at 0.26 pF its rising delay is
0.667 ns and its falling delay 0.538 ns at ss, so it moves a path's
distortion by about +0.13 ns where a ``clkinv_8`` moves it by -0.03 ns. Its
input pin takes 0.007 pF against 0.020 pF:

.. list-table::
   :header-rows: 1

   * - FFT sinks (func_w, ss)
     - R80: insertion (ns)
     - R80: distortion (ns)
     - R88: insertion (ns)
     - R88: distortion (ns)
   * - west part
     - 3.147 to 3.404
     - -0.180 to -0.169
     - 2.987 to 3.241
     - +0.120 to +0.130
   * - west twin
     - 3.010 to 3.058
     - -0.191 to -0.187
     - 2.957 to 3.004
     - +0.110 to +0.113
   * - east part
     - 3.175 to 3.342
     - -0.157 to -0.150
     - 3.020 to 3.176
     - +0.123 to +0.131
   * - east twin
     - none
     - none
     - 3.077 to 3.145
     - +0.127 to +0.130

The finish stage reads slews on its own extraction with the kit's maximum
RC rules. It read the west feed of R80 at 0.509 ns (0.485 ns in the check)
and the east part net at 0.439 ns (0.451 ns), so a part net is mended from
0.42 ns and the changed nets are held to 0.44 ns there.

R89 and R90
-----------

The finish stage's step was committed (79606c9), and ``make final`` in the
working clone rebuilt R88's ``final.def`` byte for byte from R80's routed
block. R89 is ``make signoff SIGNOFF_FLAGS=--record`` there. Every check
passed but ``rebuilt``, which compared the views of R80, and the own checks
passed, with one finding: the gates' hold check counted 4,007 registers
behind the gates in place of 4,850, because its tree walk did not take the
``bufinv_16`` for a tree cell and so left the FFT's 843 registers out
without failing. The walk now takes inverting buffers, and a datapath
gate whose tree reaches any other cell fails the check; with the old walk
on the 3.3 netlist it fails on the FFT's gate::

    gate_activity: FAIL: u_fft.u_clock_gate.gen_cell.u_cell drives sky130_fd_sc_hd__bufinv_16/A in its tree, which is no tree cell

and with the new walk the workload and all 12 bench runs pass on 4,850
registers (7375a26). The views and R89's figures were then committed
(69d5453).

R90 is the release run: a fresh clone of 69d5453 beside the project's lock,
with an empty build, ran ``make signoff SIGNOFF_FLAGS=--release``. Its
``final.def`` was R88's byte for byte, and it ended in::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      11 of 11 items passed, 10 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults

Every own check passed, among them::

    tree_nets: PASS, every clock net at most 0.450 ns
    tree_measure: PASS: 3 modes at 3 corners
    gate_activity: PASS: hold rule on 4850 registers

and each failing case failed.

The figures
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - 3.2 (R68, R72, R74)
     - 3.3 (R88, R89, R90)
   * - setup, ``func_w`` at ss (ns)
     - +1.042
     - +1.012
   * - hold at ff, worst mode (ns)
     - +0.067
     - +0.073
   * - logic power (mW, estimate)
     - 34.112
     - 34.049
   * - cell area (µm²)
     - 530,758
     - 519,316
   * - wire (mm)
     - 2,847.9
     - 2,833.8
   * - core tree insertion, worst mode at ss (ns)
     - 3.450
     - 3.479
   * - core tree skew (ns)
     - 0.552
     - 0.544
   * - duty-cycle distortion (ns)
     - 0.183
     - 0.176
   * - worst clock net, own check (ns)
     - 0.432
     - 0.426
   * - worst feed, own check (ns)
     - 0.420
     - 0.408
   * - soft-bus repeaters sized down
     - 397 of 815
     - 415 of 838

Not run: the same change in the clock-tree stage, which would route the
new cells with the rest of the tree, and any layout in which the west part
keeps five nodes.
