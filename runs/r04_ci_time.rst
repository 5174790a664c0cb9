R04: CI run time
================

CI ran from a clean clone of commit a19e97e with an empty home folder, as the
landing check runs it. The review finding on CI time (DR-12) asked for the
time to be measured and kept near 20 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - reference model self-check
     - 11
   * - sign-off lock, design, bench and mutants
     - 449
   * - synthesis, layout through detailed placement, own checks
     - 56
   * - equivalence of the placed netlist with the RTL
     - 22
   * - early sign-off on the placed block
     - 173
   * - bench at three and five lanes
     - 64
   * - total
     - 775

The flow step failed on the layout picture: the picture script asked the
viewer to hide fill cells, which a placed database does not have
(``GUI-0013 Unable to find visible display control at
Instances/Physical/Fill``). Every other step passed. The picture script was
corrected before the landing. At 13 minutes CI stays inside its aim, so the
placement keeps its timing-driven pass.
