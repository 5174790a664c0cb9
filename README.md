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

The routed block of release 2.0 (run R28): two SRAM rows facing the
corridor, the soft-bus band on met3 through the middle of the corridor, the
clock pins and the clock gates at the middle of the north edge.

## Status

Release 3.0, the 94.5 MHz grade (``clk_w`` at 10.582 ns in every mode), is
**open and not signed off**. The constraints, the locked limits, the power
workload at 94.5 MHz and the logic-power goal (34.95 mW, 105% of the 2.0
database at 94.5 MHz, run R31) are in place. The 2.0 database timed at
10.582 ns fails 732 endpoints in ``func_w`` (worst -1.289 ns), all
arithmetic mapped for the old period. A first layout synthesized against the
new period (R30) meets setup and hold in the flow's own timer, but no
sign-off run, no views and no own check have been made on it yet, and the
grade bench and the grade's figures in the specification are still to come
(runs/r29_r31_grade_3_0.rst). Release 2.0 built again from its own commit
(`make release RELEASE=2.0`, run R29) gave `SIGNOFF PASS clinker_acq: 30
passed; not applicable: lock, frozen, levels, faults`.

The rest of this section and the table describe release 2.0, which is
**signed off** at 78.75 MHz. It is a new layout from the RTL that
holds the function of release 1.2 and brings the workload's logic power
from 41.560 mW to 30.061 mW (72.3%) by clock gating: thirteen units or
register groups get an integrated clock gate behind the existing wrapper,
beside the four lane gates of 1.2, each opening on its unit's busy state and
on every event that must reach the unit on the next edge, so no cycle count
changes. The ports, pins, pin order, outline, modes and host registers are
those of 1.2. One whole run of the sign-off command with the release bars
(`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit
6f78a28 with an empty build folder, run R28) ended in

    SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults

Every own check passed on the same build: the four-state check, scan shift
through 8 chains, the 200-switch test, the tree measurement and the slew of
every clock-tree net, 228 gating checks, the soft-bus registers, the model
check of the views, the pin order and LEF against 1.0, the gates' idle
windows and the hold rule on all 12 bench runs, and the power breakdown,
each with its failing case. The clean build's layout equals that of the
working build. The build of release 1.2 from its own commit
(`make release RELEASE=1.2`, run R26) gave
`SIGNOFF PASS clinker_acq_eco2: 31 passed; not applicable: lock, levels,
faults`, with every own check passing; its lock check is not applicable
because no lock lies beside the build folder, and its sources are those of
its commit.

The table gives each figure of 2.0 with the run it comes from, and the 1.2
figure where it changed. R26 is the 1.2 release build, R28 the 2.0 release
run.

| target | specification | measured (2.0) | release 1.2 | run |
|---|---|---|---|---|
| logic power | at most 80% of 1.2's on the workload (33.24 mW) | 30.061 mW (72.3%), `power_mw` 100.751 mW (estimate) | 41.560 mW, 112.248 mW | R28, R26 |
| clock | 78.75 MHz at ss in every mode | setup slack +0.764 ns (func_w, ss), every mode and corner met | +0.433 ns | R28, R26 |
| hold | met in all modes at both corners | +0.026 ns (ff), every mode met | +0.051 ns | R28, R26 |
| frame rate | one averaged frame per 8,192 cycles at R = 2 | `frame_cycles` 8,192 | 8,192 | bench `test=workload`, R28 |
| retune latency | at most 9 cycles | `retune_cycles` 8 | 8 | bench `test=workload`, R28 |
| size | about 38,000 instances | 38,771 synthesized cells at 4 lanes | 37,457 | R28 |
| outline | 1.6:1, long side west-east, 46% starting utilization | die 2,852.26 x 1,782.56 um (1.60009:1), 46.05%, as 1.0 | unchanged | R28 |
| pins | the 1.0 pin order and LEF | pin order equal to 1.0's, LEF equal outside the antenna figures | equal | R28 `pins-check` |
| core tree | skew 0.6 ns, insertion 3.5 ns in each mode | insertion 3.427 / 3.438 / 2.994 ns (func_w / func_n / shift), skew 0.460 ns at ss | 3.332 / 3.339 / 2.884 ns, 0.469 ns | R28 tree script |
| duty-cycle distortion | at most 0.25 ns pin to sink | 0.187 ns at ss | 0.183 ns | R28 tree script |
| `clk_fec` tree | skew 0.5 ns, insertion 3.0 ns | insertion 2.683 ns, skew 0.072 ns | 2.679 ns, 0.049 ns | R28 tree script |
| clock nets | every transition at ss 10% below the 0.5 ns limit | worst 0.440 ns (the core registers' gate feed), 503 nets | 0.496 ns (north trunk) | R28 `tree-nets` |
| clock gates | every gate's enable timed in every mode at both corners, each gate closed in its idle windows | 228 gating checks met (24 on the mux legs, worst hold 0.203 ns); 104 idle windows met; no register changes behind a closed gate in any of the 12 bench runs | 24 checks | R28 gating script, `gate-activity`, `gate-hold-runs` |
| IR drop | 3% per rail, each SRAM at 8 mW | 0.0565% (1.02 mV) at 100.75 mW (estimate) | 0.0565% | R28 |
| live switches | 200 each way, no core-clock phase under 6 ns | shortest phase 6.180 ns at a sink, 6.298 ns at the mux | 6.174 ns | R28 switch script |
| scan | eight chains, shift through every chain | 8 chains, 5,733 flops shift clean | 5,732 | R28 scan script |
| reset state | no control output unknown after reset | none unknown | none | R28 four-state script |
| resets alone in mid-traffic | no port accepts a transfer while the logic behind it is in reset | every check of the bench passes | passes | R28, bench `test=resets`, `resets_n`, `mailbox`, `backpressure` |
| soft-bus registers | placed and timed, not changed | 258 registers at the names and cells of synthesis | 258 | R28 soft-bus check |
| layers | signals on met1 to met4, power on met4 and met5 | as specified, 0 router and antenna violations | as specified | R28 |
| DRC, LVS | clean | DRC 0 violations (whole deck), LVS clean | clean | R28 |
| coverage | 90% of lines and branches | 99.3% lines, 99.4% branches | 99.3%, 99.4% | R28 |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 85% (17 of 20) | 87%, 90% | R28 |

Figures that rest on the SRAMs' typical-only timing and power views are
estimates: every timing path through an SRAM, the power and the IR drop.
The runs and their records are in [runs/index.rst](runs/index.rst), and the
release record of 2.0 in
[runs/r26_r28_release_2_0.rst](runs/r26_r28_release_2_0.rst).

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

Nothing is open in [signoff/pending](signoff/pending). These weaknesses are
listed:

- Every gate is open in capture, so the enable logic is not observed by scan
  test through the registers it gates (CG-2).
- The hold check compares D and Q in four states, so an unknown D against an
  unknown Q counts as equal; a register without reset is checked only once
  it has loaded.
- The worst hold slack is 0.026 ns at the fast corner in every mode
  (1.2: 0.051 ns), from the soft-bus input `soft_in_data[81]` into its
  stage-1 register. The hold repair stops at its 0.03 ns margin in the
  flow's own timing, which reads these paths about 0.004 ns more
  optimistically than sign-off.
- The insertion of the core tree leaves 0.073 ns to the 3.5 ns target, and
  the core registers' gate feed is at 0.440 ns against the 0.45 ns margin.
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

Release 2.0 is the commit tagged `v2.0`. Its sign-off verdict, from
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
bench at three and five lanes (`scripts/run_lanes.sh`). It closes with a
line `N passed, M failed`.

`make signoff` builds the block from the sources to GDS, through the hold
ECO stage, writes the hand-off views, runs the whole sign-off and then the
project's own checks (`four-state`, `scan-shift`, `switch-test`,
`tree-measure`, `tree-nets`, `gating-checks`, `soft-bus-check`,
`gate-activity`, `gate-hold-runs`, `power-breakdown`, `pins-check`, the
model check of the views, and the failing case of each).
`SIGNOFF_FLAGS=--release` applies the release bars. Stage targets: `synth`,
`place`, `cts`, `route`, `final` (with the hold ECO stage), `final-timing`,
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
