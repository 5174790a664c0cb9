R02: trial placement
====================

The first full placement of the synthesized block (RTL commit 0e8fe35, 37,354
cells) went through floorplan, scan swap, global placement, scan stitching and
detailed placement in about 50 s after synthesis.

::

   layout: cells 384730 um2, macros 1897943 um2, core 2815.66 x 1759.84 um, die 2847.66 x 1779.84 um (1.59995:1)
   layout: floorplan utilization 46.07 %
   setup  clk_w      worst   -0.454 ns  to u_fft.product_ri[30]$_DFF_P_/D
   setup  design     WNS   -0.454 ns  TNS     -1.776 ns

All nine failing endpoints in func_w were the FFT butterfly's 17 x 16 twiddle
products, each done in one stage (about 11.5 ns of logic, mostly full-adder
chains at 1.1 ns per cell, with small wire loads), so placement could not help.
func_n and shift met with 4.6 ns to spare. A trial global route had no
overflow (13.4% of the routing resources used), with the tightest spot at
119% in the 60 µm channel mouth beside ``u_env1``.

The tree estimate from this placement gives 3.04 ns of core insertion against
3.5 ns and 2.42 ns for ``clk_fec`` against 3.0 ns (estimates, from wire length
and stage counts). About 29% of the core sinks lie more than 1.5 mm of wire
from the clock root.

The timing repair of global placement strung the core reset through about 26
buffers and ``scan_en`` through up to 44. Both nets are to be rebuilt as trees
at the clock-tree stage. The FFT product was pipelined next (R03).
