R06: core tree insertion
========================

The core tree of R05 reached 4.37 ns of insertion at the slow corner in
func_w and func_n (extracted parasitics, derates off) against the
specification's 3.5 ns, with 0.39 ns of skew and 0.26 ns of duty-cycle
distortion against 0.25 ns. Tracing the latest sink showed that the port
buffer and the clock mux took only 0.76 ns, under the 1.10 ns of the
budget. The delay came from below the mux: the tree builder made 8 buffer
levels (3.26 ns) to reach a sink 1.43 mm from the root, along a route of
about 1.87 mm, with stages of 0.29 to 0.56 ns and slews up to 0.33 ns on
nets of 0.85 to 1.3 mm. It then padded every other sink to match, so even
the sinks beside the root arrived at about 4.2 ns. A buffer spacing of
1,200 µm without the smallest clock buffer gave the same 4.37 ns, and
allowing inverters gave 4.55 ns.

A tree built by script was tried next: a trunk of ``clkinv_16`` from the
mux branching four ways to the quadrants, then to tap groups and taps of
at most 70 sinks, with the same even number of inversions on every path,
one ``clkbuf_16`` for each 24 sinks at most, and the lane clock gates one
inverter below the root. The mux cells were raised to ``dlclkp_4``,
``clkinv_4``, ``nand2_4`` and ``nand2_8`` because the ``nand2_2`` output
had a 0.37 to 0.40 ns slew into the trunk's first inverter.

.. list-table::
   :header-rows: 1

   * - figure (ss, extracted)
     - builder's tree (R05)
     - scripted trunk
   * - core insertion func_w / func_n / shift (ns)
     - 4.368 / 4.369 / 3.837
     - 3.484 / 3.503 / 2.979
   * - core skew (ns)
     - 0.394
     - 0.750
   * - duty-cycle distortion func_w (ns)
     - 0.260
     - 0.197
   * - clk_fec insertion / skew (ns)
     - 2.955 / 0.191
     - 2.368 / 0.248
   * - worst hold at the fast corner (ns)
     - +0.033
     - -0.021 (2 endpoints)

The scripted trunk meets insertion in func_w and shift and the duty-cycle
budget, but misses skew (the north-west sinks arrive at 2.73 to 2.96 ns and
the east score-table registers and the lane branches at up to 3.49 ns) and
two scan hold paths at the fast corner. It was not merged, because the
layout of R05 meets every sign-off timing check and the trunk would trade
the own insertion target for a sign-off hold failure and a skew miss. The
next step is to balance the late east and lane branches (one trunk level
fewer toward them, or a delay on the north-west quadrant), which the
measurements above point to, and to repair hold at the fast corner as well.

The trial also found that a SPEF cannot tell a net from a cell pin when
the net carries its driving cell's name: such nets lost their wires
silently and the tree measured a false 2.65 ns, so trunk nets must take
names of their own. The sign-off run extracts its own parasitics, and its
parasitics check found every loaded net annotated in R05.
