R01: synthesis and the lane count
=================================

The lane count is the block's sizing parameter. The plan sets it after the
first synthesis to the value that brings the synthesized cell count nearest
38,000. The full block was synthesized at the slow corner with the flow
constraints at each allowed value (RTL commit 986b615).

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
   * - 2
     - 29,105
   * - 3
     - 33,688
   * - 4
     - 39,343
   * - 5
     - 43,258

Four lanes come nearest, so ``LANES`` stays at 4. One lane costs about 4,500
cells with its scan-capable registers. Later commits moved the count at four
lanes between 36,500 and 39,400 as pipelines were added and adders
restructured (37,811 at commit 86ae79b), which leaves four lanes the nearest
choice.

The same synthesis put the worst estimated slack at -1.85 ns on the lanes'
fourth-power stage (an adder ahead of a 13 x 13 product), the lane score, the
sweep's lane start words and the 32-bit frame counter. Commit 0e8fe35 split
those paths.
