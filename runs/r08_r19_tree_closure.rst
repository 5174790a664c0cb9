R08 to R19: scripted core and soft-bus trees
============================================

R07 missed the core tree's insertion (4.49 ns at ss against 3.5 ns) and its
duty-cycle distortion (0.263 ns against 0.25 ns), because the tree builder
put eight buffer levels below the mux. R08 to R19 replaced it with a tree
built by ``flow/core_tree.tcl``. Each run went from synthesis to the routed
block, and ``scripts/tree_measure.py`` measured it with extracted parasitics
and the derates off. R08 to R14 ran on working trees that led to commit
b2c0465, R15 ran the flow of that commit, and R16 to R19 the fixes that
followed it up to f9ad698. Trials between the runs were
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
   * - R16
     - common rules from global placement on (soft-bus registers kept)
     - 3.554 / 3.533 / 3.026
     - 0.388
     - 0.230
     - 2.744 / 0.114 / 0.065
   * - R17
     - pad size chosen per pad, clock-port legs as clkbuf_16
     - 3.510 / 3.491 / 3.000
     - 0.355
     - 0.221
     - 2.760 / 0.140 / 0.032
   * - R18
     - corridor east of the score table as a fifth region
     - 3.390 / 3.372 / 2.886
     - 0.368
     - 0.319
     - 2.731 / 0.113 / 0.024
   * - R19
     - mux legs dlclkp_2 and NAND nand2_4, tree nets kept from repair
     - 3.422 / 3.437 / 2.978
     - 0.494
     - 0.178
     - 2.728 / 0.124 / 0.024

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

R15 passed the tree measure, but its soft-bus check failed: timing-driven
global placement had resized 13 stage-2 registers, which the later
dont_touch then kept. With the common rules from global placement on
(R16), the new placement put the tree 0.1 ns later, over 3.5 ns; the
latest region, the corridor east of the fft banks with the logic below the
score table on one root, set the target that every other region was padded
to. A fifth region with its own trunk (R18) brought insertion to 3.390 ns,
but the distortion rose to 0.319 ns. Its trace showed a buf_12 that timing
repair had put on the mux output after the tree (0.385 ns, 0.062 ns of the
distortion), and 0.18 ns in the mux itself, where the falling edge ran
ahead through dlclkp_1 and the nand2_2 before the output stage. R19 keeps
the tree nets and the mux output from repair and sizes the mux's legs and
NAND (dlclkp_2, nand2_4), chosen on placement trials among six sizings.

Figures of R19
--------------

::

  mode    corner        tree   sinks    min    max   skew    dcd
  func_w  ss_100C_1v60  core    5489  2.929  3.422  0.494  0.176
  func_w  ss_100C_1v60  fec      260  2.604  2.728  0.124  0.024
  func_n  ss_100C_1v60  core    5489  2.943  3.437  0.494  0.178
  shift   ss_100C_1v60  core    5489  2.484  2.978  0.494  0.162
  tree_measure: PASS: 3 modes at 3 corners

The core insertion is 0.14 ns over the 3.3 ns aim and within the 3.5 ns
target; the corridor region south of the fft banks is the latest. The ECO
stage found fast-corner hold at +0.037 ns, over its 0.03 ns margin, and
passed the database through. The flow of f9ad698 rebuilt from an empty
build folder gives the same tree, and the whole sign-off of that build is
R20.
