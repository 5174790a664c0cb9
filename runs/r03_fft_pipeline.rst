R03: placement after the FFT pipeline
=====================================

The twiddle product of the FFT now takes three stages (byte partial products,
their sum, the complex sum) for the butterfly and the split pass, and the ROM
address is registered a cycle earlier. The result is bit-exact with the
reference model, and a frame takes 5,709 cycles instead of 5,699 (budget
8,192). The block was synthesized and placed again (commit 86ae79b).

.. list-table::
   :header-rows: 1

   * - figure
     - R02
     - R03
   * - func_w WNS (ns)
     - -0.454
     - -0.007
   * - func_w TNS (ns)
     - -1.776
     - -0.007
   * - failing endpoints
     - 9
     - 1
   * - func_n and shift WNS (ns)
     - 4.644
     - 4.594
   * - registers
     - 5,743
     - 5,999
   * - cell area (µm²)
     - 384,730
     - 392,555

::

   setup  clk_w      worst   -0.007 ns  to gen_lane[2].u_lock_lane.square_real[10]$_DFFE_PP_/D
   setup  design     WNS   -0.007 ns  TNS     -0.007 ns

The remaining endpoint is a lane's square stage, a 10-bit sum and difference
ahead of their product. Placed timing is inside the milestone's bound of
-0.63 ns (5% of the period) in func_w and met in func_n. The flow constraints,
which time all three modes together, show +0.093 ns. Hold is not judged before
the clock tree.
