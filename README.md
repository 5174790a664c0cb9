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

The routed block of run R07: two SRAM rows facing the corridor, the soft-bus
band on met3 through the middle of the corridor, the clock pins at the middle
of the north edge.

## Status

The block is **not signed off**. It has been taken to a routed GDS and the
whole sign-off has run on it in every mode. Setup and hold are met in all
three modes at the slow, typical and fast corners. What is open is listed in
[signoff/pending](signoff/pending) and below. RTL freeze is declared at commit
301f782: later RTL changes need a reason from a report, a review finding or a
failing test, named in the commit message.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 78.75 MHz at ss in every mode | setup slack +1.118 ns (func_w, ss), every mode and corner met | R07, 92e5592 |
| hold | met in all modes at both corners | +0.023 ns (ff), every mode met | R07, 92e5592 |
| frame rate | one averaged frame per 8,192 cycles at R = 2 | `frame_cycles` 8,192; transform and average 5,709 cycles | bench `test=workload` |
| retune latency | at most 9 cycles | `retune_cycles` 8 | bench `test=workload` |
| size | about 38,000 instances | 37,622 synthesized cells at 4 lanes | R05 |
| outline | 1.6:1, long side west-east, 46% starting utilization | die 2,852.26 x 1,782.56 um (1.60009:1), 46.06% | R07, 92e5592 |
| core tree | skew 0.6 ns, insertion 3.5 ns in each mode | skew 0.42 ns, insertion 4.49 ns (func_w, func_n) and 3.95 ns (shift) at ss: **missed** | R07, tree script |
| duty-cycle distortion | at most 0.25 ns pin to sink | 0.263 ns at ss: **missed** | R07, tree script |
| `clk_fec` tree | skew 0.5 ns, insertion 3.0 ns | skew 0.14 ns, insertion 2.89 ns | R07, tree script |
| IR drop | 3% per rail, each SRAM at 8 mW | 0.057% (1.0 mV) at 115.5 mW (R07 power 114.0 mW, IR passed) | R05, R07 |
| mux select paths | clock-gating setup and hold in every mode at both corners | all 24 checks met, worst hold 1.475 ns (ff) | R07, gating script |
| scan | eight chains, shift through every chain | 8 chains, 5,732 flops shift clean | R07, scan script |
| reset state | no control output unknown after reset | none of 18,621 samples unknown | R07, four-state script |
| live switches | 200 each way, no core-clock phase under 6 ns | 200 each way at ss and ff, shortest phase 6.102 ns at a sink, 6.277 ns at the mux | R07, switch script |
| layers | signals on met1 to met4, power on met4 and met5 | as specified, 0 router and antenna violations | R05 |
| DRC, LVS | clean | LVS clean (R05, R07); DRC 12 npc.2 markers in R05, 7 in an npc-only check of the R07 GDS, whose whole-deck run had not finished at landing: **open** | R05, R07 |
| coverage | 90% of lines and branches | 99.3% lines, 99.4% branches | CI |
| mutants | 85% of 30, 70% of 20 in control | 83% (25 of 30), control 70% (14 of 20): **missed** | CI |

The runs and their records are in [runs/index.rst](runs/index.rst).

### Open

- Core clock tree insertion and duty-cycle distortion (R06 traces the cause
  and records a scripted trunk that met insertion but broke skew and hold).
- DRC: seven npc.2 markers on `and2_0` cells at row boundaries.
- Mutants overall at 83% against 85%; the five survivors and why no port
  test sees them are in [signoff/pending](signoff/pending).
- A sample in flight at a hypothesis start, and the lost reset of the score
  table's read flag, are not observable by the bench (listed weaknesses).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's self-check, `signoff run` on the lock, design,
bench, coverage and mutant checks, synthesis and the layout through detailed
placement with the floorplan check and tree estimate, an equivalence proof of
the placed netlist against the RTL, `signoff run --early` on the placed block,
and the bench at three and five lanes (`scripts/run_lanes.sh`). It closes with
a line `N passed, M failed`.

`make signoff` rebuilds the block from the sources to GDS, runs the whole
sign-off and then the project's own checks (`four-state`, `scan-shift`,
`switch-test`, `tree-measure`, `gating-checks`). Stage targets: `synth`,
`place`, `cts`, `route`, `final`, `final-timing`, `layout-picture`.

## Tools

The project needs the installed `signoff` command (its sign-off), the
sky130A PDK with `sky130_fd_sc_hd` and the `sky130_sram_macros`, OpenROAD,
KLayout and Verilator. Synthesis, layout, simulation and equivalence tools,
their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).
