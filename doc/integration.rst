================================
Clinker-ACQ integration notes
================================

Clinker-ACQ is a hard block of the demodulator top, one flat level named
``clinker_acq`` in sky130hd. It sits between the decimation chain and the
demodulator on its north edge, carries the demapper-to-decoder soft bus from
west to east, and connects to the host's register ring on its south edge. The
die is a rectangle of 1.6:1 (within 0.01%) with the long side west to east,
2,856.40 × 1,785.28 µm in the current layout. The outline follows the netlist
until RTL freeze, and the delivered LEF gives the final one.

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 10 58 12 20

   * - edge
     - pins, in order
     - layer
     - position
   * - north
     - ``clk_ring``, ``clk_n``, ``clk_w``, ``scan_clk``, ``clk_fec``, 10 µm
       apart, west to east
     - met2
     - middle of the edge
   * - north
     - resets, then ``smp_``, then ``sym_``, west to east
     - met2
     - west of the clocks
   * - north
     - ``nco_``, then ``cfg_``, west to east
     - met2
     - east of the clocks
   * - west
     - ``soft_in_data[0]`` southmost up to ``soft_in_data[127]``, then
       ``soft_in_valid``, one met3 track (0.68 µm) apart
     - met3
     - inside the soft-bus band (108.8 µm) in the middle of the corridor
   * - east
     - ``soft_out_data[0]`` to ``soft_out_valid``, at the same heights as the
       west pins
     - met3
     - same band
   * - south
     - ``ring_``, then ``lock_``, then ``scan_in``, ``scan_out``, ``scan_en``
       and ``test_mode``, west to east
     - met2
     - middle half of the edge

The soft-bus pins keep the neighbours' bit order, and each bit enters and
leaves at the same height, so the top can run the bus straight through the
block on met3.

Clock switch
============

The block runs mode W on ``clk_w`` and mode N on ``clk_n``, switched live by a
glitch-free mux under the ring register ``CLK_SEL``. The host switches the
demodulator as follows:

#. Set ``PORT_HOLD`` to 1. The block's ports go quiet and its sequencer holds.
#. Wait until ``CLK_STATUS`` bit 4 (quiet acknowledge) reads 1. A
   configuration word that was on offer has then been taken.
#. Write ``CLK_SEL`` of this block and switch the clocks of the neighbours, in
   any order.
#. Keep ``clk_w`` and ``clk_n`` running. Wait until ``CLK_STATUS`` bit 1
   (switch in progress) reads 0 and bit 0 shows the new clock, and until every
   neighbour has switched.
#. Clear ``PORT_HOLD``. If ``CTRL.run`` is 1, acquisition restarts from the
   first hypothesis of the new mode.

The hold must stay set until the last block has switched. A ring reset clears
``PORT_HOLD`` but not the quiet request of a switch in progress, so after a
ring reset during a switch the host sets ``PORT_HOLD`` again before it goes
on.

Limits of the block
===================

- A switch needs both core clocks running until it completes. A leg whose
  clock stops while its gate is open cannot close, so a switch away from a
  stopped clock never completes and the core clock stays stopped until the
  stopped clock runs again.
- ``clk_rst_n`` is a power-on reset. Asserted alone during operation it stops
  the core clock and restarts it on ``clk_w`` with the core's registers kept
  and acquisition restarted, so it must come with ``core_rst_n`` or with
  ``PORT_HOLD`` set and acknowledged.
- The demodulator must take an offered configuration word in finite time,
  because the link never withdraws a word and a switch waits for it.
- ``clk_w`` must reach its pin with each phase at least 6.25 ns long.
- The acquisition ranges assume one sample on every core cycle at ``smp_``.
  At a lower sample rate every rate scales with it.
- ``DWELL_GAP`` must cover the demodulator's delay from an NCO load to the
  first symbol made wholly with the new word.

The register-level rules behind these limits are in the interface
description.

Timing at the boundary
======================

The port budgets are a share of the port clock's period and count from the
mean clock arrival at the block's registers. They are given in the
specification (samples 40%, symbols 45%, NCO word 50%, configuration link 45%,
soft bus 45%, ring and lock outputs 40%, scan ports 40%). Every input is
assumed driven by ``sky130_fd_sc_hd__buf_2`` and every output loaded with
10 fF. The top meets the remaining share of each period outside the block.

The block's clock insertion, from its clock pins to its registers, is part of
its Liberty views. The core tree has at most 3.5 ns of insertion and 0.6 ns of
skew in each mode. The ``clk_fec`` tree is built toward 3.0 ns with at most
0.5 ns of skew, to match the decoder's registers, so the soft bus sees the
same clock arrival on both sides. Until the trees are built, the
specification gives the estimate from the placement, and the figures at each
corner are measured once the trees exist.

The top's clock source latency is the top's own. The uncertainty inside the
block is 3% of each period for setup and 50 ps for hold, before and after the
tree, covering source jitter. The block's skew comes from its own tree, and
the top should not add it again.

Power
=====

The grid uses met4 and met5 straps over met1 rails, and signals use met1 to
met4. The met5 straps run to the west and east edges of the die, where they
are the supply pins, so the top reaches the block's supplies on met5 at those
edges. Strap widths and pitches are given in the specification.
The block keeps its static IR drop within 3% on each rail, counted from its
own supply pins, with each SRAM taken as 8 mW. The top's drop to those pins
adds to the block's, so the top must hold its own share of the chip's
IR-drop limit. The block's power is measured by sign-off from the activity of
the workload run.

Delivered views
===============

The Makefile builds these from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - the routed block with the seven SRAM macros merged, pin shapes on
       both pin datatypes (16 and 20) so that the top's wires reach them
   * - LEF
     - abstract with the outline, pins and routing obstructions
   * - Liberty
     - one model for each mode (``func_w``, ``func_n``, ``shift``) at each
       corner (``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``)
   * - netlist
     - the routed Verilog netlist with scan chains, power pins left out
   * - SPEF
     - parasitics for the max, nominal and min RC corners
   * - SDC
     - one constraint file for each mode (``func_w``, ``func_n``, ``shift``)

The models rest on the SRAMs' typical-only views with the derates given in
the specification, so their SRAM arcs are estimates.
