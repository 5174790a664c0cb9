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

The routed block of run R23 (release 1.0; release 1.1 adds one gate to it
and release 1.2 twelve cells): two SRAM rows facing the corridor, the
soft-bus band on met3 through the middle of the corridor, the clock pins at
the middle of the north edge.

## Status

Release 1.2 is **signed off**. It is a second functional ECO, on the routed
1.1 block, after which every port behaves as specified at each reset alone:
the clock-select reset `clk_rst_n` no longer changes the clock select or the
ring traffic and holds the ports quiet until the host acknowledges, a ring
reset no longer disturbs a mailbox access in the core, and a core reset
clears only the strobes of the output words. One whole run of the sign-off
command with the release bars on its own configuration
(`make eco2-signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit
56e504a with an empty build folder, run R25) ended in

    SIGNOFF PASS clinker_acq_eco2: 32 passed; not applicable: levels, faults

and every own check passed on the ECO database. Releases 1.1 and 1.0 stay
buildable and signed off (see Releases).

The sources in `rtl/` now hold the 1.2 function itself, and `tb/` is the 1.2
testbench. Release 2.0, a new layout from these sources with clock gating
for workload power, is in progress and not signed off. `make signoff` builds
and judges that layout; the figures below are those of the released blocks.

The table gives each figure with the run it comes from. R23 is the 1.0 block
(the flow of commit d4e263b), R24 the 1.1 ECO on it (the scripts of commit
6fc43e5) and R25 the 1.2 ECO on that (the scripts of commit 56e504a). A
figure that several releases share names their runs.

| target | specification | measured | run |
|---|---|---|---|
| clock | 78.75 MHz at ss in every mode | setup slack +0.433 ns (func_w, ss), every mode and corner met | R23, R24, R25 |
| hold | met in all modes at both corners | +0.051 ns (ff), every mode met | R23, R24, R25 |
| frame rate | one averaged frame per 8,192 cycles at R = 2 | `frame_cycles` 8,192; transform and average 5,709 cycles | bench `test=workload`, R23, R24, R25 |
| retune latency | at most 9 cycles | `retune_cycles` 8 | bench `test=workload`, R23, R24, R25 |
| size | about 38,000 instances | 37,457 synthesized cells at 4 lanes (36,994 logic cells after the layout); 1.1 adds one cell and 1.2 twelve | R23; R24; R25 |
| outline | 1.6:1, long side west-east, 46% starting utilization | die 2,852.26 x 1,782.56 um (1.60009:1), 46.05% | R23 (unchanged in R24, R25) |
| core tree | skew 0.6 ns, insertion 3.5 ns in each mode | insertion 3.332 / 3.339 / 2.884 ns (func_w / func_n / shift), skew 0.469 ns at ss; 1.0 and 1.1: 3.330 / 3.337 / 2.883 ns, 0.467 ns | R25; R23, R24 tree script |
| duty-cycle distortion | at most 0.25 ns pin to sink | 0.183 ns at ss | R23, R24, R25 tree script |
| `clk_fec` tree | skew 0.5 ns, insertion 3.0 ns | insertion 2.679 ns, skew 0.049 ns | R23, R24, R25 tree script |
| IR drop | 3% per rail, each SRAM at 8 mW | 0.0565% (1.02 mV) at 112.25 mW (estimate) | R23, R24, R25 |
| mux select paths | clock-gating setup and hold in every mode at both corners | all 24 checks met, worst hold 0.197 ns (ff) | R23, R24, R25 gating script |
| scan | eight chains, shift through every chain | 8 chains, 5,732 flops shift clean | R23, R24, R25 scan script |
| reset state | no control output unknown after reset | none unknown | R23, R24, R25 four-state script |
| resets alone in mid-traffic | no port accepts a transfer while the logic behind it is in reset | each reset alone at several phases, with ring traffic through `clk_rst_n`, both modes, `clk_w` running and stopped, and an access at the first point allowed after the release: every check passes; 9 checks fail on 1.1 | R25, bench `test=resets`, `resets_n`, `mailbox`, `backpressure` |
| live switches | 200 each way, no core-clock phase under 6 ns | 200 each way at ss and ff, shortest phase 6.174 ns at a sink, 6.277 ns at the mux | R23, R24, R25 switch script |
| soft-bus registers | placed and timed, not changed | 258 registers at the names and cells of synthesis | R23, R24, R25 soft-bus check |
| layers | signals on met1 to met4, power on met4 and met5 | as specified, 0 router and antenna violations | R23, R24, R25 |
| DRC, LVS | clean | DRC 0 violations (whole deck), LVS clean | R23, R24, R25 |
| coverage | 90% of lines and branches | 99.3% lines, 99.4% branches | R23, R24, R25 |
| mutants | 85% of 30, 70% of 20 in control | 1.2: 87% (26 of 30), control 90% (18 of 20); 1.1: 90% (27 of 30), control 80% (16 of 20); 1.0: 87% (26 of 30), control 75% | R25; R24; R23 |
| ECO extent | 1.2: the cells and nets the change needs, no 1.1 cell moved or removed, clock trees and soft bus kept | 12 cells added, 0 moved, 0 removed, 0 resized, 39 nets rerouted, every other net's wiring unchanged; 1.1: 1 cell, 4 nets | R25, R24, sign-off `frozen` |
Figures that rest on the SRAMs' typical-only timing and power views are
estimates: every timing path through an SRAM, the power and the IR drop.
The runs and their records are in [runs/index.rst](runs/index.rst); the
closure of the clock trees is in
[runs/r08_r19_tree_closure.rst](runs/r08_r19_tree_closure.rst), the 1.0 runs
in [runs/r20_r23_signoff.rst](runs/r20_r23_signoff.rst), the 1.1 ECO in
[runs/r24_release_1_1.rst](runs/r24_release_1_1.rst) and the 1.2 ECO in
[runs/r25_release_1_2.rst](runs/r25_release_1_2.rst).

### Fixed in 1.2

A review of the port behaviour at resets in 1.1 found four faults (RR-1 to
RR-4 in [doc/design_review.rst](doc/design_review.rst)), and 1.2 fixes each:

- `clk_rst_n` alone held the ring node's word position, so the node changed
  other nodes' packets, and 1.1 could only forbid ring traffic around the
  reset. The position and the clock select now leave that reset, so ring
  traffic goes on through it and the rule is withdrawn.
- `clk_rst_n` alone in mode N returned the block to W, so its ports reopened
  on `clk_w` while the neighbours stayed on `clk_n`, and with `clk_w` stopped
  it could not come back. The block now restarts on the clock that
  `CLK_SEL` names, whether the other clock runs or not, and the reset sets
  `PORT_HOLD`, so the ports stay quiet until the host clears it after the
  recovery sequence of the interface description.
- `ring_rst_n` alone during a mailbox access cleared the command that the
  core could still be sampling. The command registers have no reset now, so
  an access is performed as issued or not at all.
- A core reset cleared `cfg_addr`, `cfg_data` and `nco_word` with their
  strobes, so a receiver could take a partly cleared word. Only the strobes
  are reset now.

The 1.1 weakness that the new bench checks asserted `clk_rst_n` at one phase
is fixed too: those checks sweep three phases and the new ones four or more.
The planned change was reviewed before its RTL patch, and the seven further
findings (RV-1 to RV-7) are settled in the same table, by rules and wording
in the specification and interface description. The change is twelve cells
on the routed 1.1 database, made by `flow/eco2.tcl` of commit 9b5272e from
the RTL patch in its `eco/` folder, with every other wire of 1.1 kept
exactly. That patch and the 1.1 patch are now part of `rtl/`.

In release 1.1, `clk_rst_n` alone had stopped the core clock with the core
out of reset, so a word on offer or an `nco_load` pulse was taken again on
every demodulator edge (CR-1); 1.1 holds the core in that reset with one
gate on the 1.0 database.

### Open

Nothing is open in [signoff/pending](signoff/pending). These weaknesses are
listed:

- The core tree's insertion is 3.33 ns against the 3.3 ns aimed at, within
  the 3.5 ns target. The north trunk's slew is 0.496 ns against the 0.5 ns
  limit, and the three south trunks are routed without the wide rule that the
  routing step meant for every trunk (its name pattern misses them). The
  ECOs keep the trees of 1.0.
- An overlap of `ring_rst_n` and `clk_rst_n` is a power-up reset: it returns
  the select to W and restarts the word position, which finds the packet
  framing only at an idle ring cycle (RV-1, RV-2). The host uses it only at
  power-up, whose sequence now ends with an idle cycle and a `PORT_HOLD`
  write (RV-3).
- A `PORT_HOLD` write of 0 during `clk_rst_n` is answered without an error
  and then overridden by the reset (RV-4). The recovery sequence clears the
  hold only after the clock-select logic has left reset.
- The failing cases of RR-3 and RR-4 need skew on a reset tree, which the
  zero-delay bench cannot show; on 1.1 the bench sees them only through the
  guarantees that 1.2 adds. The runt clock pulse that `clk_rst_n` can cut
  (RV-6) was not simulated at gate level.
- Four of the 30 mutants of 1.2 survive every test, and the specification
  gives the reason for each; one (the score table's read flag left without
  reset) is seen only by a four-state simulator. Of the control mutants,
  bit 16 of `FRAME_COUNT` is beyond the bench's time, and the held-bank
  mutant is caught by one read that happens to meet it.
- The model check of the views holds input and output slacks to 0.03 ns of
  the flat block, because the layout timer that writes the models and the
  sign-off timer read the same clock pins up to 0.015 ns apart.

## Releases

Each release is built from its own commit by

    make release RELEASE=1.2

which unpacks the commit into `build/release/1.2/source`, runs that
release's own make target there (`eco2-signoff` for 1.2, `eco1-signoff` for
1.1, `signoff` for 1.0) with `SIGNOFF_FLAGS=--release`, and ends with the
verdict and the status of the release's own checks in
`build/release/1.2/result.txt`. The release's sources, flow and sign-off
configuration are those of its commit. No lock lies beside that folder, so
the sign-off command reports its lock check as not applicable there.

Release 1.2 is the commit tagged `v1.2` (9b5272e). Its sign-off verdict, from
`signoff run signoff/clinker_acq_eco2.toml --release` on the ECO database
of run R25, is `SIGNOFF PASS clinker_acq_eco2: 32 passed; not applicable: levels, faults`. Its deliverables are the GDS, netlists and
SPEF that its `make eco2-views` writes, the Liberty models committed in
[views/1.2/](views/1.2), and the LEF and pin order of 1.0 in [views/](views),
which the 1.2 views equal.

Release 1.1 is the commit tagged `v1.1` (ecf5068). Its sign-off verdict, from
`signoff run signoff/clinker_acq_eco1.toml --release` on the ECO database
of run R24, is `SIGNOFF PASS clinker_acq_eco1: 32 passed; not applicable:
levels, faults`. Its Liberty models are in `views/1.1/` at its commit.

Release 1.0 is the commit tagged `v1.0` (53e5e3c). Its sign-off verdict, from
`signoff run signoff/clinker_acq.toml --release` on the build of run R23, is
`SIGNOFF PASS clinker_acq: 31 passed; not applicable: frozen, levels,
faults`. Its release record is
[runs/r20_r23_signoff.rst](runs/r20_r23_signoff.rst), and its committed LEF,
Liberty models and pin order are in [views/](views).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's self-check, `signoff run` on the lock, design,
bench, coverage and mutant checks, synthesis and the layout through detailed
placement with the floorplan, soft-bus and npc checks and the tree estimate,
an equivalence proof of the placed netlist against the RTL,
`signoff run --early` on the placed block, and the bench at three and five
lanes (`scripts/run_lanes.sh`). It closes with a line `N passed, M failed`.

`make signoff` builds the block from the sources to GDS, through the hold
ECO stage, writes the hand-off views, runs the whole sign-off and then the
project's own checks (`four-state`, `scan-shift`, `switch-test`,
`tree-measure`, `gating-checks`, `soft-bus-check` and the model check of the
views with its failing cases). `SIGNOFF_FLAGS=--release` applies the release
bars. Stage targets: `synth`, `place`, `cts`, `route`, `final` (with the
hold ECO stage), `final-timing`, `views`, `layout-picture`.

## Hand-off views

`make views` writes the GDS, the abstract LEF, a Liberty model for each mode
at the slow, typical and fast corners, the netlists with and without supply
pins, SPEF at each corner, per-mode SDC for the top and the pin order into
`build/layout/handoff`. The LEF, the Liberty models and the pin order are
committed in [views/](views), with the 1.2 models in
[views/1.2/](views/1.2), and sign-off checks that they equal a fresh build.
A release built by `make release` writes its views under its own folder.
Their use is described in the integration notes.

## Tools

The project needs the installed `signoff` command (its sign-off), the
sky130A PDK with `sky130_fd_sc_hd` and the `sky130_sram_macros`, OpenROAD,
KLayout and Verilator. Synthesis, layout, simulation and equivalence tools,
their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).
