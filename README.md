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
[doc/interface.rst](doc/interface.rst).

![placed block](doc/images/placed.png)

The placed block of run R03 (two SRAM rows facing the corridor, the soft-bus
band mid-corridor with its stages at the west and east edges, clock pins at the
middle of the north edge).

## Status

The trial netlist is complete: full RTL with `LANES` = 4, testbench, reference
model, per-mode constraints, and the flow through detailed placement on the
designed floorplan. The block is **not signed off**. Clock trees, routing, GDS
and a full sign-off run are the next milestone, so every sign-off check after
placement is open.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 78.75 MHz at ss in every mode | placed WNS func_w -0.007 ns (bound for this stage -0.63 ns), func_n and shift +4.594 ns, ideal clocks | R03, 86ae79b |
| hold | met in all modes at both corners | not judged before the clock tree | open |
| frame rate | one averaged frame per 8,192 cycles at R = 2 | `frame_cycles` 8,192 (bench), transform and average 5,709 cycles | bench run `test=workload`, see CI |
| retune latency | at most 9 cycles | `retune_cycles` 8 | bench run `test=workload`, see CI |
| size | about 38,000 instances | 37,811 synthesized cells at 4 lanes (2 to 5 lanes: 29,105 to 43,258) | R01, R03 |
| outline | 1.6:1, 46% starting utilization | die 2,856.40 x 1,785.28 um (1.59997:1), 45.94% | R03, 86ae79b |
| core tree | skew 0.6 ns, insertion 3.5 ns in each mode | estimate 3.04 ns insertion from the placement | R02 (estimate) |
| `clk_fec` tree | skew 0.5 ns, insertion 3.0 ns | estimate 2.42 ns insertion | R02 (estimate) |
| IR drop | 3% per rail, each SRAM at 8 mW | not run | open |
| mux select paths | clock-gating setup and hold met in every mode at both corners | not run | open |
| live switches | 200 each way, no core-clock phase under 6 ns | not run on a netlist | open |
| routing | met1 to met4, power on met4 and met5 | trial global route: 0 overflow, 12.9% used | R03 |

The runs and their records are in [runs/index.rst](runs/index.rst).

### Closed

- RTL of every unit, hand-written, with the clock mux, ring node, mailbox,
  quiet handshake and port hold, and the fixes of the design review and its
  later cases ([doc/design_review.rst](doc/design_review.rst)).
- Bit-exact reference model ([model/](model/)) and the twelve-run testbench
  ([tb/](tb/)), which pass in the sign-off command's bench check.
- Lane count fixed at 4 after the first synthesis (R01).
- Per-mode constraints ([constraints/](constraints/)), which pass the early
  sign-off (constraints, exceptions, taps) on the placed block.
- Floorplan, macro and pin placement, power grid, scan swap and stitching into
  eight chains, placement, with the floorplan check and the tree estimate.

### Open

- Clock trees, routing, GDS, and the full sign-off in every mode.
- Coverage (from RTL freeze), gate-level simulation, IR drop, DRC and LVS.
- The scan-shift simulation, the four-state simulation, the 200-switch
  netlist test, the clock-gating check list and the tree measurement after the
  tree.
- Mutants: the sign-off mutant check is run in CI; its latest result is in
  the CI log.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's self-check, `signoff run` on the lock, design,
bench and mutant checks, synthesis and the layout through detailed placement
with the floorplan check and tree estimate, an equivalence proof of the placed
netlist against the RTL, `signoff run --early` on the placed block, and the
bench at three and five lanes (`scripts/run_lanes.sh`). It closes with a line
`N passed, M failed`.

Other targets: `make synth`, `make place`, `make place-timing`,
`make place-congestion`, `make layout-picture`, `make lanes`,
`make model-check`.

## Tools

The project needs the installed `signoff` command (its sign-off), the
sky130A PDK with `sky130_fd_sc_hd` and the `sky130_sram_macros`, OpenROAD,
KLayout and Verilator. Synthesis, layout, simulation and equivalence tools,
their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).
