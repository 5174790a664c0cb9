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

The routed block of run R23: two SRAM rows facing the corridor, the soft-bus
band on met3 through the middle of the corridor, the clock pins at the middle
of the north edge.

## Status

The block is **signed off**. One whole run of the sign-off command with the
release bars (`make signoff SIGNOFF_FLAGS=--release`) on run R23 ended in
`SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels, faults`,
and every own check passed on the same build. R23 is the flow of commit
d4e263b built from an empty folder; the release run was made with the
scripts of commit 5c7d0f2, whose later changes from d4e263b are the
committed views, the recorded figures and the model check's tolerance. RTL
freeze was declared at commit 301f782, and every later RTL change names its
report or failing test.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 78.75 MHz at ss in every mode | setup slack +0.433 ns (func_w, ss), every mode and corner met | R23, d4e263b |
| hold | met in all modes at both corners | +0.051 ns (ff), every mode met | R23, d4e263b |
| frame rate | one averaged frame per 8,192 cycles at R = 2 | `frame_cycles` 8,192; transform and average 5,709 cycles | bench `test=workload`, R23 release run |
| retune latency | at most 9 cycles | `retune_cycles` 8 | bench `test=workload`, R23 release run |
| size | about 38,000 instances | 37,457 synthesized cells at 4 lanes (36,994 logic cells after the layout) | R23, d4e263b |
| outline | 1.6:1, long side west-east, 46% starting utilization | die 2,852.26 x 1,782.56 um (1.60009:1), 46.05% | R23, d4e263b |
| core tree | skew 0.6 ns, insertion 3.5 ns in each mode | insertion 3.330 / 3.337 / 2.883 ns (func_w / func_n / shift), skew 0.467 ns at ss | R23, tree script |
| duty-cycle distortion | at most 0.25 ns pin to sink | 0.183 ns at ss | R23, tree script |
| `clk_fec` tree | skew 0.5 ns, insertion 3.0 ns | insertion 2.679 ns, skew 0.049 ns | R23, tree script |
| IR drop | 3% per rail, each SRAM at 8 mW | 0.0565% (1.02 mV) at 112.25 mW (estimate) | R23, d4e263b |
| mux select paths | clock-gating setup and hold in every mode at both corners | all 24 checks met, worst hold 0.197 ns (ff) | R23, gating script |
| scan | eight chains, shift through every chain | 8 chains, 5,732 flops shift clean | R23, scan script |
| reset state | no control output unknown after reset | none of 18,621 samples unknown | R23, four-state script |
| live switches | 200 each way, no core-clock phase under 6 ns | 200 each way at ss and ff, shortest phase 6.174 ns at a sink, 6.277 ns at the mux | R23, switch script |
| soft-bus registers | placed and timed, not changed | 258 registers at the names and cells of synthesis | R23, soft-bus check |
| layers | signals on met1 to met4, power on met4 and met5 | as specified, 0 router and antenna violations | R23, d4e263b |
| DRC, LVS | clean | DRC 0 violations (whole deck), LVS clean | R23, d4e263b |
| coverage | 90% of lines and branches | 99.3% lines, 99.4% branches | R23, d4e263b |
| mutants | 85% of 30, 70% of 20 in control | 87% (26 of 30), control 75% (15 of 20) | R23 release run |

Figures that rest on the SRAMs' typical-only timing and power views are
estimates: every timing path through an SRAM, the power and the IR drop.
The runs and their records are in [runs/index.rst](runs/index.rst); the
closure of the clock trees is in
[runs/r08_r19_tree_closure.rst](runs/r08_r19_tree_closure.rst) and the final
runs in [runs/r20_r23_signoff.rst](runs/r20_r23_signoff.rst).

### Open

Nothing is open in [signoff/pending](signoff/pending). The core tree's
insertion is 3.33 ns against the 3.3 ns aimed at, within the 3.5 ns target.
Four mutants survive every test; the specification gives the reason for
each, and one of them (the score table's read flag left without reset) is
seen only by a four-state simulator, which the sign-off bench does not use.
The model check of the views holds input and output slacks to 0.03 ns of
the flat block, because the layout timer that writes the models and the
sign-off timer read the same clock pins up to 0.015 ns apart.

The clock structure changed after the plan's review: the core tree is an
inverter tree with its lane clock gates beside the mux at the top of the
tree, where the plan put the datapath gates at its lowest level. The change
is described in the specification (Clock trees as built) and its cases are
covered by the gating checks, the tree measure and the switch test, but it
has not had the separate review that the plan's own changes had.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, which adds only documents and a
comment to commit 5c7d0f2, the commit of the release run. Its sign-off
verdict, from
`signoff run signoff/clinker_acq.toml --release` on the build of run R23,
is `SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels,
faults`, with nothing left open. The release record is
[runs/r20_r23_signoff.rst](runs/r20_r23_signoff.rst). The deliverables are
the GDS, the netlists and SPEF of `make views`, and the committed LEF,
Liberty models and pin order in [views/](views), with the per-mode SDC for
the top described in the integration notes.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's self-check, `signoff run` on the lock, design,
bench, coverage and mutant checks, synthesis and the layout through detailed
placement with the floorplan, soft-bus and npc checks and the tree estimate,
an equivalence proof of the placed netlist against the RTL, `signoff run
--early` on the placed block, and the bench at three and five lanes
(`scripts/run_lanes.sh`). It closes with a line `N passed, M failed`.

`make signoff` rebuilds the block from the sources to GDS, through the hold
ECO stage, writes the hand-off views, runs the whole sign-off and then the
project's own checks (`four-state`, `scan-shift`, `switch-test`,
`tree-measure`, `gating-checks`, `soft-bus-check` and the model check of the
views with its failing cases). `make signoff SIGNOFF_FLAGS=--release` applies
the release bars. Stage targets: `synth`, `place`, `cts`, `route`, `final`
(with the ECO stage), `final-timing`, `views`, `layout-picture`.

## Hand-off views

`make views` writes the GDS, the abstract LEF, a Liberty model for each mode
at the slow, typical and fast corners, the netlists with and without supply
pins, SPEF at each corner, per-mode SDC for the top and the pin order into
`build/layout/handoff`. The LEF, the Liberty models and the pin order are
committed in [views/](views), and sign-off checks that they equal a fresh
build. Their use is described in the integration notes.

## Tools

The project needs the installed `signoff` command (its sign-off), the
sky130A PDK with `sky130_fd_sc_hd` and the `sky130_sram_macros`, OpenROAD,
KLayout and Verilator. Synthesis, layout, simulation and equivalence tools,
their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).
