==========================
Clinker-ACQ design review
==========================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each
finding below was shown with its failing case, and the plan was fixed. The
frame budget, the retune pipeline, the port widths, the uncertainty figures,
the pin counts against the edges, the macro fit at 1.6:1, scan shift at 50 ns,
the power grid reaching each SRAM ring and a single live switch with a stable
select were checked and found sound.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With R of 8 or more, the envelope rate in mode W is at most 9.84 MHz.
       A 15 MBd line reaches the FFT only as an alias 52 dB down and a 10 MBd
       line sits on a CIC null, so 4 to 15 MBd cannot be found.
     - serious
     - R runs from 2 to 256. R = 2 is the top envelope rate (15 MHz passes at
       -6.6 dB), and the frame writer takes one frame in four there, so a
       frame still comes every 8,192 cycles.
     - bench runs ``test=rates_w`` (2, 7 and 15 MBd), ``test=workload``
       (10 MBd at R = 2, ``frame_cycles``) and ``test=rates_n`` (0.1 and
       2 MBd)
   * - DR-2
     - At ss an OR join and a mux cell fall 0.2 to 0.5 ns slower than they
       rise, so the 6.349 ns low phase of ``clk_w`` reaches the registers at
       5.6 to 5.9 ns, under the 6 ns bound, on every cycle.
     - serious
     - Inverting join and NAND-built test mux, at most 0.25 ns of duty-cycle
       distortion from pin to sink, 6.0 ns minimum pulse width on the core
       clock pins in every mode's constraints.
     - sign-off ``slack`` (pulse width in every mode at both corners),
       ``scripts/switch_test.py`` (200 switches each way on the routed
       netlist at both corners) and ``scripts/tree_measure.py`` (duty-cycle
       distortion)
   * - DR-3
     - The host selects N and then W again 40 ns later. The N leg has
       committed its enable from the old select while the W leg re-enables,
       so both gates pass a pulse: two rising edges 6.8 ns apart and a
       0.45 ns low phase.
     - serious
     - The live select takes a new value only after the previous switch has
       completed (both synchronized enables agree with it), with a status bit
       for the switch in progress.
     - bench run ``test=switch`` (select writes during a switch and back to
       back, both directions) and ``scripts/switch_test.py``
   * - DR-4
     - A ring reset alone cleared the select to W. The core moved to ``clk_w``
       mid-sweep while the symbol source and derotator stayed on ``clk_n``, so
       ``sym_`` and ``nco_`` crossed unrelated clocks unsynchronized.
     - serious
     - ``ring_rst_n`` leaves the clock select alone. The select and the mux
       legs are reset by ``clk_rst_n`` only.
     - bench run ``test=resets_n`` (ring reset alone in mode N mid-sweep,
       ``CLK_SEL`` and the clock kept, the sweep goes on)
   * - DR-5
     - The mux legs were in the core reset domain, whose release synchronizer
       runs on the mux output, so at power-up both gates closed and the core
       never left reset. Resetting to "W on" instead put a 0.2 ns low phase on
       the tree at a core reset in mode N.
     - serious
     - Legs reset by ``clk_rst_n`` and released by two-flop synchronizers on
       the raw clocks, both enables reset low, select reset to W.
       ``core_rst_n`` acts on a running clock.
     - bench runs ``test=resets_n`` (power-up order, core reset alone in mode
       N mid-frame, access in the first cycle after release) and
       ``test=resets`` (core reset and clock reset alone in mode W)
   * - DR-6
     - With ``LANES`` of 3 or 5 the last dwell runs to step 257 or 259. The
       8-bit step index wraps and overwrites scores 0 to 3, and a carrier
       above the range locks 256 steps away.
     - moderate
     - Lanes past step 255 write no score and take no part in the compare in
       the last dwell.
     - ``scripts/run_lanes.sh`` (bench run ``test=last_step`` at ``LANES`` = 3
       and 5, in CI, since the sign-off bench sets no parameter), and
       ``test=last_step`` at ``LANES`` = 4
   * - DR-7
     - A switch away from a clock that has stopped never completes, because
       the leg's gate cannot close without clock edges, and the core clock
       stays stopped.
     - moderate
     - None in logic: a gate needs its own clock to close cleanly. Stated as
       an integration rule (both clocks run until the switch completes) and
       listed as a limit. ``CLK_STATUS`` shows each leg.
     - interface integration rules, and bench run ``test=switch`` (a switch
       toward a stopped ``clk_n`` waits with both legs off)
   * - DR-8
     - ``scan_en`` was held constant in every mode, so the paths into the scan
       enable pins and the capture edge after shift were never timed, which
       the sign-off constraint check rejects.
     - moderate
     - Mode ``shift`` fixes only ``test_mode``. ``scan_en`` is an input timed
       against ``scan_clk``.
     - sign-off ``constrained``, ``sdc`` and ``slack`` in mode ``shift``
   * - DR-9
     - Port buffer, mux, trunk, datapath clock gate and leaf buffer bring a
       gated register 2.85 mm from the mux to 3.6 to 4.1 ns at ss, over the
       3.5 ns insertion target.
     - serious
     - The tree budget at ss is derived in the specification. Clock pins at
       the middle of the north edge with the mux below them, core logic in
       band N and mid-corridor, datapath clock gates as the lowest tree level.
       The placement does not keep every core sink within 1.5 mm of wire,
       and the tree estimate still fits 3.5 ns.
     - ``scripts/tree_estimate.py`` after every placement (estimate) and
       sign-off ``clocks``. The measurement after the tree is not yet
       written
   * - DR-10
     - A 1.6:1 core with 10 µm margins all round gives a die of 1.594:1.
     - moderate
     - The die is 1.6:1 and the core is derived inside it with 16 µm margins
       west and east and 10 µm north and south. After rounding to whole rows
       and sites the die is within 0.01% of 1.6:1.
     - ``scripts/check_floorplan.py`` in CI (die aspect within 0.1%,
       margins)
   * - DR-11
     - The soft-bus band was sized for met1 and met3 (29 µm). Its 129 edge
       pins need 88 µm on met3, and 2.8 mm of met1 has an RC of 1.2 ns.
     - moderate
     - The bus runs on met3 in a band of whole rows mid-corridor, with room
       for its 129 tracks, and its pins are on met3 inside it. The rows are
       kept under a soft blockage, the stages are held to regions at the
       band's ends, and met3 in the band is reserved for the bus at routing.
     - ``scripts/check_floorplan.py`` (pin edges, order, heights and layer,
       band blockage, stage regions), and sign-off ``routing`` and ``slack``
       on ``clk_fec`` after routing
   * - DR-12
     - The CI flow through global placement at 38,000 cells was estimated at
       over 20 minutes from stock-flow placement times.
     - moderate
     - Not adopted as stated, because the installed placer took 80,000 cells to GDS
       in about three minutes on this class of machine. CI's time is
       measured, and above 20 minutes the CI placement drops its
       timing-driven pass.
     - ``scripts/ci.sh``, which prints the time of each step and the
       total

Second review
=============

A second review of the plan gave five further cases. Each held for the plan,
and each is settled in the specification and the interface description.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The host switches this block and its neighbours by separate writes. If
       this block goes first, its ports reopen on ``clk_n`` while the
       decimation chain still sends samples on ``clk_w``. If the neighbours go
       first, a one-cycle ``cfg_valid`` on ``clk_w`` can fall between two
       ``clk_n`` edges and is counted as sent but never received.
     - serious
     - ``PORT_HOLD`` ring register. The host sets it before switching any
       block and clears it after the last. The ports stay quiet, and
       acquisition restarts, only on its release.
     - bench run ``test=hold`` (hold in mid-sweep, a switch under the hold
       with the neighbours following, restart on release)
   * - R2-2
     - A select change in mode W with ``cfg_valid`` high closes the W gate
       before the core can drop ``cfg_valid``, so the demodulator takes the
       same word four to six times. Forcing ``cfg_valid`` low instead would
       withdraw an offered word.
     - serious
     - The live select changes only after the core has acknowledged quiet. A
       quiet core completes a word already offered, offers no new one and
       keeps ``nco_load`` low. The link never withdraws a word.
     - bench run ``test=backpressure`` (select write while a word waits with
       ``cfg_ready`` low, and within a burst of words)
   * - R2-3
     - After a retune the demodulator still sends symbols made with the old
       NCO word. The plan gave no gap length or discard rule, so the lanes
       could score old symbols under the new steps.
     - serious
     - ``DWELL.DWELL_GAP``: after each ``nco_load`` that many accepted
       symbols are discarded before accumulation, and symbols before the
       load are not counted.
     - bench runs ``test=workload``, ``test=sweep`` and ``test=last_step``,
       whose symbol source models the demodulator's delay after each
       ``nco_load``
   * - R2-4
     - With the core in reset, the ring still accepts a core access, which
       never completes, so the host waits. After a reset of one side alone, a
       toggle handshake repeats the last access or makes a false one.
     - moderate
     - Four-phase mailbox. Refused or aborted with an error while the core is
       in reset. The core acts only after it has seen the request low since
       its reset ended. Time-out after 1,024 ring cycles.
     - bench runs ``test=mailbox`` (core and ring resets during an access),
       ``test=resets_n`` (access refused while the core is in reset) and
       ``test=registers`` (command while busy). No run reaches the time-out
   * - R2-5
     - The half-cycle SRAM reads are signed off on the typical-only model
       with no corner margin. A macro 1.5 times slower at ss would need
       6.45 ns of the 6.35 ns half cycle, and sign-off would still pass.
     - moderate
     - The macros are derated at the slow and fast corners by the kit's
       median standard-cell delay ratio (1.79 at ss, 0.65 at ff) on top of
       the 10% for a typical-only view. Figures on that model are marked as
       estimates.
     - sign-off ``slack`` at the slow and fast corners with the derates, and
       ``sdc`` and ``exceptions`` for the constraints

Clock structure as built
========================

This table covers the clock structure as built after release 1.0 (see the
specification, Clocks and modes), which was reviewed in the same way from
the specification's sections on clocks, resets, scan and floorplan. The
review also found these sound: the hold of the lane-gate enables, the
polarity of every path, hold in the three modes on one tree, the lane trees
in ``shift``, a live switch with both legs closed, scan shift through the
lane gates, the 6.0 ns minimum phase, ``core_rst_n`` and ``ring_rst_n``
alone, and the SRAM read budget.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - In mode W, ``clk_rst_n`` alone is asserted while a configuration word
       is on offer with ``cfg_ready`` low. Both gates close and the core
       clock stops with ``cfg_valid`` still high. The demodulator stays on
       its own ``clk_w``, raises ``cfg_ready`` and takes the word on every
       edge until the core clock runs again (at least 80 + 40 + 25.4 ns, so
       11 copies or more), while the core counts one transfer. A pulse on
       ``nco_load`` is held high in the same way.
     - moderate
     - Release 1.1 resets the core with ``clk_rst_n`` as well. The core
       reset is asserted at once and released through the core's own
       synchronizer once the clock runs, so ``cfg_valid`` and ``nco_load``
       fall with the reset. An integration rule alone was not enough,
       because a port would still offer a transfer while the logic behind
       it cannot act. The change is a functional ECO on the 1.0 database.
     - bench runs ``test=resets`` and ``test=resets_n`` of the 1.1
       testbench (``clk_rst_n`` alone in mid-traffic, with a word on offer
       and with ``nco_load`` high), which fail on the 1.0 RTL
   * - CR-2
     - The port budgets were read as counting from the clock pin once the
       clocks are propagated, which would let a 10 ns path from ``smp_``
       pass a 40% budget.
     - none
     - None needed. Every budget is set against the register whose clock
       arrival lies nearest the mean, as stated in the specification, Port
       budgets.
     - sign-off ``slack`` in every mode and corner, and ``make
       model-check-views``
   * - CR-3
     - Each trunk inverter beside the mux drives 1.4 to 1.8 mm of wire to
       its region roots (0.24 to 0.34 pF) with no repeater, and the tree nets
       are kept from repair, so a slow edge would reach sign-off unrepaired.
     - low
     - None needed. The slews are measured on the routed layout. In R23
       every net met the 0.5 ns limit, the worst feed nets being the north
       trunk at 0.496 ns and the mux output at 0.458 ns, so a load added to
       the north band must be checked against that margin.
     - sign-off ``electrical``, and ``make tree-nets``
       (``scripts/tree_nets.tcl``), which lists the length and worst slew of
       every trunk and lane-feed net (``runs/r24_release_1_1.rst``)
   * - CR-4
     - The ``clk_fec`` tree is balanced to 2.8 ns with the 5% derate
       (2.68 ns extracted) against the decoder's 3.0 ns. The offset of about
       0.3 ns stays within the 0.5 ns skew but comes off the soft-bus
       budgets at the top.
     - low
     - None in the block. The top delays ``clk_fec`` to the block by 0.35 ns
       at the slow corner or counts it as skew.
     - integration notes, Clock latency
   * - CR-5
     - The specification still gave the planned tree's figures. The lane
       gates were said to give their enables a whole cycle, but a gate
       clocks at about 1.4 ns and its enable is launched from a leaf at
       about 3.3 ns, which leaves 12.698 − 1.971 − 0.381 ns less clock-to-Q
       and setup. The insertion budget, the tree estimate and a 0.05 ns
       duty-cycle estimate described gates at the lowest level, where R23
       measured 0.183 ns.
     - low
     - The specification's Clock-tree insertion budget, Clock trees as built
       and Duty cycle sections now give the paths measured on R23.
     - ``scripts/tree_measure.py`` on R23 and the clock-gating setup of
       the lane gates in sign-off ``slack``

Port behaviour at resets as built
=================================

This table covers the port behaviour at each reset alone and at the live
clock switch in release 1.1, reviewed in the same way from the
specification's reset and clocking sections, the interface description, the
integration notes and the RTL with the 1.1 patch (RR-1 to RR-4). The planned
change of release 1.2 was then reviewed from the requirements, the changed
sections, the planned netlist change and the patched RTL of the ring
interface, the clock mux, the configuration link and the sweep, working the
four cases and the other combinations of the resets through it (RV-1 to
RV-7). That review found sound: each reset alone in mode W and mode N at
rest and in mid-traffic, ``clk_rst_n`` during a switch, with a stopped clock
and with a ``CLK_SEL`` write during the reset, the order of the legs against
the ring-side release, ``core_rst_n`` with ``clk_rst_n`` in both orders, scan
control of every reset including ``overlap_rst_n``, the synchronized select
reset used as data, the polarity of the three new gates, and the count of
flops leaving reset (41 + 40 + 24). It did not read the testbench, the
datapath units, the constraints or the ECO script, and simulated nothing at
gate level.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - While ``clk_rst_n`` alone is held, the word position stays at 0, so
       every valid word is taken for a header. A write of 0x01230000 to node
       2 arrives there as 0xA1230000 and reports success, and read data
       passing back is changed the same way. The 1.1 integration rule
       therefore stopped all ring traffic.
     - serious
     - Release 1.2 resets the word position only while the ring and
       clock-select resets are asserted together, so it follows the packet
       framing through either alone. The node keeps serving packets, since
       no register behind it is then in reset: ``CLK_SEL`` leaves that reset,
       ``PORT_HOLD`` and the mailbox registers are on ``ring_rst_n``,
       ``CLK_STATUS`` reads the reset state, and a ``CORE_CMD`` is refused.
       The 1.1 rule is withdrawn.
     - bench run ``test=resets``: its clock-reset part (``clk_rst_n`` alone
       held across packets to this node and others, asserted and released at
       each word position, every word at the ring output checked) and its
       1.1 checks, which now send packets through the reset, fail on 1.1
   * - RR-2
     - In mode N, ``clk_rst_n`` alone returns the select to W. On release
       the ports reopen on ``clk_w`` while the sources and the demodulator
       stay on ``clk_n``, and with ``clk_w`` stopped the block cannot come
       back to N.
     - serious
     - ``CLK_SEL`` and ``sel_live`` leave the clock-select reset, and while
       it holds both legs closed ``sel_live`` follows ``CLK_SEL``, so the
       block restarts on its own clock, or on one written into ``CLK_SEL``
       during the reset, whether the other clock runs or not. The reset sets
       ``PORT_HOLD``, so the ports stay quiet until the host's acknowledge
       (a write of 0) after the recovery sequence in the interface
       description.
     - bench run ``test=resets_n``: its parts with ``clk_w`` running, with
       ``clk_w`` stopped and with ``CLK_SEL`` written during the reset, and
       its 1.1 checks, fail on 1.1
   * - RR-3
     - A ring reset alone during a mailbox access clears the command
       registers while the core samples them, so the core can read
       ``CTRL`` or write the ``DWELL`` value into ``CTRL`` and set ``run``.
     - moderate
     - The mailbox command registers (direction, address, write data) have
       no reset. They change only when a command is accepted with no access
       in flight, so a cut access is performed as issued or not at all.
     - bench run ``test=mailbox``: its ring-reset part (``ring_rst_n`` alone
       at 24 points of a mailbox access in each mode, 10 ns apart around the
       point where the core samples the request) fails on 1.1
   * - RR-4
     - ``cfg_addr``, ``cfg_data`` and ``nco_word`` are cleared with
       ``cfg_valid`` and ``nco_load``, so a reset that reaches
       ``nco_word[12]`` before the demodulator's edge and ``nco_load`` after
       it loads 0x106000 for 0x107000.
     - low
     - The three output words have no reset, so a core reset clears only
       the strobes and a receiver takes the whole word or nothing. They are
       undefined until the first word, and the four-state check reads
       ``nco_word`` only with ``nco_load``, as it reads ``cfg_addr`` and
       ``cfg_data`` with ``cfg_valid``.
     - bench runs ``test=resets`` and ``test=backpressure``: their parts
       that assert ``core_rst_n`` or ``clk_rst_n`` at four phases of the
       receiver's clock and one after its edge fail on 1.1
   * - RV-1
     - An overlap of ``ring_rst_n`` and ``clk_rst_n`` during back-to-back
       ring traffic restarts the word position at an arbitrary word, and it
       stays out of step until a cycle with ``ring_in_valid`` low. A data
       word can then be taken as a write to this node's ``CLK_SEL``.
     - moderate
     - Stated, not changed in the ECO: a framing flag would add a flop to
       the ring tree. The overlap is the power-up reset, used only at
       power-up, and the power-up sequence leaves one idle ring cycle before
       the first packet. The position realigns at any idle cycle.
     - interface description, Power-up order and Recovery after
       ``clk_rst_n``; integration notes
   * - RV-2
     - The overlap of ``ring_rst_n`` and ``clk_rst_n`` in mode N returns the
       select to W. With ``clk_w`` stopped the core never gets a clock, and
       with it running the ports can reopen on ``clk_w`` without the host's
       acknowledge if ``clk_rst_n`` is released first.
     - moderate
     - Stated as a rule: the two are asserted together only as a power-up
       reset, with ``clk_w`` running and ``core_rst_n`` asserted, and the
       host then runs the power-up sequence. The reset table gives the
       overlap its own row.
     - specification, Resets; interface description and integration notes
   * - RV-3
     - ``PORT_HOLD`` after power-up is not always 0: the two ring-clock
       reset synchronizers resolve independently, so with both pins released
       together the ring logic can leave reset one edge before the
       clock-select logic, which sets the hold.
     - moderate
     - The power-up sequence ends with a write of ``PORT_HOLD`` = 0.
     - interface description, Power-up order
   * - RV-4
     - During ``clk_rst_n`` a ``PORT_HOLD`` write of 0 is answered without
       an error, but the reset sets the hold again on the next edge.
     - moderate
     - Stated, not changed: refusing it would need a new decode of the
       header in the ECO. The hold is a status set by hardware while the
       clock-select logic is in reset, and the recovery sequence clears it
       only once the leg enable shows that logic out of reset, from which
       point every write is taken.
     - interface description, Recovery after ``clk_rst_n``
   * - RV-5
     - A ``CORE_CMD`` whose header arrives on the first or second ring edge
       after ``core_rst_n`` falls is accepted, because ``core_up`` reaches the
       ring through a synchronizer, and then ends with
       ``CORE_STATUS.error``. The interface said that it was refused.
     - low
     - The interface description now states the two-edge window. No change,
       since the access ends with an error and performs nothing.
     - interface description, Each reset alone
   * - RV-6
     - ``clk_rst_n`` clears the leg enables asynchronously, so the last core
       clock pulse can be cut short. The interface said that the clock
       stops after a whole pulse.
     - low
     - The interface description now says that the last pulse can be cut
       short. It reaches a core whose reset is already on its way, and the
       registers without reset keep their values, because their enables are
       low from the reset on. Not simulated at gate level.
     - interface description, Each reset alone
   * - RV-7
     - If one ring-clock reset is released in the same instant as the other
       is asserted, the OR of the two can give a runt reset, and the select
       can end at either value.
     - low
     - Stated: the case is an overlap, handled as RV-1 and RV-2.
     - specification, Resets

Clock gating of release 2.0
===========================

The planned clock gating of release 2.0 was reviewed from the requirements,
the specification's sections on memories, cycle budgets, clocks and modes,
the clock trees, resets and scan, the interface description's mailbox and
register sections, and the planned change with its gating table (CG-1 to
CG-7). The review recomputed the ``SPEC_DATA`` (5 cycles), ``SCORE_DATA``
(4 cycles), retune (8 edges against 9), frame-interval and mailbox
latencies and found them unchanged, and found each reset alone, the
configuration link's hold on ``cfg_ready`` and a readback in flight at a
hypothesis start sound. It did not read the RTL or the layout scripts and
ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 38 8 28 18

   * - ID
     - failing case
     - severity
     - fix or reason
     - covered by
   * - CG-1
     - The plan placed no gate in the tree. A gate that the placer puts
       beside its unit is a sink of the regional tree, so its registers
       arrive 0.44 ns after the 3.33 ns of the other sinks, beyond the
       3.5 ns insertion target and the 0.6 ns skew target. A gate behind an
       odd number of inverters samples its enable at the falling edge.
     - high
     - Every gate stands beside the mux on the gate trunk, a ``clkbuf_16``
       on the mux output, and drives its own inverter tree of even depth.
       The tree is split by gate before the regional cuts, and each gate
       tree's first inverter is balanced like a region root.
     - specification, Clock trees as built; tree measurement and
       ``make gating-checks`` on the routed block
   * - CG-2
     - The test enable ``scan_en | test_mode`` holds every gate open in
       capture, so a fault in an enable cone (``spec_rd_ack`` into the
       ``u_regs`` enable stuck at 0) is not observed by scan test. The plan
       also said that the test enable is timed from ``scan_en``.
     - moderate
     - Kept: the release holds every gate open in shift and in test mode,
       so that capture clocks every register. The lost observability of the
       enable cones is listed as a weakness. The timing statement is
       corrected, because ``test_mode`` is a constant in every mode.
     - specification, Clock gating; ``make scan-shift``
   * - CG-3
     - Nothing checks that a closed gate never holds a register that would
       change. A pulse register outside its own enable (``avg_done``,
       ``sweep_done``, ``env_release``) would stay high behind a closed
       gate and repeat a search.
     - moderate
     - The hold check compares D and Q of every register behind a gate at
       every edge that the gate holds back, on the netlist, and fails on
       any difference. It found none on the workload run and on each of the
       bench's runs.
     - ``make gate-activity`` and ``make gate-hold-runs``, with the failing
       case ``make gate-hold-case``
   * - CG-4
     - The estimate of 30.5 mW rests on a clock power per flop that leaves
       too little for data switching. At 2 to 4 mW of data power the flop
       saving is 7.1 to 8.1 mW and the logic power 31.8 to 32.8 mW, within
       1.5 mW of the 33.28 mW goal.
     - moderate
     - The estimate is not the acceptance figure. The goal on
       ``power_mw - macro_power_mw`` in the sign-off configuration is judged
       on the routed block.
     - sign-off ``goals``; specification, Power
   * - CG-5
     - At the reset ``DWELL`` of 256 + 32 symbols, 64 dwells take more
       cycles than the whole run, so the plan's phase model needs the
       workload's dwell.
     - low
     - The workload writes a dwell of 32 symbols with a gap of 148 cycles,
       and the windows are now measured (``SWEEP`` 21,675 cycles).
     - ``make gate-activity``
   * - CG-6
     - The quiet handshake does not wait for the FFT, the averager or a
       readback, so a live switch can come while a gated unit is busy,
       which the plan said could not happen.
     - low
     - Text corrected. A gate latch is transparent through the stopped
       phase and passes the first pulse of the new clock as any other.
     - ``make gate-hold-runs`` on the bench's switch runs
   * - CG-7
     - The resets paragraph named ``hyp_start`` as an envelope term, which
       its table row left out, and said that the pipeline words without
       reset hold as before, although they now stay unknown until their
       first valid.
     - low
     - The table and text agree. The pipeline words are read only with
       their valid, and the four-state check shows that no control output
       is unknown after reset.
     - ``make four-state``

94.5 MHz grade
==============

The planned change for release 3.0 (``clk_w`` at 10.582 ns, no RTL change,
synthesis against the new period, the ECO stage's hold margin at 0.08 ns,
the grade's duty-cycle figures) was reviewed from the requirements, the
planned change and the specification's sections on clocks and modes, the
clock mux, the insertion budget, clock gating, duty cycle, uncertainty,
port budgets, the SRAM read budget, resets, scan and cycle budgets (3R-1 to
3R-9). The review recomputed the period, the uncertainty, the grade's
figures, the port budgets, the reset and crossing bounds and the cycle
budgets and found them consistent, and found no check that becomes harder
at 78.75 MHz. It did not read the RTL or the layout and ran nothing. The
fix or reason of each finding, and the test or run that shows it, are given
below with the runs of the 3.0 record (runs/r32_r39_release_3_0.rst).

.. list-table::
   :header-rows: 1

   * - ID
     - failing case
     - severity
     - fix or reason
     - test or run
   * - 3R-1
     - Every phase of ``clk_w`` at 94.5 MHz is 5.291 ns, so the required
       6 ns phase check of the 200-switch test cannot hold at that grade,
       and the 5.0 ns minimum pulse width on ``clk_w`` replaces the 6.0 ns
       check in every mode.
     - high
     - The 6 ns figure is the requirements' for 78.75 MHz, and the 5.0 ns
       figure is the grade's own, derived by the period. Fixed: the
       200-switch test runs at both grades as own checks, ``switch-test``
       at 12.698 ns with 6.0 ns and ``switch-test-grade`` at 10.582 ns with
       5.0 ns, with a failing case at 5.25 ns. No pulse-width report at
       78.75 MHz was run: the constraints time 10.582 ns only, and the
       sign-off command's pulse-width items read the cells' own minimum
       widths.
     - 200-switch test at both grades (R38: 6.160 ns and 5.102 ns at a
       sink, slow corner; R45 and R50: 6.178 ns and 5.120 ns)
   * - 3R-2
     - A 5.0 ns limit against the ideal 5.291 ns half period passes up to
       0.291 ns of distortion, not the 0.208 ns budget, and the 0.187 ns
       quoted is a 2.0 figure.
     - medium
     - Fixed by measurement: the tree check holds the core tree's
       distortion to the grade's 0.208 ns in every mode at every corner
       (2.0 held 0.25 ns). The first 3.0 layout failed it (0.237 ns, R32),
       the layout as built passes.
     - ``make tree-measure`` (R38: 0.200 ns at ss; R42 and R50: 0.175 ns)
   * - 3R-3
     - The +0.431 ns of R30 is the flow's figure; sign-off's derates and
       clock paths may take the twiddle path and its neighbours negative.
     - medium
     - Done: the sign-off command timed the first 3.0 layout (R32) with
       setup met in every mode at both corners (+0.632 ns in ``func_w`` at
       ss), so the RTL keeps 2.0's and the fallback was not taken.
     - sign-off slack on R32, R38, R42 and R49 (+1.059 ns)
   * - 3R-4
     - In the fallback the sign control of the twiddle must be delayed with
       the registered ROM output, or a lookup crossing a quadrant takes the
       new sign with the old magnitude.
     - medium
     - The fallback keeps ``real_negate`` written one edge earlier and read
       on the edge where the registered magnitude is used, with lookups at
       most every other cycle. Not taken (3R-3), so not simulated.
     - locked bench; FFT against the reference model
   * - 3R-5
     - A ROM output register that loads on every edge breaks the gating
       hold rule when the FFT gate passes a lone edge.
     - low
     - The fallback loads it only with its lookup flags, which the busy
       term covers. Not taken (3R-3).
     - ``make gate-activity`` on the fallback netlist
   * - 3R-6
     - The port budgets shrink with the period (``nco_word`` outside delay
       from 6.349 to 5.291 ns), and the top has no new figures.
     - medium
     - Fixed: the integration notes give each port group's largest outside
       delay at 12.698 ns and 10.582 ns and on ``clk_n``, from the shares
       of ``constraints/clinker_acq_ports.tcl``.
     - integration notes against the constraint files
   * - 3R-7
     - The SRAM read budget starts from the ideal half period. From the
       grade's 5.0 ns minimum phase it is 2.690 ns (2.0: 3.627 ns).
     - low
     - Fixed: the specification's table starts from the 5.0 ns minimum
       phase, slack 2.690 ns (estimate); sign-off's read paths pass.
     - sign-off read paths at ss
   * - 3R-8
     - The 0.05 ns hold uncertainty is already in every constraint file,
       so the 0.08 ns repair margin adds hold cells that cost setup.
     - low
     - Kept: the 3.0 target is 0.05 ns of hold slack at ff beyond the
       uncertainty. The flow's timer read +0.077 ns after the ECO stage in
       R38 and sign-off +0.077 ns, +0.082 ns against sign-off's
       +0.075 ns in R42, and +0.082 ns against +0.077 ns in R49; the gap by
       path class was not measured.
     - sign-off hold at ff in every mode (R38: +0.077 ns; R42: +0.075 ns;
       R49: +0.077 ns)
   * - 3R-9
     - The plan names 13 gates, but the lanes add four more (17 at
       ``LANES`` = 4), and the lanes are the largest failing class.
     - low
     - Fixed: the specification names all 17 gates and where they stand;
       the record gives their places and the gating checks of all 17 in
       every mode at both corners.
     - gating checks in every mode at both corners
