Runs
====

Each row is one run of the flow or of synthesis that decided something.
``runs/signoff.csv`` is written by the sign-off command's ``--record`` option
and holds the figures that its record check compares later runs against.
Its rows were written on the 3.3 layout of R88 by the whole sign-off with
``--record`` (R89); the release run R90 rebuilt that layout from the RTL. The rows of
the 1.x configurations stay in their own commits. Timing is at the slow corner (ss, 1.60 V, 100 C) with 5% derates, the corner derate on
the SRAM views and the specified uncertainty. Before the clock tree, clocks are
ideal, so hold figures are placeholders. Figures resting on the typical-only
SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS func_w (ns)
     - TNS func_w (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (µm²)
     - record
   * - R01
     - 986b615
     - synthesis, LANES 2 to 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - ``r01_synthesis_lanes.rst``
   * - R02
     - 0e8fe35
     - detailed placement, trial global route
     - -0.454
     - -1.776
     - 0.071 (ideal)
     - 0
     - not run
     - 384,730
     - ``r02_trial_placement.rst``
   * - R03
     - 86ae79b
     - detailed placement, trial global route
     - -0.007
     - -0.007
     - 0.069 (ideal)
     - 0
     - not run
     - 392,555
     - ``r03_fft_pipeline.rst``
   * - R04
     - a19e97e
     - CI from a clean clone, through detailed placement
     - placement as R03
     - 
     - 
     - 
     - 
     - 
     - ``r04_ci_time.rst``
   * - R05
     - de6af8e
     - GDS, whole sign-off
     - +1.234 (all modes and corners met)
     - 0
     - +0.033 (ff)
     - 0 (detailed route)
     - 12 (npc.2)
     - 510,470
     - ``r05_first_signoff.rst``
   * - R06
     - de6af8e with a trial tree script
     - GDS
     - +1.18
     - 0
     - -0.021 (ff)
     - 0
     - not run
     - not recorded
     - ``r06_core_tree.rst``
   * - R07
     - 92e5592
     - GDS, whole sign-off, own checks
     - +1.118 (all modes and corners met)
     - 0
     - +0.023 (ff)
     - 0 (detailed route)
     - 7 (npc.2, npc-only check)
     - 505,930
     - ``r07_final_layout.rst``
   * - R08 to R19
     - b2c0465 (R15), f9ad698 (R19); the others on working trees before them
     - GDS, tree measure, flow timing
     - +0.523 (R15, 9_final, flow timing)
     - 0
     - -0.012 (ff, R15 before the ECO stage)
     - 0 (detailed route)
     - not run
     - see record
     - ``r08_r19_tree_closure.rst``
   * - R20
     - f9ad698
     - GDS, whole sign-off, own checks
     - +1.175 (func_w, ss)
     - 0
     - +0.049 (ff)
     - 0 (detailed route)
     - 0
     - 505,160
     - ``r20_r23_signoff.rst``
   * - R21, R22
     - 57159d5, 7328706
     - GDS, tree measure, electrical and clocks checks
     - see record
     - 
     - 
     - 0 (detailed route)
     - not run
     - see record
     - ``r20_r23_signoff.rst``
   * - R23
     - d4e263b (views 25e9c45, release run on 5c7d0f2)
     - GDS, whole sign-off with the release bars, own checks
     - +0.433 (func_w, ss)
     - 0
     - +0.051 (ff)
     - 0 (detailed route)
     - 0
     - 501,410
     - ``r20_r23_signoff.rst``
   * - R24
     - 6fc43e5
     - release 1.1 ECO on the R23 block, whole sign-off of its own configuration with the release bars, own checks
     - +0.433 (func_w, ss)
     - 0
     - +0.051 (ff)
     - 0 (detailed route)
     - 0
     - 501,412
     - ``r24_release_1_1.rst``
   * - R25
     - 56e504a
     - release 1.2 ECO on the R24 block, whole sign-off of its own configuration with the release bars, own checks
     - +0.433 (func_w, ss)
     - 0
     - +0.051 (ff)
     - 0 (detailed route)
     - 0
     - 501,471
     - ``r25_release_1_2.rst``
   * - R26
     - 9b5272e (``make release RELEASE=1.2`` on 4067f58)
     - release 1.2 rebuilt from its commit, whole sign-off of its own configuration with the release bars, own checks
     - +0.433 (func_w, ss)
     - 0
     - +0.051 (ff)
     - 0 (detailed route)
     - 0
     - 501,471
     - ``r26_r28_release_2_0.rst``
   * - R27
     - de4d06e
     - release 2.0, first whole sign-off of the working build
     - +0.898 (func_w, ss)
     - 0
     - +0.018 (ff)
     - 0 (detailed route)
     - 0
     - 517,505
     - ``r26_r28_release_2_0.rst``
   * - R28
     - 6f78a28
     - release 2.0 from a fresh clone, whole sign-off with the release bars, own checks
     - +0.764 (func_w, ss)
     - 0
     - +0.026 (ff)
     - 0 (detailed route)
     - 0
     - 516,963
     - ``r26_r28_release_2_0.rst``
   * - R29
     - 27df46d (``make release RELEASE=2.0``)
     - release 2.0 rebuilt from its commit, whole sign-off of its own configuration with the release bars, own checks
     - +0.764 (func_w, ss)
     - 0
     - +0.026 (ff)
     - 0 (detailed route)
     - 0
     - 516,963
     - ``r29_r31_grade_3_0.rst``
   * - R30
     - working tree after 27df46d, 3.0 constraints
     - synthesis at 10.582 ns, flow to GDS with the ECO stage, flow timer only
     - +0.431 (func_w, ss, flow)
     - 0
     - +0.083 (ff, flow)
     - not read
     - not run
     - not read
     - ``r29_r31_grade_3_0.rst``
   * - R31
     - R28 layout, 3.0 constraints
     - power of the 2.0 database on the workload at 94.5 MHz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r29_r31_grade_3_0.rst``
   * - R32
     - d6e18cc (clone, R30 flow)
     - first whole sign-off of a 3.0 layout with the release bars, own checks
     - +0.632 (func_w, ss)
     - 0
     - +0.085 (ff)
     - 0 (detailed route)
     - 0
     - 519,327
     - ``r32_r39_release_3_0.rst``
   * - R33
     - working tree, tree script
     - a repeater on every gate feed whose branches add up to over 1.85 mm; flow only
     - -0.788 (func_w, ss, flow)
     - 20
     - not read
     - not read
     - not run
     - not read
     - ``r32_r39_release_3_0.rst``
   * - R34
     - working tree, tree script
     - a first inverter for each part of every two-part gate; flow, tree checks
     - +0.665 (func_w, ss, flow)
     - 0
     - not read
     - not read
     - not run
     - not read
     - ``r32_r39_release_3_0.rst``
   * - R35
     - working tree, tree script
     - only the FFT gate splits; flow, tree checks
     - +0.757 (func_w, ss, flow)
     - 0
     - not read
     - not read
     - not run
     - not read
     - ``r32_r39_release_3_0.rst``
   * - R36
     - working tree, tree script
     - a gate counts once in the balance target; flow, tree checks, sign-off electrical, clocks and slack
     - +0.626 (func_w, ss)
     - 0
     - +0.087 (ff)
     - not read
     - not run
     - not read
     - ``r32_r39_release_3_0.rst``
   * - R37
     - working tree, route script
     - the wide rule on every gate part net; flow, tree checks
     - +0.569 (func_w, ss, flow)
     - 0
     - not read
     - not read
     - not run
     - not read
     - ``r32_r39_release_3_0.rst``
   * - R38
     - 2855404 (working clone)
     - the wide rule on the net of a far-spread node split; flow, views, tree checks, sign-off electrical, clocks and slack, partial sign-off with ``--record``
     - +0.947 (func_w, ss)
     - 0
     - +0.077 (ff)
     - 0 (detailed route)
     - not run
     - 530,341
     - ``r32_r39_release_3_0.rst``
   * - R39
     - fb6275d (fresh clone, ``make signoff SIGNOFF_FLAGS=--release``)
     - release run of 3.0: the block from the RTL, views, whole sign-off, own checks
     - +0.947 (func_w, ss)
     - 0
     - +0.077 (ff)
     - 0 (detailed route)
     - 0
     - 530,341
     - ``r32_r39_release_3_0.rst``
   * - R40
     - working clone, route script
     - the wide clock nets routed first, then the FFT's feeds held to 1.3 times their half perimeter; routed database equal to R38's
     - +0.947 (func_w, ss)
     - 0
     - +0.077 (ff)
     - 0 (detailed route)
     - not run
     - 530,341
     - ``r40_r45_release_3_0_tree.rst``
   * - R41
     - working clone, macro script
     - the channel between ``u_fft0`` and ``u_env1`` at 100 µm; flow, tree checks; lane 3 spread over the macro row
     - +0.134 (func_w, ss, flow)
     - 0
     - +0.092 (ff, flow)
     - 0 (detailed route)
     - not run
     - not read
     - ``r40_r45_release_3_0_tree.rst``
   * - R42
     - 4bd2f75 (working clone)
     - the FFT's part inverters at the channel ends; flow, views, tree checks, whole sign-off with ``--record``
     - +1.059 (func_w, ss)
     - 0
     - +0.075 (ff)
     - 0 (detailed route)
     - 0
     - 534,745
     - ``r40_r45_release_3_0_tree.rst``
   * - R43
     - working clone, probe on global routes
     - power recovery after the repairs on global routes; no cell changed
     - -0.11 (flow constraints, global routes)
     - not read
     - +0.08 (flow)
     - not read
     - not run
     - unchanged
     - ``r40_r45_release_3_0_tree.rst``
   * - R44
     - working clone, route script
     - the soft-bus repeaters started again from ``buf_4`` and ``inv_4``; sign-off electrical: 136 pins over the slew limit, reverted
     - +0.950 (func_w, ss, flow)
     - 0
     - +0.081 (ff, flow)
     - 0 (detailed route)
     - not run
     - not read
     - ``r40_r45_release_3_0_tree.rst``
   * - R45
     - ae6126d (fresh clone, ``make signoff SIGNOFF_FLAGS=--release``)
     - release run of 3.0: the block from the RTL, views, whole sign-off, own checks
     - +1.059 (func_w, ss)
     - 0
     - +0.075 (ff)
     - 0 (detailed route)
     - 0
     - 534,745
     - ``r40_r45_release_3_0_tree.rst``
   * - R46
     - working clone, tree and route scripts
     - setup repair of failing paths alone before detailed routing; the tree stage changed no cell, ECO stage failed on setup
     - -0.531 (func_w, ss, flow)
     - -16.156 (flow)
     - +0.404 (flow)
     - 0 (detailed route)
     - not run
     - not read
     - ``r46_r50_release_3_0_power.rst``
   * - R47
     - working clone, tree and route scripts
     - setup repair gives slack beyond its target for area and power; logic power 34.376 mW, but one clock pin at 0.5059 ns
     - +0.327 (func_w, ss)
     - 0
     - +0.069 (ff)
     - 0 (detailed route)
     - not run
     - not read
     - ``r46_r50_release_3_0_power.rst``
   * - R48
     - 169643e (working clone, from R42's routed database)
     - the soft-bus repeaters sized down on the routed block in the finish stage; partial sign-off: logic power 34.526 mW
     - +1.059 (func_w, ss)
     - 0
     - +0.077 (ff)
     - 0 (detailed route)
     - not run
     - not read
     - ``r46_r50_release_3_0_power.rst``
   * - R49
     - d4e3941 (working clone; the flow of 169643e)
     - whole sign-off of R48's layout with ``--record``; every goal met, goals failed on the stale pending row, which was removed
     - +1.059 (func_w, ss)
     - 0
     - +0.077 (ff)
     - 0 (detailed route)
     - 0
     - 532,339
     - ``r46_r50_release_3_0_power.rst``
   * - R50
     - d4e3941 (fresh clone, ``make signoff SIGNOFF_FLAGS=--release``)
     - release run of 3.0: the block from the RTL, views, whole sign-off, own checks; ``SIGNOFF PASS``
     - +1.059 (func_w, ss)
     - 0
     - +0.077 (ff)
     - 0 (detailed route)
     - 0
     - 532,339
     - ``r46_r50_release_3_0_power.rst``
   * - R51
     - scripts/skirt_margin.py
     - floating-point model of the envelope, CIC, transform and average; sets the lower-range factor at 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r51_r65_release_3_1.rst``
   * - R52
     - 23258a3 (working clone)
     - lower-range RTL with the lower range's largest bin in a register; floorplan utilization 46.51% against 46.5%
     - not read
     - not read
     - not read
     - not read
     - not run
     - 41,987 cells
     - ``r51_r65_release_3_1.rst``
   * - R53
     - 7e53821, 2d0a4b7 (working clone)
     - window read first: 46.45%; the finish stage stopped on a soft-bus run at 0.404 ns, then setup missed on the log2 R clamp
     - -0.102 (flow)
     - -0.289 (flow)
     - +0.165 (flow)
     - 0 (detailed route)
     - not run
     - not read
     - ``r51_r65_release_3_1.rst``
   * - R54
     - ed18d1d (working clone)
     - clamp ahead of the mux; partial sign-off: slack and power met (34.062 mW), electrical failed on 8 clock pins (0.567 ns)
     - +0.654 (func_w, ss)
     - 0
     - +0.055 (ff)
     - 0 (detailed route)
     - not run
     - not read
     - ``r51_r65_release_3_1.rst``
   * - R55
     - working clone, floorplan script
     - lane registers held to band N by a region; placement apart from their logic, tree stage stopped
     - -14.295 (global placement)
     - -2038.861
     - n/a
     - not run
     - not run
     - not read
     - ``r51_r65_release_3_1.rst``
   * - R56
     - working clone, tree script
     - a part on each side of row M1 for a split lane, part inverters out of the soft-bus band; peak search feed 0.619 ns
     - not read
     - not read
     - not read
     - 0 (detailed route)
     - not run
     - not read
     - ``r51_r65_release_3_1.rst``
   * - R57
     - working clone, tree script
     - gate feeds buffered from 1,700 µm; the peak search buffer at u_env1's north edge, 0.522 ns behind it
     - +0.724 (flow)
     - 0
     - not read
     - 0 (detailed route)
     - not run
     - not read
     - ``r51_r65_release_3_1.rst``
   * - R58
     - working clone, tree script
     - the buffer off the macro on the side of its parts; the finish stage stopped on 10 router opens
     - not read
     - not read
     - not read
     - 10 (finish stage)
     - not run
     - not read
     - ``r51_r65_release_3_1.rst``
   * - R59
     - de38a23 flow (working clone)
     - opens routed again on every layer; partial sign-off met (power 34.081 mW, electrical, slack, clocks); sequencer feed 0.458 ns against the own 0.45 ns
     - +0.744 (func_w, ss)
     - 0
     - +0.067 (ff)
     - 0 (detailed route)
     - not run
     - not read
     - ``r51_r65_release_3_1.rst``
   * - R60
     - working clone, tree script
     - part inverters a quarter of the way to the gate; FFT east part net 0.457 ns
     - +0.571 (func_w, ss, flow)
     - 0
     - not read
     - 0 (detailed route)
     - not run
     - not read
     - ``r51_r65_release_3_1.rst``
   * - R61
     - working clone, tree script
     - clkinv_8 part inverters; insertion 3.526 ns, lane 1 part net 0.529 ns; not taken
     - +0.379 (func_w, ss, flow)
     - 0
     - not read
     - 0 (detailed route)
     - not run
     - not read
     - ``r51_r65_release_3_1.rst``
   * - R62
     - f7ba9ff (working clone)
     - R60 with the wide rule on extra-node nets; FFT part 0.451 ns, a hold buffer at 0.5031 ns in sign-off
     - +0.657 (func_w, ss)
     - 0
     - +0.078 (ff)
     - 0 (detailed route)
     - not run
     - not read
     - ``r51_r65_release_3_1.rst``
   * - R63
     - working clone, tree script
     - R62 with clkinv_8 extra nodes; peak search feed 0.527 ns; not taken
     - not read
     - not read
     - not read
     - 0 (detailed route)
     - not run
     - not read
     - ``r51_r65_release_3_1.rst``
   * - R64
     - 57adca2 (working clone, R59's layout)
     - sign-off of the recorded figures with ``--record``; every check run passed
     - +0.744 (func_w, ss)
     - 0
     - +0.067 (ff)
     - 0 (detailed route)
     - not run
     - 530,272
     - ``r51_r65_release_3_1.rst``
   * - R65
     - 780f1df (fresh clone, ``make signoff SIGNOFF_FLAGS=--release``)
     - release run of 3.1: ``SIGNOFF PASS``; own clock-net check 0.458 ns against 0.45 ns
     - +0.744 (func_w, ss)
     - 0
     - +0.067 (ff)
     - 0 (detailed route)
     - 0
     - 530,272
     - ``r51_r65_release_3_1.rst``
   * - R66
     - b131b1d (working clone, tree script)
     - part inverters at a quarter, a twin for a part over five nodes; worst clock net 0.433 ns; a hold buffer at 0.7426 ns in sign-off
     - +1.038 (func_w, ss)
     - 0
     - +0.075 (ff)
     - 0 (detailed route)
     - not run
     - not read
     - ``r66_r75_release_3_2.rst``
   * - R67
     - b131b1d (working clone, tree script)
     - R66 with the pull at 20%; peak search feed 0.514 ns on 579 µm of met1; not taken
     - not read
     - not read
     - not read
     - 0 (detailed route)
     - not run
     - not read
     - ``r66_r75_release_3_2.rst``
   * - R68
     - b131b1d (working clone, tree and route scripts)
     - R66 with the wide clock nets on met3 and met4; worst clock net 0.432 ns; power, electrical, slack and clocks passed; taken
     - +1.042 (func_w, ss)
     - 0
     - +0.067 (ff)
     - 0 (detailed route)
     - not run
     - not read
     - ``r66_r75_release_3_2.rst``
   * - R69
     - b131b1d (working clone, tree and route scripts)
     - R67 with the layer range; peak search feed 0.495 ns; not taken
     - not read
     - not read
     - not read
     - 0 (detailed route)
     - not run
     - not read
     - ``r66_r75_release_3_2.rst``
   * - R70
     - b131b1d (working clone, ECO script)
     - R66 with the ECO nets held to twice their half perimeter; the hold buffer at 0.7408 ns; not kept
     - +1.038 (func_w, ss)
     - 0
     - +0.077 (ff)
     - 0 (detailed route)
     - not run
     - not read
     - ``r66_r75_release_3_2.rst``
   * - R71
     - b131b1d (working clone, ECO script)
     - R68 with the bound of R70; power, electrical, slack and clocks passed; not kept
     - +1.043 (func_w, ss)
     - 0
     - +0.067 (ff)
     - 0 (detailed route)
     - not run
     - not read
     - ``r66_r75_release_3_2.rst``
   * - R72
     - d5743d9 (working clone, R68's layout)
     - whole sign-off with ``--record``; every check but rebuilt (the 3.1 views) passed, every own check passed
     - +1.042 (func_w, ss)
     - 0
     - +0.067 (ff)
     - 0 (detailed route)
     - 0
     - 530,758
     - ``r66_r75_release_3_2.rst``
   * - R73
     - f9c8692 (fresh clone away from the lock, ``make signoff SIGNOFF_FLAGS=--release``)
     - release run away from the lock: ``SIGNOFF PASS``, 30 passed, lock not applicable; every own check passed
     - +1.042 (func_w, ss)
     - 0
     - +0.067 (ff)
     - 0 (detailed route)
     - 0
     - 530,758
     - ``r66_r75_release_3_2.rst``
   * - R74
     - c6667a9 (fresh clone, ``make signoff SIGNOFF_FLAGS=--release``)
     - release run of 3.2: ``SIGNOFF PASS``, 31 passed; every own check passed
     - +1.042 (func_w, ss)
     - 0
     - +0.067 (ff)
     - 0 (detailed route)
     - 0
     - 530,758
     - ``r66_r75_release_3_2.rst``
   * - R75
     - d4e3941 (``make release RELEASE=3.0`` in the working clone)
     - release 3.0 rebuilt from its commit: ``SIGNOFF PASS`` with the lock not applicable, every own check passed, 4,760 s
     - not read
     - not read
     - not read
     - 0 (detailed route)
     - 0
     - not read
     - ``r66_r75_release_3_2.rst``
   * - R76
     - 1c9e2fc
     - floating-point model of the new rule (``scripts/skirt_margin.py``), 1,184 cases, no wrong outcome
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r76_r80_peak_search_rule.rst``
   * - R77
     - working clones
     - synthesis of the rule's forms at medium and high effort
     - see record
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,269,097 to 2,286,272 (SRAMs included)
     - ``r76_r80_peak_search_rule.rst``
   * - R78
     - working clone
     - neighbours two away, high effort: finish stage, 46.42%; a bench run failed, not kept
     - +0.570 (func_w, ss)
     - 0
     - +0.019 (ff, flow)
     - 0 (detailed route)
     - not run
     - not read
     - ``r76_r80_peak_search_rule.rst``
   * - R79
     - working clone
     - neighbours four away, unregistered judge: 46.56%, stopped at the finish stage (soft-bus run 0.425 ns)
     - not read
     - not read
     - not read
     - 0 (detailed route)
     - not run
     - not read
     - ``r76_r80_peak_search_rule.rst``
   * - R80
     - 136d07e
     - main's layout; sign-off --only power, electrical, slack, clocks passed; whole sign-off not run
     - +0.991 (func_w, ss, sign-off)
     - 0
     - +0.080 (ff, sign-off)
     - 0 (detailed route)
     - not run
     - not read
     - ``r76_r80_peak_search_rule.rst``
   * - R81
     - c94e532
     - whole sign-off with --record on R80's layout: passed; own clock-net check failed (FFT west feed 0.485 ns)
     - +0.991 (func_w, ss, sign-off)
     - 0
     - +0.080 (ff, sign-off)
     - 0 (detailed route)
     - 0
     - 519,168
     - ``r81_r90_release_3_3.rst``
   * - R82
     - b748f67
     - release run from a fresh clone, stopped at the ECO stage after R81's clock-net check
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - ``r81_r90_release_3_3.rst``
   * - R83
     - working clone
     - clock-tree stage: clkinv_16 on the FFT feed with the twin; distortion 0.230 ns, not kept
     - +0.023 (func_w, ss, flow)
     - 0
     - not read
     - 0 (detailed route)
     - not run
     - not read
     - ``r81_r90_release_3_3.rst``
   * - R84
     - working clone
     - clock-tree stage: repeater on the FFT feed with the twin; stopped after the tree
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - ``r81_r90_release_3_3.rst``
   * - R85
     - working clone
     - finish stage: clkinv_4 twin; the stage failed at 0.480 ns
     - not read
     - not read
     - not read
     - 0 (detailed route)
     - not run
     - not read
     - ``r81_r90_release_3_3.rst``
   * - R86
     - working clone
     - finish stage: the twin buffered behind its part inverter; insertion 3.630 ns, not kept
     - +0.549 (func_w, ss, flow)
     - 0
     - not read
     - 0 (detailed route)
     - not run
     - not read
     - ``r81_r90_release_3_3.rst``
   * - R87
     - working clone
     - finish stage: clkinv_16 and bufinv_16 on the FFT feeds; skew 0.634 ns, not kept
     - not read
     - not read
     - not read
     - 0 (detailed route)
     - not run
     - not read
     - ``r81_r90_release_3_3.rst``
   * - R88
     - working clone
     - finish stage: bufinv_16 on both FFT feeds, clkinv_8 twin, east twin; clock-net check and tree measurement passed; sign-off --only power, electrical, slack, clocks passed
     - +1.012 (func_w, ss, sign-off)
     - 0
     - +0.073 (ff, sign-off)
     - 0 (detailed route)
     - not run
     - not read
     - ``r81_r90_release_3_3.rst``
   * - R89
     - 79606c9
     - whole sign-off with --record on R88's layout: passed but rebuilt (views of R80); own checks passed after the gates' hold check was mended
     - +1.012 (func_w, ss, sign-off)
     - 0
     - +0.073 (ff, sign-off)
     - 0 (detailed route)
     - 0
     - 519,316
     - ``r81_r90_release_3_3.rst``
   * - R90
     - 69d5453
     - release run from a fresh clone beside the lock: SIGNOFF PASS, 31 passed; every own check passed
     - +1.012 (func_w, ss, sign-off)
     - 0
     - +0.073 (ff, sign-off)
     - 0 (detailed route)
     - 0
     - 519,316
     - ``r81_r90_release_3_3.rst``
