R66 to R75: release 3.2, the clock-net margin
=============================================

The 3.1 layout (R59) passed sign-off, but the project's clock-net check
(``make tree-nets``) read 0.458 ns on the sequencer gate's feed against its
0.45 ns bound. Rebuilt on this machine from commit b131b1d, the layout came
out as R59 and showed a second net at the same edge, the FFT's east part
net, which the check's one-line summary had not named. Both nets are driven
by a ``clkinv_16``, and both are limited by the load on it:

.. list-table::
   :header-rows: 1

   * - net (R59)
     - loads
     - wire (µm)
     - load (pF)
     - slew at the driver (ns)
     - slew at the far pin (ns)
   * - ``gate_tree_sequencer_l0_0_clock``
     - 2 part inverters
     - 1,611
     - 0.382
     - 0.399
     - 0.458
   * - ``gate_tree_fft_l1_1_clock``
     - 6 nodes, 2 of them siblings of a sparse node
     - not read
     - 0.436
     - 0.443
     - 0.458

At ss a ``clkinv_16`` gives 0.40 to 0.44 ns at its pin for 0.38 to 0.44 pF,
and the wire adds up to 0.06 ns at the far pin, so a feed with two loads
keeps its margin only up to about 1,500 µm of met3 and met4 (1,420 µm read
0.404 ns and 1,535 µm 0.420 ns in R68), and a part inverter only up to five
nodes. Each run below changed the flow at
commit b131b1d and was judged on the clock-net check and on sign-off's
power, electrical, slack and clock checks. R66 to R71 ran from the placed
block of the rebuilt R59, R70 and R71 from the routed blocks of R66 and R68.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst clock net (own check) and other results
   * - R66
     - part inverters a quarter of the way toward the gate (was 15%); a part
       inverter over five nodes gets a twin beside it on the same feed
     - 0.433 ns (``core_tree_south_west_l1_3_clock``, a region node with six
       leaves); the FFT's east part got a twin for two of its six nodes.
       Sign-off's electrical check failed on a hold buffer's net
       (below)
   * - R67
     - R66 with the pull at 20%
     - the peak search's feed 0.514 ns: 579 µm of it ran on met1 along the
       soft-bus band's north edge, and its driver gave 0.365 ns
   * - R68
     - R66 with the wide clock nets kept to met3 and met4 (the router's
       per-net layer range)
     - 0.432 ns; power, electrical, slack and clocks passed; taken
   * - R69
     - R67 with the same layer range
     - the peak search's feed on met3 and met4 alone, 1,822 µm and
       0.495 ns (0.447 ns at its driver); at 1,574 µm from the gate it gets
       no repeater
   * - R70
     - R66's routed block, the ECO stage holding each net it touches to
       twice its half perimeter and 50 µm (the router's per-net length)
     - the same hold-buffer net at 0.7408 ns; not kept
   * - R71
     - R68's routed block with the bound of R70
     - power, electrical, slack and clocks passed, as in R68; not kept,
       because R70 showed that the bound does not mend the detour

In R68 the feeds reach at most 0.420 ns (the peak search's), the FFT's east
part net 0.367 ns and its twin 0.233 ns, and no wide net has more than 5 µm
of met1 or met2. The region node of 0.432 ns drives six leaves, the fanout
of five plus the one leaf that a node may take once wide clusters are
halved.

The hold buffer of R66
----------------------

Sign-off's electrical check failed R66 in every mode::

    fail slew/func_w/ss_100C_1v60: 2 pins over; worst hold30073/A 0.7426 ns (at most 0.5), hold29714/X 0.7425 ns (at most 0.5)

The ECO stage's hold repair put ``hold29714`` (``dlygate4sd2_1``) and
``hold30073`` (``clkbuf_2``) 26 µm apart in one row of the soft-bus stage 1
region, on the path to ``u_soft_bus.stage1_data_reg[55]``. The net between
them went down out of the region and back on 273 µm of met1 to met4. The
ECO's incremental global route reported an overflow of 273 on 52 nets before
its reroute passes (176 on 39 nets in R68); where that overflow lay was not
read. Held to about 100 µm by the router's length setting, the net was
routed the same way (R70). R68's ECO placed its buffers differently and
passed, so the layout of R68 is taken, and the weakness stays listed: no
stage of the flow reads slews at ss after the ECO, so such a net shows first
in sign-off.

R72 to R74
----------

R72 is ``make signoff SIGNOFF_FLAGS=--record`` in the working clone at
commit d5743d9, whose ``make final`` rebuilt R68's ``final.def`` byte for
byte. Every check passed but ``rebuilt``, which compared the committed views
of 3.1 with the new build; the new views and R72's figures were then
committed (f9c8692). Every own check passed, among them::

    tree_nets: PASS, every clock net at most 0.450 ns
    tree_measure: PASS: 3 modes at 3 corners

R73 was a first release run of f9c8692, from a fresh clone with an empty
build that lay outside the project's folder, where ``make final views``
rebuilt R68's ``final.def`` byte for byte and ``make signoff
SIGNOFF_FLAGS=--release`` then ran the sign-off and the own checks. With no
lock beside that clone the lock check was not applicable::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS clinker_acq: 30 passed; not applicable: lock, frozen, levels, faults

Every own check passed.

The route script and the finish stage's soft-bus sizing then reached the
router's per-net settings (layer range, length, nets routed first) through
the procs of ``tools/route_hooks.tcl`` in place of the commands themselves
(c6667a9). Rebuilt from the clock tree's output, ``final.def`` stayed byte
for byte R68's. R74 is the release run: a fresh clone of c6667a9 beside the
project's lock, with an empty build, ran ``make signoff
SIGNOFF_FLAGS=--release``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults

Every own check passed, each failing case failed, and ``final.def`` was
R68's byte for byte.

R75 is ``make release RELEASE=3.0``, whose entry had not been run before.
It unpacked commit d4e3941 into ``build/release/3.0/source`` and ran that
release's ``make signoff SIGNOFF_FLAGS=--release`` there in 4,760 s, beside
R72 to R74 on the same machine::

    verdict: SIGNOFF PASS clinker_acq: 30 passed; not applicable: lock, frozen, levels, faults
    make status: 0

No lock lies beside that folder, so the lock check is not applicable, and
every own check of 3.0 passed.

The figures
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - 3.1 (R59, R64, R65)
     - 3.2 (R68, R72, R74)
   * - setup, ``func_w`` at ss (ns)
     - +0.744
     - +1.042
   * - hold at ff, worst mode (ns)
     - +0.067
     - +0.067
   * - logic power (mW, estimate)
     - 34.081
     - 34.112
   * - cell area (µm²)
     - 530,272
     - 530,758
   * - wire (mm)
     - 2,842.1
     - 2,847.9
   * - core tree insertion, ``func_n`` at ss (ns)
     - 3.446
     - 3.450
   * - core tree skew (ns)
     - 0.524
     - 0.552
   * - duty-cycle distortion (ns)
     - 0.193
     - 0.183
   * - worst clock net, own check (ns)
     - 0.458
     - 0.432
   * - worst feed, own check (ns)
     - 0.458
     - 0.420
   * - soft-bus repeaters sized down
     - 388 of 815
     - 397 of 815

Not run: a layout with the part inverters between a quarter and a third of
the way, which would tell how much margin the pull leaves on the feeds, and
any check of the ECO stage's slews at ss before sign-off.
