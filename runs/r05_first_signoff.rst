R05: first whole sign-off on the routed block
=============================================

The flow ran from synthesis to GDS (clock trees, routing with the soft-bus
band held to met3, fill and the GDS merge), with the scripts of commit
de6af8e and RTL commit 301f782, and the sign-off command then ran every
check in all three modes at the slow, typical and fast corners. The run
took 61 minutes, of which DRC took about 48 and LVS about 34, running side
by side.

::

   SIGNOFF FAIL clinker_acq (not signed off): 26 passed; failed: gatesim, drc, record; open: mutants
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, ones: BENCH FAIL, after: [0] ERROR soft bus: word after fec reset release does not match the input
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 12 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1218.62, 623.98) ...
           error run: runs/signoff.csv has no row for clinker_acq

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (func_w, ss)
     - +1.234 ns
   * - hold slack, worst (every mode, ff)
     - +0.033 ns
   * - core clock latency, mean at ss (sign-off)
     - 4.21 ns
   * - core clock skew (sign-off)
     - 0.45 ns
   * - clock slew at the typical corner
     - 113 ps
   * - power on the workload (typical corner, SRAMs at 8 mW each)
     - 115.5 mW
   * - static IR drop
     - 0.057% (1.0 mV)
   * - cell area, utilization
     - 510,470 µm², 49.4%
   * - wire length, vias
     - 2.66 m, 428,274
   * - router violations, antenna violations
     - 0, 0

The gate-level failure was a testbench fault: the soft-bus checker judged
``soft_out_valid`` at time 0, before ``fec_rst_n`` had acted, while the
stages still held their random start state. The checker now waits for the
reset (commit c77b73f), and a separate gate-level run on the same netlists
passed all 24 items.

Each of the twelve npc.2 markers lies on the abutment of an ``and2_0`` with
its neighbour, mostly an ``o21ai`` or a decap cell on its left. The cells'
own npc shapes come within 0.27 µm of each other across the boundary. The
layout stages now pad ``and2_0`` by one site on both sides, as they already
did for ``conb_1``.

The record check needs a row of figures in ``runs/signoff.csv``. That row
is written by a run with ``--record`` on the final layout.

The own tree measurement with extracted parasitics gave 4.37 ns of core
insertion at the slow corner against 3.5 ns (R06 traces the cause), 0.39 ns
of skew against 0.6 ns, 0.26 ns of duty-cycle distortion against 0.25 ns,
and 2.96 ns for ``clk_fec`` against 3.0 ns.
