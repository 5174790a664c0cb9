# Clinker-ACQ

Clinker-ACQ is the symbol-rate and carrier acquisition block of a wide-range
SCPC satellite demodulator. It squares the I/Q samples into an envelope,
decimates it with a CIC filter, transforms 1,024-sample frames with a
one-butterfly FFT, averages the bin power and finds the symbol-rate line for
each rate hypothesis. It then sends the demodulator its decimation ratio,
resampler step and RRC taps over a valid/ready link, and sweeps the NCO word
while four lock lanes score the derotated symbols. It is one flat level in
sky130hd at 78.75 MHz (ss, 1.60 V, 100 C) with seven SRAMs and three modes
(`func_w`, `func_n`, `shift`). The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst).

![routed block](doc/images/routed.png)

The routed block of release 3.3 (run R88, the layout of the release run
R90): two SRAM rows facing the corridor, the soft-bus band on met3 through
the middle of the corridor, the clock pins and the clock gates at the middle
of the north edge, and the gate feeds to the south half in the gaps of the
north macro row.

## Status

Main holds release 3.3. Its peak search takes as the line the window bin
that stands out most above 6 times the larger bin four away on either side,
and tests it against the mean of the 16 bins around it (specification, Peak
search). At roll-offs 0.2 and 0.25 the search of 3.2 took the largest bin of
the window, which the envelope's continuous spectrum near `bin_lo` can hold,
and reported 2 MBd in mode N at about 0.9 MBd. A search result now comes
402 cycles after `avg_done` for the reset windows (344 in 3.2), and a
`SPEC_DATA` readback returns 4 cycles after its request (5 in 3.2). The
ports, pins, pin order, outline, memories, `LANES` 4, host registers and the
other cycle counts are those of 3.2, and the block serves both grades
(78.75 MHz and `clk_w` at 10.582 ns for 94.5 MHz). Synthesis runs at high
effort to hold the outline's starting utilization, and the finish stage
starts the FFT's two clock feeds at a `bufinv_16` and gives its east part a
twin (specification, Clock trees as built). The records are
[runs/r76_r80_peak_search_rule.rst](runs/r76_r80_peak_search_rule.rst) and
[runs/r81_r90_release_3_3.rst](runs/r81_r90_release_3_3.rst).

The search bench (`scripts/run_search.sh`, in CI) drives RRC-shaped noisy
QPSK from the reset windows at roll-offs 0.2, 0.25, 0.35 and 0.5: 2 MBd on
`clk_n` is found in `HYP3` at bin 410 with log2 D 3 and step 0x4FEC04FE,
lines at bins 378 to 409 of `HYP3` are found there, 0.1 MBd from `HYP6` in
`HYP7` at bin 328 with log2 D 7 and step 0x63E7063E, and 7 MBd at 78.75 MHz in
`HYP1` at bin 364 with log2 D 2 and step 0x5A05A05A, on several seeds. Lines
2.2%, 10% and 18% below `bin_lo` of `HYP0` are found in `HYP1`, a tone whose
line lies below the window and whose harmonic lies inside it fails the
window, and tone runs with log2 R fields 0, 9 and 15 check word 0x00,
`RESULT_CFG` and `RESULT_RATE`. Its 41 runs pass on the 3.3 RTL, and 21 of
the 28 runs added for 3.3 fail on the 3.2 RTL. Its failing cases plant 3.2's
rule (`search_largest_bin.patch`), a lower-range test that ignores the
lower bins and the unclamped log2 R field, and each fails.

**3.3 is signed off by the sign-off command, and every own check passes.**
The release run (R90) started from a fresh clone of commit 69d5453 beside
the project's lock, with an empty build. `make signoff
SIGNOFF_FLAGS=--release` built the layout, which came out as R88's
`final.def` byte for byte, wrote the views and ran the sign-off. The later
commits change only the documents. It ended in

    SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults

with the goals (logic power 34.049 mW against 34.95 mW, estimate; frame
cycles 8,192; retune cycles 8), electrical, slack in every mode and corner,
clocks, crossings, DRC, LVS, coverage, mutants, IR, the views against a
fresh build and the record (18 of 18 figures within 2% of R89's) all
passing. Its own checks on the same build passed: the four-state check,
scan shift through 8 chains (5,737 flops), the 200-switch test at both
grades, the tree measurement, the clock-net check (0.426 ns at most against
0.45 ns), 228 gating checks, the model check of the 9 views, the pin order,
abstract and LEF against 1.0, the gates' idle windows (104) and hold rule
(4,850 registers) on the workload and on all 12 bench runs, the soft-bus
registers and the power breakdown by unit, and each failing case failed.
signoff/pending is empty.

The table gives each figure of 3.3 with the run it comes from, and the 3.2
figure. R88 is the 3.3 layout, R89 its recorded figures and R90 its release
run; R68, R72 and R74 are those of 3.2. Figures that rest on the SRAMs'
typical-only timing and power views are estimates: every timing path
through an SRAM, the power and the IR drop.

| target | specification | measured (3.3) | release 3.2 | run |
|---|---|---|---|---|
| function | the line found at every roll-off that `CTRL` names; no hypothesis passes on a line below its window; log2 R clamped for log2 D and `RESULT_RATE` | search bench 41 of 41 runs pass (21 of the 28 new runs fail on 3.2), its 3 failing cases fail; locked bench passes in sign-off | search bench 13 of 13 | CI, R90 |
| clock | `clk_w` 10.582 ns at ss in every mode | setup +1.012 ns (func_w, ss), +4.174 / +4.174 ns (func_n / shift), every mode and corner met | +1.042 ns | R89, R90 |
| hold | at least 0.05 ns at ff in every mode | +0.074 / +0.074 / +0.073 ns (func_w / func_n / shift, ff) | +0.091 / +0.091 / +0.067 ns | R89, R90 |
| logic power | at most 105% of 2.0's at 94.5 MHz (34.95 mW) | 34.049 mW, `power_mw` 107.657 mW (estimate) | 34.112 mW | R89, R90 |
| frame rate | one averaged frame per 8,192 cycles at R = 2 | `frame_cycles` 8,192 (bench at 12.698 ns; grade bench at 10.582 ns) | 8,192 | bench `test=workload`, `scripts/run_grade.sh` |
| retune latency | at most 9 cycles | `retune_cycles` 8 | 8 | bench `test=workload` |
| size | about 38,000 instances | 40,834 synthesized cells at 4 lanes (sign-off's count) | 41,771 | R90 |
| outline | 1.6:1, 46% starting utilization (at most 46.5%) | die 2,852.26 x 1,782.56 um as 1.0, starting utilization 46.37% | 46.45% | R80, CI |
| pins | the 1.0 pin order and LEF | pin order equal to 1.0's, LEF equal outside the antenna figures | equal | R90 `pins-check` |
| core tree | skew 0.6 ns, insertion 3.5 ns in each mode | insertion 3.479 / 3.470 / 3.046 ns, skew 0.544 ns at ss | 3.437 / 3.450 / 3.008 ns, 0.552 ns | R90 tree script |
| duty-cycle distortion | at most 0.208 ns pin to sink (the grade's budget) | 0.176 / 0.171 / 0.164 ns at ss | 0.183 / 0.182 / 0.171 ns | R90 tree script |
| `clk_fec` tree | skew 0.5 ns, insertion 3.0 ns | insertion 2.682 ns, skew 0.185 ns | 2.704 ns, 0.150 ns | R90 tree script |
| clock nets | every transition at ss 10% below the 0.5 ns limit | 0.426 ns on a lane's part net (own check, maximum RC rules), feeds at most 0.408 ns; no pin over 0.367 ns in sign-off (an SRAM address pin) | 0.432 ns | R90 `tree-nets`, R90 |
| live switches | 200 each way; no phase under 6 ns at 78.75 MHz, under 5.0 ns at 94.5 MHz | shortest phase 6.185 ns at a sink, 6.297 ns at the mux at 78.75 MHz; 5.127 ns and 5.239 ns at 94.5 MHz (slow corner) | 6.177 ns, 5.119 ns | R90 switch script |
| SRAM reads | half a cycle at 10.582 ns | met in sign-off (estimate) | met | R90 |
| gating | every gate's check in every mode at both corners | 228 checks met; worst 0.184 ns (mux leg hold, ff), datapath gates 1.095 ns (hold, ff) and 1.129 ns (setup, ss), lane gates 1.101 ns (hold, ff) and 1.626 ns (setup, ss); 104 idle windows met; hold rule on 4,850 registers in the workload and in each of the 12 bench runs | 228 checks, mux legs 0.180 ns | R90 gating script, `gate-activity`, `gate-hold-runs` |
| scan, reset state | 8 chains shift; no control output unknown | 8 chains, 5,737 flops; none unknown | 5,738 flops | R90 scan and four-state scripts |
| DRC, LVS, coverage, mutants, IR | clean; 90%; 85% and 70%; 3% | DRC 0 violations, LVS clean, 99.3% lines and 99.4% branches, mutants 90% (27 of 30) and 95% in control (19 of 20), IR drop 0.0589% (1.06 mV, estimate) | mutants 87% and 90% | R90 |

The runs and their records are in [runs/index.rst](runs/index.rst), the
release record of 3.3 in
[runs/r81_r90_release_3_3.rst](runs/r81_r90_release_3_3.rst), and those of
3.2 and 3.1 in [runs/r66_r75_release_3_2.rst](runs/r66_r75_release_3_2.rst)
and [runs/r51_r65_release_3_1.rst](runs/r51_r65_release_3_1.rst).

### Changed in 3.3

- The peak search takes the window bin that stands out most above 6 times
  the larger bin four away, tests it against the mean of the 16 bins two to
  nine away, and counts only lower bins that stand out. The reference model,
  its self-test, the specification and the interface description follow.
- The search bench runs 2 MBd on `clk_n`, lines high in `HYP3`, 0.1 MBd and
  7 MBd at roll-offs 0.2 and 0.25 on several seeds, and a lower-range tone.
- Synthesis runs at high effort. The clock-tree stage finds a reset
  synchronizer's bypass mux behind every buffer branch.
- The finish stage starts the FFT's feeds at a `bufinv_16`, makes the west
  twin a `clkinv_8` and gives the east part a twin, and the gates' hold
  check walks through inverting buffers.

### Changed in 3.2

- A gate tree's part inverter that would drive more than five nodes gets a
  twin beside it on the same feed, which takes the nodes on one side of a
  straight cut (the FFT's east part in this layout).
- The part inverters stand a quarter of the way from their parts toward
  the gate (15% in 3.1), which shortens the two-part feeds.
- The wide clock nets are routed on met3 and met4 alone.
- RTL, constraints, outline and every other stage are those of 3.1.

### Changed in 3.1

- The peak search reads the window and then the octave below it, and a
  hypothesis fails when a bin there holds more than 4 times the window's
  peak. An empty window's result comes 16 cycles after `avg_done`, as the
  specification's formula gives (13 in 3.0).
- The sequencer clamps each hypothesis's log2 R to 1 to 8 ahead of its
  index mux; the CIC and frame writer no longer clamp.
- The reference model follows both rules, and the search bench runs in CI.
- The gate trees: a part inverter never stands in the soft-bus band, a lane
  with registers on both sides of row M1 gets a part on each side, a gate
  feed gets its buffer from 1.7 mm on the side of the macro row that faces
  its parts. The finish stage holds only the soft-bus runs that it changes
  to its 0.4 ns sizing margin, and routes a net that it cannot finish on
  met3 once more on every signal layer.

### Changed in 3.0

- `clk_w` is timed at 10.582 ns with 0.318 ns of setup uncertainty; the
  reset and crossing bounds, the minimum pulse width (5.0 ns on `clk_w`),
  the SRAM read budget and the port budgets follow the period.
- Synthesis maps the arithmetic for the shorter period: 41,618 cells
  against 38,771 (+7.3%), no register added, cycle counts unchanged.
- The gate trees: the FFT gate has a feed for each part, whose part
  inverters stand at the corridor end of the channel that the feed takes,
  a gate counts once in the balance target, and a far-spread gate node gets
  a sibling on a wide net. The ECO stage's hold margin is 0.08 ns.
- The power workload runs at 94.5 MHz, and a grade bench runs 18 MBd, 2 MBd
  with the host's window and the workload at 10.582 ns in CI.
- The 200-switch test runs at both grades, and the tree check holds the
  duty-cycle distortion to 0.208 ns.
- The finish stage sizes the soft-bus repeaters down on the routed block,
  one size at a time while each run stays within 0.4 ns of slew at the slow
  corner and 1 ns of setup slack, and routes their nets again (R48).

### Changed in 2.0

- The sources hold the 1.2 function itself, which 1.1 and 1.2 had as ECO
  patches on the routed 1.0 block, and the locked testbench is the 1.2
  bench.
- Thirteen clock gates cut the clock to the envelope, the CIC (two groups),
  the frame writer, FFT, averager, peak search, reconfiguration unit,
  configuration link, sweep, score table, sequencer and core registers while
  they rest. Data registers that are read only with a valid flag load only
  with it, which also stops the lanes' multipliers toggling outside the
  sweep. Every gate is open in scan shift and in test mode. The gating table
  and the planned change's review (CG-1 to CG-7) are in the specification
  and in [doc/design_review.rst](doc/design_review.rst).
- The core tree is new. Buffer trunks feed the regions of ungated sinks,
  every gate stands on the mux output and drives four inverters to its
  sinks, and every path has four inverters. The regions are found from the
  macros and sinks, every feed net takes the wide rule, and every clock net
  stays at least 10% below its slew limit. The north trunk of 1.2 at
  0.496 ns and the south trunks without the wide rule are gone.
- Hold repair no longer uses the weakest buffers, whose outputs reached
  0.9 ns of slew on the soft-bus inputs after routing in a first 2.0 run
  (R27).

### Open

[signoff/pending](signoff/pending) is empty. These weaknesses are open and
listed:

- The ECO stage can route a hold buffer's net round the packed soft-bus
  stage 1 region, and no stage of the flow reads slews at ss after it, so
  such a net shows first in sign-off. In R66 a net of 26 µm between two
  cells of one row took 273 µm of wire and reached 0.743 ns against the
  0.5 ns limit; holding the ECO's nets to twice their half perimeter
  changed nothing (R70). The layouts taken (R68, R88) have no such net.
- The clock-net margin rests on few layouts. The worst clock net of 3.3 is
  a lane's part net at 0.426 ns, 24 ps under the bound. The FFT's feeds
  are mended in the finish stage on the routed block, a step judged on one
  layout (R88): the clock-tree stage still starts them at a `clkinv_8` with
  a `clkinv_16` twin, which reached 0.485 ns in R80, and the FFT's sinks
  now have +0.11 to +0.13 ns of duty-cycle distortion where the others
  have about -0.17 ns.
- The lower-range test is not relative to the noise: with one frame and a
  low `PTM_THRESH`, a noise bin of the lower range that stands out can
  exceed 4 times a weak peak, and with `bin_lo` of 3 to about 10 the lower
  range lies next to DC. No bench run covers either.
- The rule's margins come from a floating-point model and from the RTL's
  averages of `HYP3` alone: a line stands out by at least 1.43 times the
  factor of 6 in those cases. No search bench run reads the held averages
  of `HYP1` or `HYP7`.
- The logic power meets its goal by 0.90 mW (34.049 against 34.95 mW, R89),
  an estimate on the SRAMs' typical views. The soft-bus repeater sizing's
  0.42 ns bound rests on the gap between the flow's extraction and the
  sign-off parasitics measured on R42 alone (at most 9%).
- The repairs before detailed routing still size every cell of the block
  together, so the clock routes depend on the data cells around the
  corridor (R47), and a small change of the netlist moves the worst clock
  net (R54 to R80).
- The locked bench at 10.582 ns reads 8,189 frame cycles in the power run
  (its polling aim is set for 78.75 MHz); the grade bench reads 8,192.
- The sign-off pulse-width items read the cells' own minimum widths; the
  5.0 ns minimum phase of the grade is held by the 200-switch test and the
  tree check's 0.208 ns distortion bound, and no pulse-width report at
  78.75 MHz was run.

These weaknesses of 2.0 still stand:

- Every gate is open in capture, so the enable logic is not observed by scan
  test through the registers it gates (CG-2).
- The hold check compares D and Q in four states, so an unknown D against an
  unknown Q counts as equal; a register without reset is checked only once
  it has loaded.
- The insertion of the core tree leaves 0.021 ns to the 3.5 ns target
  (`func_w`, ss, R89).
- The clock of the CIC's integrator gate inverted moves the CIC's output
  one cycle earlier with the same values, which no bench check measures;
  the specification gives the reason for each surviving mutant.
- The overlap of `ring_rst_n` and `clk_rst_n` is a power-up reset (RV-1,
  RV-2), a `PORT_HOLD` write of 0 during `clk_rst_n` is answered and then
  overridden (RV-4), and the failing cases of RR-3 and RR-4 need reset-tree
  skew that the zero-delay bench cannot show, as in 1.2.
- The model check of the views holds input and output slacks to 0.03 ns of
  the flat block, because the layout timer that writes the models and the
  sign-off timer read the same clock pins up to 0.015 ns apart.

## Releases

Release 3.3 is the commit tagged `v3.3`. Its release run (R90) is given
under Status. Release 3.2 is the commit tagged `v3.2`. Its release run
(R74, at commit c6667a9) ended in SIGNOFF PASS with every own check passing
(run record R66 to R75). Release 3.1 is the commit tagged `v3.1`. Its release run
(R65, at commit 780f1df) ended in SIGNOFF PASS with the project's
clock-net check open at 0.458 ns (run record R51 to R65). Release 3.0 is the commit tagged `v3.0`. Its release run (R50, commit
d4e3941; the later commits change only the record, the README, the
specification's and review's figures, the integration notes, the tools notes and the
picture) is a pass. The earlier 3.0 release runs
failed: R39 (commit fb6275d) on a 0.507 ns clock pin, and R45 (commit
ae6126d) on the logic power. Release 2.0 is the commit
tagged `v2.0`. Its sign-off verdict, from
`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit
6f78a28 (run R28), is `SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults`. Its deliverables are the GDS,
netlists, SPEF and per-mode SDC that `make views` writes into
`build/layout/handoff`, and the LEF, Liberty models and pin order committed
in [views/](views).

Each earlier release is built from its own commit by

    make release RELEASE=1.2

which unpacks the commit into `build/release/1.2/source`, runs that
release's own make target there (`signoff` for 3.0 to 3.3 and 2.0, `eco2-signoff` for 1.2,
`eco1-signoff` for 1.1, `signoff` for 1.0) with `SIGNOFF_FLAGS=--release`, and ends with the
verdict and the status of the release's own checks in
`build/release/1.2/result.txt`. The release's sources, flow and sign-off
configuration are those of its commit. No lock lies beside that folder, so
the sign-off command reports its lock check as not applicable there.

| release | tag | commit | sign-off verdict |
|---|---|---|---|
| 3.3 | `v3.3` | 69d5453 | `SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults` (R90) |
| 3.2 | `v3.2` | c6667a9 | `SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults` (R74) |
| 3.1 | `v3.1` | 780f1df | `SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults` (R65), with the own clock-net check open |
| 3.0 | `v3.0` | d4e3941 | `SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults` (R50); `SIGNOFF PASS clinker_acq: 30 passed; not applicable: lock, frozen, levels, faults` from `make release RELEASE=3.0`, every own check passing (R75); at ae6126d `SIGNOFF FAIL clinker_acq (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults` (R45); at fb6275d `SIGNOFF FAIL clinker_acq (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults` (R39) |
| 2.0 | `v2.0` | 27df46d | `SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults` (R28); `SIGNOFF PASS clinker_acq: 30 passed; not applicable: lock, frozen, levels, faults` from `make release RELEASE=2.0` (R29) |
| 1.2 | `v1.2` | 9b5272e | `SIGNOFF PASS clinker_acq_eco2: 32 passed; not applicable: levels, faults` (R25); `SIGNOFF PASS clinker_acq_eco2: 31 passed; not applicable: lock, levels, faults` from `make release RELEASE=1.2` (R26) |
| 1.1 | `v1.1` | ecf5068 | `SIGNOFF PASS clinker_acq_eco1: 32 passed; not applicable: levels, faults` (R24) |
| 1.0 | `v1.0` | 53e5e3c | `SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults` (R23) |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's self-check, `signoff run` on the lock, design,
bench, coverage and mutant checks, synthesis and the layout through detailed
placement with the floorplan, soft-bus and npc checks and the tree estimate,
an equivalence proof of the placed netlist against the RTL, the clock gates'
idle windows and hold rule on the workload run of the placed netlist with
their failing cases, `signoff run --early` on the placed block, and the
bench at three and five lanes (`scripts/run_lanes.sh`), and the 94.5 MHz
grade bench (`scripts/run_grade.sh`) and the search bench
(`scripts/run_search.sh`) with their failing cases. It closes with
a line `N passed, M failed`.

`make signoff` builds the block from the sources to GDS, through the hold
ECO stage, writes the hand-off views, runs the whole sign-off and then the
project's own checks (`four-state`, `scan-shift`, `switch-test` at
78.75 MHz and `switch-test-grade` at 94.5 MHz, `tree-measure`, `tree-nets`, `gating-checks`, `soft-bus-check`,
`gate-activity`, `gate-hold-runs`, `power-breakdown`, `pins-check`, the
model check of the views, and the failing case of each, among them
`power-eco-case` for the finish stage's soft-bus slew bound).
`SIGNOFF_FLAGS=--release` applies the release bars. Stage targets: `synth`,
`place`, `cts`, `route`, `final` (with the soft-bus repeater sizing of the finish stage and the hold ECO stage), `final-timing`,
`views`, `layout-picture`.

## Hand-off views

`make views` writes the GDS, the abstract LEF, a Liberty model for each mode
at the slow, typical and fast corners, the netlists with and without supply
pins, SPEF at each corner, per-mode SDC for the top and the pin order into
`build/layout/handoff`. The LEF, the Liberty models and the pin order are
committed in [views/](views), and sign-off checks that they equal a fresh
build. The LEF and pin order of release 1.0, which the top is built on, are
kept in [views/1.0/](views/1.0) for `pins-check`. A release built by
`make release` writes its views under its own folder. Their use is
described in the integration notes.

## Tools

The project needs the installed `signoff` command (its sign-off), the
sky130A PDK with `sky130_fd_sc_hd` and the `sky130_sram_macros`, OpenROAD,
KLayout and Verilator. Synthesis, layout, simulation and equivalence tools,
their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).
