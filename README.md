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

The routed block of release 3.0 (run R48, the layout of the release run
R50): two SRAM rows facing the corridor, the soft-bus band on met3 through
the middle of the corridor, the clock pins and the clock gates at the middle
of the north edge, and the gate feeds to the south half in the gaps of the
north macro row.

## Status

Release 3.0 is the block for the demodulator's 94.5 MHz grade: `clk_w` at
10.582 ns in every mode and at both corners, mode W up to 18 MBd, with the
function, ports, pins, pin order, outline, memories, `LANES` 4, host
registers, cycle counts and clock gating of 2.0. It still serves the
78.75 MHz grade. The RTL is 2.0's: synthesis against the shorter period
closed every path that failed when the 2.0 database was timed at 10.582 ns
(732 endpoints, worst -1.289 ns, all arithmetic; run R29 to R31). The clock
gate trees were rebuilt (six attempts, R33 to R38): the FFT gate has a feed
for each of its two parts, a gate counts once in the balance target, and a
gate node whose leaves lie far apart gets a sibling on a wide net. The FFT's
part inverters stand at the corridor end of the channel that each feed
takes through the north macro row (R42), which took the last clock pin over
the 0.5 ns transition limit (0.507 ns in R38 and R39) to 0.347 ns.

The workload's logic power came to 35.115 mW on that layout, over its goal
of 34.95 mW (105% of 2.0's 33.294 mW at 94.5 MHz, estimate), because the
repairs before detailed routing size every cell together and left the
soft-bus repeaters larger than their slack needs. The finish stage now
sizes those repeaters down on the routed block while each run stays within
its slew bound (R48), which brings the logic power to 34.526 mW. Two more
attempts were not taken (R46: repair of failing paths alone missed setup;
R47: slack given for power moved a clock feed over the transition limit).

**3.0 is signed off.** The release run (R50) started from a fresh clone
of commit e1dcfe1 with an empty build; the clone was brought to commit
d4e3941, which adds only the committed views, the record of R49 and the
emptied [signoff/pending](signoff/pending), before
`make signoff SIGNOFF_FLAGS=--release` ran the sign-off. None of these files
is an input of a build stage, and the build rebuilt R48's layout byte for
byte. It ended in

    SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults

with the goals (logic power 34.526 mW against 34.95 mW, estimate; frame
cycles 8,192; retune cycles 8), electrical, slack in every mode and corner,
clocks, crossings, DRC, LVS, coverage, mutants, IR, the views against a
fresh build ([[rebuilt]]) and the record (18 of 18 figures equal to R49's)
all passing. Its own checks, on the same build, passed the four-state check, scan
shift through 8 chains (5,733 flops), the 200-switch test at both grades,
the tree measurement, 228 gating checks, the model check of the 9 views,
the pin order, abstract and LEF against 1.0, the clock-net check
(0.437 ns at most, against 0.45 ns), the gates' idle windows (104) and hold
rule (4,846 registers) on the workload, the hold rule on all 12 bench runs,
and the power breakdown by unit (in the specification's Power section),
and each failing case failed, among them the finish stage's soft-bus slew
bound (0.419 ns read against a bound of 0.1 ns).

The grade's figures are the project's own, derived in the specification
(Clocks and modes, Duty cycle) by the same fractions of the half period as
the requirements' figures at 78.75 MHz: no core-clock phase under 5.0 ns in
the 200-switch test, a pin phase of at least 5.208 ns, and 0.208 ns of
duty-cycle distortion from pin to sink. The requirements' 6 ns minimum phase
and 6.25 ns pin phase still hold at 78.75 MHz, where the 200-switch test
also runs. The host writes `HYP2` with `bin_lo` 154 at 94.5 MHz (integration
notes, Host windows at 94.5 MHz).

The table gives each figure of 3.0 with the run it comes from, and the 2.0
figure. R28 is the 2.0 release run (at 12.698 ns), R31 the 2.0 database on
the 94.5 MHz workload, R42 the 3.0 layout before the repeater sizing, R48
and R49 the 3.0 layout as built and its whole sign-off, and R50 its release
run.
Figures that rest on the SRAMs' typical-only timing and power views are
estimates: every timing path through an SRAM, the power and the IR drop.

| target | specification | measured (3.0) | release 2.0 | run |
|---|---|---|---|---|
| clock | `clk_w` 10.582 ns at ss in every mode | setup +1.059 ns (func_w, ss), +3.424 / +3.407 ns (func_n / shift), every mode and corner met | +0.764 ns at 12.698 ns | R49, R50, R28 |
| hold | at least 0.05 ns at ff in every mode | +0.079 / +0.079 / +0.077 ns (func_w / func_n / shift, ff) | +0.026 ns | R49, R50, R28 |
| logic power | at most 105% of 2.0's at 94.5 MHz (34.95 mW) | 34.526 mW, `power_mw` 108.131 mW (estimate); 35.115 mW before the soft-bus repeater sizing (R42) | 33.294 mW at 94.5 MHz, 30.061 mW at 78.75 MHz | R49, R50, R31, R28 |
| frame rate | one averaged frame per 8,192 cycles at R = 2 | `frame_cycles` 8,192 (bench at 12.698 ns; grade bench at 10.582 ns) | 8,192 | bench `test=workload`, `scripts/run_grade.sh` |
| retune latency | at most 9 cycles | `retune_cycles` 8 | 8 | bench `test=workload` |
| size | about 38,000 instances | 41,618 synthesized cells at 4 lanes (the synthesized netlist of R49 and R50) | 38,771 | R49, R28 |
| outline | 1.6:1, 46% starting utilization (at most 46.5%) | die 2,852.26 x 1,782.56 um, as 1.0 | unchanged | R49 |
| pins | the 1.0 pin order and LEF | pin order equal to 1.0's, LEF equal outside the antenna figures | equal | R50 `pins-check` |
| core tree | skew 0.6 ns, insertion 3.5 ns in each mode | insertion 3.388 / 3.403 / 2.944 ns, skew 0.428 ns at ss | 3.427 / 3.438 / 2.994 ns, 0.460 ns | R50 tree script |
| duty-cycle distortion | at most 0.208 ns pin to sink (the grade's budget) | 0.174 / 0.175 / 0.158 ns at ss | 0.187 ns | R50 tree script |
| `clk_fec` tree | skew 0.5 ns, insertion 3.0 ns | insertion 2.627 ns, skew 0.104 ns | 2.683 ns, 0.072 ns | R50 tree script |
| clock nets | every transition at ss 10% below the 0.5 ns limit | at most 0.437 ns (the sequencer gate's feed, own check); no clock pin over 0.5 ns in sign-off | 0.440 ns | R50 `tree-nets`, R49, R50 |
| live switches | 200 each way; no phase under 6 ns at 78.75 MHz, under 5.0 ns at 94.5 MHz | shortest phase 6.178 ns at a sink, 6.296 ns at the mux at 78.75 MHz; 5.120 ns and 5.238 ns at 94.5 MHz (slow corner) | 6.180 ns at 78.75 MHz | R50 switch script |
| SRAM reads | half a cycle at 10.582 ns | 2.690 ns of slack in the specification's budget (estimate); met in sign-off | 3.627 ns | R49, R50 |
| gating | every gate's check in every mode at both corners | 228 checks met; worst 0.186 ns (mux leg hold, ff), datapath gates 1.010 ns, lane gates 1.116 ns (hold, ff) and 1.584 ns (setup, ss); 104 idle windows met; hold rule on 4,846 registers in the workload and in each of the 12 bench runs | 228 checks, mux legs 0.203 ns | R50 gating script, `gate-activity`, `gate-hold-runs` |
| scan, reset state | 8 chains shift; no control output unknown | 8 chains, 5,733 flops; none unknown | same | R50 scan and four-state scripts |
| DRC, LVS, coverage, mutants, IR | clean; 90%; 85% and 70%; 3% | DRC 0 violations, LVS clean, 99.3% lines and 99.4% branches, mutants 90% (27 of 30) and 85% in control (17 of 20), IR drop 0.0589% (1.06 mV, estimate) | clean, 99.3% / 99.4%, 90% / 85%, 0.0565% | R49, R50 |

The runs and their records are in [runs/index.rst](runs/index.rst), the
release record of 3.0 in
[runs/r32_r39_release_3_0.rst](runs/r32_r39_release_3_0.rst), and that of
2.0 in [runs/r26_r28_release_2_0.rst](runs/r26_r28_release_2_0.rst).

The cell counts come from different netlists: 41,618 (3.0) and 38,771 (2.0)
are the synthesized netlists of their release runs; the README of 2.0 gave
37,457 for 1.2, the synthesized netlist of the 1.0 RTL (R23), from which the
routed 1.2 block was made by two ECOs, while the 2.0 record gives 38,130 for
1.2, the synthesis of the patched 1.2 RTL that its equivalence check reads
(R25, R26).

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

[signoff/pending](signoff/pending) is empty. Open and listed in 3.0:

- The logic power meets its goal by 0.42 mW (34.526 against 34.95 mW,
  R49), an estimate on the SRAMs' typical views. The margin comes from the
  soft-bus repeater sizing on the routed block, whose 0.42 ns bound rests on
  the gap between the flow's extraction and the sign-off parasitics
  measured on R42 alone (at most 9%); the worst soft-bus pin is at
  0.441 ns at sign-off against the 0.5 ns limit (R49).
- The repairs before detailed routing still size every cell of the block
  together. Giving slack for power there (R47) reached 34.376 mW but moved
  the peak search gate's feed onto met1 and met2 and its repeater's input
  to 0.5059 ns, so the clock routes depend on the data cells around the
  corridor.
- The grade bench's `below_bottom` run is a listed miss: a line at
  1.707 MBd, below every hypothesis window, still passes `HYP2` (at bin 173,
  on its skirt), and the
  specification does not say that a rate outside every window must fail.
  With the reset `HYP2` window, 2 MBd at 94.5 MHz is reported as 2.146 MBd
  instead of failing, so the host write of the integration notes is
  required. The locked bench at 10.582 ns reads 8,189 frame cycles in the
  power run (its polling aim is set for 78.75 MHz); the grade bench reads
  8,192.
- Eight wide clock feeds cross the north macro row through the 60 µm
  channel between `u_fft0` and `u_env1`; the sequencer gate's feed through
  it is at 0.437 ns against the own check's 0.45 ns (R50). A 100 µm channel
  (R41) eased the feeds but spread lane 3 over both sides of the macro row
  (0.535 ns on its part net) and was not taken.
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
- The insertion of the core tree leaves 0.097 ns to the 3.5 ns target in
  3.0 (`func_n`, ss, R50).
- Of the 30 mutants of 2.0, three survive every test, and three of the 20
  control mutants; the specification gives the reason for each. One is new:
  the clock of the CIC's integrator gate inverted, which moves the CIC's
  output one cycle earlier with the same values and which no bench check
  measures.
- The overlap of `ring_rst_n` and `clk_rst_n` is a power-up reset (RV-1,
  RV-2), a `PORT_HOLD` write of 0 during `clk_rst_n` is answered and then
  overridden (RV-4), and the failing cases of RR-3 and RR-4 need reset-tree
  skew that the zero-delay bench cannot show, as in 1.2.
- The model check of the views holds input and output slacks to 0.03 ns of
  the flat block, because the layout timer that writes the models and the
  sign-off timer read the same clock pins up to 0.015 ns apart.

## Releases

Release 3.0 is the commit tagged `v3.0`. Its release run (R50, commit
d4e3941; the later commits change only the record, the README, the
specification's and review's figures, the integration notes, the tools notes and the
picture) is given under Status and is a pass. The earlier 3.0 release runs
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
release's own make target there (`signoff` for 2.0, `eco2-signoff` for 1.2,
`eco1-signoff` for 1.1, `signoff` for 1.0) with `SIGNOFF_FLAGS=--release`, and ends with the
verdict and the status of the release's own checks in
`build/release/1.2/result.txt`. The release's sources, flow and sign-off
configuration are those of its commit. No lock lies beside that folder, so
the sign-off command reports its lock check as not applicable there.

| release | tag | commit | sign-off verdict |
|---|---|---|---|
| 3.0 | `v3.0` | d4e3941 | `SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults` (R50); at ae6126d `SIGNOFF FAIL clinker_acq (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults` (R45); at fb6275d `SIGNOFF FAIL clinker_acq (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults` (R39) |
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
grade bench (`scripts/run_grade.sh`) with its failing cases. It closes with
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
