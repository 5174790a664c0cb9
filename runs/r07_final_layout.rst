R07: layout with the npc.2 padding, and the own checks
======================================================

The flow ran again from a clean build folder with commit 92e5592, in which
``and2_0`` keeps a free site on either side in every legalization (R05 had
twelve npc.2 markers on its abutments). The whole sign-off and the
project's own checks then ran on the routed block.

Own checks (``make signoff`` runs the same scripts):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/tree_measure.py`` (extracted, derates off)
     - fail: core insertion 4.487 ns (func_w, ss), 4.488 ns (func_n), 3.950 ns
       (shift) against 3.5 ns; duty-cycle distortion 0.263 ns against
       0.25 ns. Core skew 0.416 ns, ``clk_fec`` 2.885 ns and 0.138 ns pass.
   * - ``scripts/gating_checks.py``
     - pass: 24 checks, worst setup 7.203 ns (ss), worst hold 1.475 ns (ff)
   * - ``scripts/switch_test.py``
     - pass: 200 switches each way at ss and ff, shortest phase 6.277 ns at
       the mux output and 6.102 ns at a sampled sink (ss); longest switch
       4.78 us
   * - ``scripts/scan_shift.py``
     - pass: 8 chains, 5,732 flops (783 or 784 in each core chain, 250 in the
       ring chain)
   * - ``scripts/four_state.py``
     - pass: 18,621 samples of the control outputs after the five reset
       cases, none unknown

The whole sign-off on this layout had passed every check but DRC and
mutants (open, as listed) when the work landed: lock, design, size,
structure, bench, grid, crossings, antenna, parasitics, electrical, slack
(72 items), corners, coverage, placement, equivalence, macros, power,
routing, constrained, clocks, exceptions, sdc, gate-level simulation, IR,
the RTL match and LVS. Its DRC deck was still running.

The flow's own timing after the final stage: setup WNS +1.018 ns in func_w
at ss, hold +0.039 ns in shift at ff, no router or antenna violation.

The side padding of ``and2_0`` cut the npc.2 markers from twelve to seven.
A check of the npc rule alone on the streamed GDS put every remaining marker
on the left edge of an ``and2_0`` where it meets a row boundary, with the
padded site beside it empty, so the spacing is to an npc shape in the row
above or below. Padding along the row cannot clear that. A trial build
that kept ``and2_0`` out of synthesis and repair had no npc.2 marker in the
same npc-only check, but its placement gave the tree builder a core tree of
5.52 ns and ``clk_fec`` 3.20 ns at the slow corner (setup +0.447 ns, hold
+0.225 ns in the flow's report). It was not merged without a whole
sign-off on it; it goes together with the scripted trunk of R06.
