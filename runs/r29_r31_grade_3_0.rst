R29 to R31: release 2.0 build, paths at 10.582 ns, first 3.0 layout
=====================================================================

R29 is the build of release 2.0 from its own commit, R30 the first layout at
the 94.5 MHz grade's period, and R31 the power of the 2.0 database on the
workload at 94.5 MHz. None of them is a sign-off of release 3.0, which has
not been run yet.

R29: release 2.0 from its commit
--------------------------------

``make release RELEASE=2.0`` unpacked commit 27df46d into
``build/release/2.0/source`` and ran its ``make signoff`` with the release
bars and its own checks, in 3,247 s::

    verdict: SIGNOFF PASS clinker_acq: 30 passed; not applicable: lock, frozen, levels, faults
    lock check: n/a | (the command found no lock folder beside the release folder, so nothing was compared; its message, which names that path, is shortened here)
    make status: 0

Its figures equal those of R28: setup +0.764 ns (``func_w``, ss), hold
+0.026 ns (ff), cell area 516,963 µm², 0 DRC violations, logic power
30.061 mW.

Paths of the 2.0 database at 10.582 ns
--------------------------------------

The routed database of R28 was timed with its extracted parasitics at the
slow corner under the 3.0 constraints (``scripts/path_table.tcl``, classes by
``scripts/path_classes.py``). Only ``func_w`` fails: 732 endpoints, worst
-1.289 ns. ``func_n`` and ``shift`` have none. Depth counts the cell arcs of
the worst path of the class, and the cell and wire columns split its delay,
clock-to-output included.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - depth
     - cell (ns)
     - wire (ns)
     - main unit pairs
   * - inside a unit
     - 584
     - -1.248
     - 26
     - 10.226
     - 0.010
     - lock lanes 242, FFT 170, CIC 71, score table 31, peak search 24
   * - between units
     - 145
     - -1.289
     - 22
     - 9.884
     - 0.014
     - sweep symbol registers into the lane multipliers 94, sequencer into
       peak search 14, FFT into averager 13
   * - SRAM read on the falling edge
     - 0
     -
     -
     -
     -
     -
   * - into an SRAM
     - 0
     -
     -
     -
     -
     -
   * - clock-gate enable
     - 3
     - -0.452
     - 31
     - 7.394
     - 0.123
     - sequencer, core reset synchronizer into the score-table gate
   * - port
     - 0
     -
     -
     -
     -
     -
   * - bounded crossing
     - 0
     -
     -
     -
     -
     -

Every failing path is a multiplier or adder tree that synthesis had mapped
for 12.698 ns, almost all cell delay. The fix taken from the table is to
synthesize again against the 10.582 ns constraints, with no RTL change.

R30: first layout at 10.582 ns
------------------------------

Synthesis against the new constraints gave 41,625 cells (2.0: 38,771), of
which 6,001 registers, and the floorplan check read a starting utilization
of 46.44% against its bar of 46.5%. At placement (ideal clocks) the only
failing class left was the FFT twiddle lookup, from ``u_fft.rom_index`` through
the 257-entry ROM to ``u_fft.twiddle_re``, at -1.243 ns and 35 cells deep.
Repair after the tree and on global routes closed it: the routed and filled
block met setup in every mode (``func_w`` +0.431 ns at ss in the flow's
timer). The ECO stage's hold margin was raised from 0.03 to 0.08 ns so that
sign-off keeps 0.05 ns at ff. It mended 188 endpoints::

    layout: hold WNS -0.003 ns under the margin of 0.080 ns, 188 endpoints to mend
    layout: hold  flow fast      WNS    0.083 ns  TNS      0.000 ns  endpoints under 0.080 ns 0
    layout: setup func_w slow    WNS    0.431 ns  TNS      0.000 ns  endpoints under 0.000 ns 0

These are the flow's figures. The sign-off command, the views and the own
checks have not been run on this layout.

The fallback, if sign-off fails the twiddle path, is to register the ROM
output and shorten the request delay line ahead of the ROM by one stage, so
that the twiddle keeps its edges and no cycle count changes.

R31: logic power of 2.0 at 94.5 MHz
-----------------------------------

``signoff run --only parasitics,power`` on the R28 layout with the 3.0
constraints and the workload at ``+period_ns=10.582`` gave ``power_mw``
106.897 and ``macro_power_mw`` 73.603, so a logic power of 33.294 mW
(estimate, typical-only SRAM views). The breakdown (clock 7.470, sequential
10.639, combinational 15.186, leakage 0.117 mW) is within 10% of the expected
34 mW. The 3.0 goal is 105% of it, 34.95 mW.

Not run
-------

The whole sign-off of the 3.0 layout, its views, the 200-switch test at
either grade, the tree measurement, the gating checks and every other own
check on it, and the 94.5 MHz grade bench.
