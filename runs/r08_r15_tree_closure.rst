R08 to R15: scripted core and soft-bus trees
============================================

R07 missed the core tree's insertion (4.49 ns at ss against 3.5 ns) and its
duty-cycle distortion (0.263 ns against 0.25 ns), because the tree builder
put eight buffer levels below the mux. R08 to R15 replaced it with a tree
built by ``flow/core_tree.tcl``. Each run went from synthesis to the routed
block, and ``scripts/tree_measure.py`` measured it with extracted parasitics
and the derates off. R08 to R14 ran on working trees that led to commit
b2c0465; R15 ran the flow of that commit. Trials between the runs were
timed on placement estimates and, from R12 on, on a trial global route of
the placed tree.

Structure
---------

Between a clkinv_16 and a clkbuf_16, the inverter has half the intrinsic
delay at ss (0.31 against 0.52 ns at 0.2 pF), so the core tree is built of
inverters with six on every path: a trunk inverter beside the mux, a root
at the centroid of each region, three levels and the leaves. The macro row
between the north band and the corridor separates the regions, and the
sparse east end of the north band has its own. A straight cut with the
smallest sum of width and height, within 10% of an even split, keeps
groups from reaching across a macro row; a count-balanced cut along the
longer side alone had put the band and the corridor under one node and
left leaves 1 mm long (placement trial, 1.0 ns of spread).

The lane clock gates are the one place where the tree's structure is not
uniform. In R08 they hung on the north trunk, one inversion below the
mux, which balanced the lanes but made each gate a gate on the inverted
clock: its enable then had half a cycle, and the gating check into
``gen_lane[0]`` missed setup by 0.130 ns (func_w, ss). From R09 on the
gates sit beside the mux on its output, and each lane's tree below its gate
has four inverters, the first beside the gate driving the long wire.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core insertion func_w / func_n / shift (ns)
     - core skew (ns)
     - core DCD (ns)
     - clk_fec insertion / skew / DCD (ns)
   * - R07
     - tree builder
     - 4.487 / 4.488 / 3.950
     - 0.416
     - 0.263
     - 2.885 / 0.138 / n/a
   * - R08
     - scripted core tree, gates on the north trunk, nand2_8 and sdlclkp_4
     - 3.322 / 3.366 / 2.863
     - 0.574
     - 0.195
     - 3.168 / 0.066 / 0.053
   * - R09
     - gates on the mux output, beside the mux
     - 3.552 / 3.574 / 3.062
     - 0.807
     - 0.271
     - 3.054 / 0.154 / 0.114
   * - R10
     - first lane inverter beside its gate, a trunk for each south region
     - 3.522 / 3.545 / 3.029
     - 0.810
     - 0.229
     - 3.108 / 0.194 / 0.116
   * - R11
     - at most five leaves under a last-level node
     - 3.377 / 3.406 / 2.871
     - 0.650
     - 0.222
     - 2.993 / 0.096 / 0.089
   * - R12
     - root and lane sizes chosen on a trial global route
     - 3.459 / 3.486 / 2.948
     - 0.514
     - 0.257
     - 3.025 / 0.105 / 0.096
   * - R13
     - scripted soft-bus tree with stacked small inverters
     - 3.462 / 3.490 / 2.954
     - 0.716
     - 0.244
     - 2.879 / 0.555 / 0.404
   * - R14
     - inverter pairs in front of early roots
     - 3.444 / 3.474 / 2.937
     - 0.464
     - 0.214
     - 2.713 / 0.096 / 0.382
   * - R15
     - clock-buffer pads, soft-bus trunks as buffers with four repeaters
     - 3.409 / 3.437 / 2.901
     - 0.429
     - 0.215
     - 2.739 / 0.273 / 0.083

R09 and R10 show the cost of the gates on the mux output: the mux drove
six loads and the south trunk 0.45 pF, and the late sinks lay under
``core_tree_south_east_l1_0`` where clkinv_4 leaves with 15 sinks were
0.1 ns slower than clkinv_8 (R10 trace). R11 added sibling nodes where a
sparse group gave a last-level node ten leaves. The remaining spread
between regions was then balanced on the trial route. Sizes below clkinv_4
cost the duty cycle: lane 2's first inverter at clkinv_2 gave 0.257 ns in
R12, so sizes stop at clkinv_4 and an early branch gets small clock
buffers in front of its root instead.

The soft-bus tree built by the tree builder came out at 2.99 to 3.17 ns
(R08 to R12), over the 3.0 ns limit by up to 0.17 ns, with no setting of
buffer distance, cluster size or buffer list that kept it under 2.9 ns on
the trial route. Stacked small inverters (R13, R14) set the delay but
added 0.38 to 0.40 ns of duty-cycle distortion: a single trunk stage
driving 1.4 mm rose 0.136 ns later than it fell (trial trace). Buffer
trunks with four repeaters on each feed keep each stage a light load, and
bring the distortion to 0.083 ns.

Figures of R15
--------------

::

  mode    corner        tree   sinks    min    max   skew    dcd
  func_w  ss_100C_1v60  core    5489  2.979  3.409  0.429  0.210
  func_w  ss_100C_1v60  fec      260  2.466  2.739  0.273  0.083
  func_n  ss_100C_1v60  core    5489  3.007  3.437  0.429  0.215
  shift   ss_100C_1v60  core    5489  2.471  2.901  0.429  0.145
  tree_measure: PASS: 3 modes at 3 corners

The worst setup slack of the routed block before the ECO fell from +1.118
(R07) to +0.523 ns (func_w, ss, flow timing), and fast-corner hold was
-0.012 ns in shift before the ECO stage, which added 99 cells (92 of them
clkbuf_1) to reach its 0.03 ns margin. The core insertion is 0.1 ns over
the 3.3 ns aim; the whole sign-off of this flow is in the next record.
