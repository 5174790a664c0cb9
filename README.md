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

The routed block of run R23 (release 1.0; release 1.1 adds one gate to it):
two SRAM rows facing the corridor, the soft-bus band on met3 through the
middle of the corridor, the clock pins at the middle of the north edge.

## Status

Release 1.1 is **signed off**. It is a functional ECO on the routed 1.0 block:
the clock-select reset `clk_rst_n` now also resets the core. One whole run of
the sign-off command with the release bars on its own configuration
(`make eco1-signoff SIGNOFF_FLAGS=--release`, run R24) ended in
`SIGNOFF PASS clinker_acq_eco1: 32 passed; not applicable: levels, faults`,
and every own check passed on the ECO database. Release 1.0
stays buildable and signed off: `make signoff SIGNOFF_FLAGS=--release`
rebuilds it from the released RTL and scripts, with its committed views
equal, and on that build of R23's layout its sign-off command gave
`SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults`
again and every own check passed.

The table gives each figure with the run it comes from. R23 is the 1.0 block
(the flow of commit d4e263b), and R24 is the 1.1 ECO on it (the scripts of
commit 6fc43e5). A figure that both releases share names both runs.

| target | specification | measured | run |
|---|---|---|---|
| clock | 78.75 MHz at ss in every mode | setup slack +0.433 ns (func_w, ss), every mode and corner met | R23, R24 |
| hold | met in all modes at both corners | +0.051 ns (ff), every mode met | R23, R24 |
| frame rate | one averaged frame per 8,192 cycles at R = 2 | `frame_cycles` 8,192; transform and average 5,709 cycles | bench `test=workload`, R23, R24 |
| retune latency | at most 9 cycles | `retune_cycles` 8 | bench `test=workload`, R23, R24 |
| size | about 38,000 instances | 37,457 synthesized cells at 4 lanes (36,994 logic cells after the layout); 1.1 adds one | R23; R24 |
| outline | 1.6:1, long side west-east, 46% starting utilization | die 2,852.26 x 1,782.56 um (1.60009:1), 46.05% | R23 (unchanged in R24) |
| core tree | skew 0.6 ns, insertion 3.5 ns in each mode | insertion 3.330 / 3.337 / 2.883 ns (func_w / func_n / shift), skew 0.467 ns at ss | R23, R24 tree script |
| duty-cycle distortion | at most 0.25 ns pin to sink | 0.183 ns at ss | R23, R24 tree script |
| `clk_fec` tree | skew 0.5 ns, insertion 3.0 ns | insertion 2.679 ns, skew 0.049 ns | R23, R24 tree script |
| IR drop | 3% per rail, each SRAM at 8 mW | 0.0565% (1.02 mV) at 112.25 mW (estimate) | R23, R24 |
| mux select paths | clock-gating setup and hold in every mode at both corners | all 24 checks met, worst hold 0.197 ns (ff) | R23, R24 gating script |
| scan | eight chains, shift through every chain | 8 chains, 5,732 flops shift clean | R23, R24 scan script |
| reset state | no control output unknown after reset | none unknown | R23, R24 four-state script |
| resets alone in mid-traffic | no port offers a transfer while the logic behind it cannot act | `clk_rst_n` alone with a word on offer and with `nco_load` high: no word or load taken, none twice; fails on 1.0 | R24, bench `test=resets`, `test=resets_n` |
| live switches | 200 each way, no core-clock phase under 6 ns | 200 each way at ss and ff, shortest phase 6.174 ns at a sink, 6.277 ns at the mux | R23, R24 switch script |
| soft-bus registers | placed and timed, not changed | 258 registers at the names and cells of synthesis | R23, R24 soft-bus check |
| layers | signals on met1 to met4, power on met4 and met5 | as specified, 0 router and antenna violations | R23, R24 |
| DRC, LVS | clean | DRC 0 violations (whole deck), LVS clean | R23, R24 |
| coverage | 90% of lines and branches | 99.3% lines, 99.4% branches | R23, R24 |
| mutants | 85% of 30, 70% of 20 in control | 1.1: 90% (27 of 30), control 80% (16 of 20); 1.0: 87% (26 of 30), control 75% | R24; R23 |
| ECO extent | one added cell, no 1.0 cell moved or removed, clock trees and soft bus kept | 1 cell added, 0 moved, 0 removed, 0 resized, 4 nets rerouted | R24, sign-off `frozen` |

Figures that rest on the SRAMs' typical-only timing and power views are
estimates: every timing path through an SRAM, the power and the IR drop.
The runs and their records are in [runs/index.rst](runs/index.rst); the
closure of the clock trees is in
[runs/r08_r19_tree_closure.rst](runs/r08_r19_tree_closure.rst), the 1.0 runs
in [runs/r20_r23_signoff.rst](runs/r20_r23_signoff.rst) and the 1.1 ECO in
[runs/r24_release_1_1.rst](runs/r24_release_1_1.rst).

### Fixed in 1.1

In release 1.0, `clk_rst_n` asserted alone stopped the core clock with the
core out of reset, so a configuration word on offer or an `nco_load` pulse
stayed high while the demodulator, on its own clock, took it again on every
edge (case CR-1 of the review of the clock structure, in
[doc/design_review.rst](doc/design_review.rst)). 1.0 covered it only by an
integration rule. In 1.1 the same reset holds the core, so both fall at
once. The change is one gate on the routed 1.0 database, made by
`flow/eco1.tcl` from the RTL patch in [eco/](eco).

The clock structure as built, which 1.0 listed as not separately reviewed,
has had that review. Its five cases and what covers each are in the same
table, and the specification's tree figures now come from the built tree.

### Open

Nothing is open in [signoff/pending](signoff/pending). These weaknesses are
listed:

- The core tree's insertion is 3.33 ns against the 3.3 ns aimed at, within
  the 3.5 ns target. The north trunk's slew is 0.496 ns against the 0.5 ns
  limit, and the three south trunks are routed without the wide rule that the
  routing step meant for every trunk (its name pattern misses them).
- While `clk_rst_n` is asserted, the ring node's word position is held, so
  the node takes every ring word for a header. No ring packet may reach the
  block then, nor before the fourth ring edge after the release. Both
  releases behave so, and the integration notes state the rule.
- Three of the 30 mutants of 1.1 survive every test (four of 1.0), and
  the specification gives the reason for each. One of them (the score
  table's read flag left without reset) is seen only by a four-state
  simulator, which the sign-off bench does not use.
- The model check of the views holds input and output slacks to 0.03 ns of
  the flat block, because the layout timer that writes the models and the
  sign-off timer read the same clock pins up to 0.015 ns apart.
- The new bench checks assert `clk_rst_n` at one phase of each case; the run
  record lists what they leave out.

## Releases

Release 1.1 is the commit tagged `v1.1`. Its sign-off verdict, from
`signoff run signoff/clinker_acq_eco1.toml --release` on the ECO database
of run R24, is `SIGNOFF PASS clinker_acq_eco1: 32 passed; not applicable:
levels, faults`. Its deliverables are the GDS, netlists and
SPEF of `make eco1-views`, the Liberty models committed in
[views/1.1/](views/1.1), and the LEF and pin order of 1.0 in [views/](views),
which the 1.1 views equal.

Release 1.0 is the commit tagged `v1.0`. Its sign-off verdict, from
`signoff run signoff/clinker_acq.toml --release` on the build of run R23, is
`SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels,
faults`. Its release record is
[runs/r20_r23_signoff.rst](runs/r20_r23_signoff.rst), and its committed LEF,
Liberty models and pin order are in [views/](views).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's self-check, `signoff run` on the lock, design,
bench, coverage and mutant checks of both releases, the 1.1 bench on the
released RTL (where its two new checks must fail), synthesis and the layout
through detailed placement with the floorplan, soft-bus and npc checks and
the tree estimate, an equivalence proof of the placed netlist against the
RTL, `signoff run --early` on the placed block, and the bench at three and
five lanes (`scripts/run_lanes.sh`). It closes with a line
`N passed, M failed`.

`make signoff` rebuilds release 1.0 from the sources to GDS, through the hold
ECO stage, writes the hand-off views, runs the whole sign-off and then the
project's own checks (`four-state`, `scan-shift`, `switch-test`,
`tree-measure`, `gating-checks`, `soft-bus-check` and the model check of the
views with its failing cases). `make eco1-signoff` builds the 1.0 block,
applies the 1.1 ECO, writes its views and runs its whole sign-off and own
checks, which add the equivalence proof of the ECO netlist, the 1.1 bench on
the 1.0 RTL, the trunk and feed nets (`tree-nets`) and the splice's failing
case. `SIGNOFF_FLAGS=--release` applies the release bars to either. Stage
targets: `synth`, `place`, `cts`, `route`, `final` (with the hold ECO stage),
`final-timing`, `views`, `eco1`, `eco1-views`, `layout-picture`.

## Hand-off views

`make views` writes the GDS, the abstract LEF, a Liberty model for each mode
at the slow, typical and fast corners, the netlists with and without supply
pins, SPEF at each corner, per-mode SDC for the top and the pin order into
`build/layout/handoff`, and `make eco1-views` writes the same for 1.1 into
`build/eco1/layout/handoff`. The LEF, the Liberty models and the pin order
are committed in [views/](views), with the 1.1 models in
[views/1.1/](views/1.1), and sign-off checks that they equal a fresh build.
Their use is described in the integration notes.

## Tools

The project needs the installed `signoff` command (its sign-off), the
sky130A PDK with `sky130_fd_sc_hd` and the `sky130_sram_macros`, OpenROAD,
KLayout and Verilator. Synthesis, layout, simulation and equivalence tools,
their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).
