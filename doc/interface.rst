=========================
Clinker-ACQ interface
=========================

Clinker-ACQ is seen from outside as the top module ``clinker_acq`` with one
parameter, ``LANES`` (2 to 5, 4 by default). This document gives everything
that a testbench or an integrator can observe at its ports and registers. The
clock frequencies, the arithmetic and the budgets are in the specification.

Ports
=====

The core clock is ``clk_w`` in mode W and ``clk_n`` in mode N, as chosen by the
live select. "core" in the clock column means that clock.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 13 53

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_w``
     - in
     - 1
     -
     - mode W core clock
   * - ``clk_n``
     - in
     - 1
     -
     - mode N core clock
   * - ``clk_fec``
     - in
     - 1
     -
     - soft-bus clock
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, used when ``test_mode`` is 1
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``fec_rst_n``
     - in
     - 1
     - async
     - soft-bus reset, active low
   * - ``clk_rst_n``
     - in
     - 1
     - async
     - clock mux and clock select reset, active low, which also resets the core
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - core
     - I/Q sample, signed two's complement
   * - ``smp_valid``
     - in
     - 1
     - core
     - sample present, at most one a cycle
   * - ``sym_i``, ``sym_q``
     - in
     - 8 each
     - core
     - matched-filter symbol, signed
   * - ``sym_valid``
     - in
     - 1
     - core
     - symbol present
   * - ``nco_word``
     - out
     - 24
     - core
     - front-end derotator frequency word
   * - ``nco_load``
     - out
     - 1
     - core
     - one-cycle pulse, ``nco_word`` valid with it and held after
   * - ``cfg_valid``
     - out
     - 1
     - core
     - configuration word offered
   * - ``cfg_addr``
     - out
     - 8
     - core
     - configuration address
   * - ``cfg_data``
     - out
     - 32
     - core
     - configuration data
   * - ``cfg_ready``
     - in
     - 1
     - core
     - demodulator takes the word
   * - ``soft_in_data``
     - in
     - 128
     - ``clk_fec``
     - soft bus from the demapper
   * - ``soft_in_valid``
     - in
     - 1
     - ``clk_fec``
     - soft bus valid
   * - ``soft_out_data``
     - out
     - 128
     - ``clk_fec``
     - soft bus to the decoder
   * - ``soft_out_valid``
     - out
     - 1
     - ``clk_fec``
     - soft bus valid
   * - ``ring_in_data``
     - in
     - 16
     - ``clk_ring``
     - ring word from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - ring word present
   * - ``ring_out_data``
     - out
     - 16
     - ``clk_ring``
     - ring word to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - ring word present
   * - ``lock_searching``
     - out
     - 1
     - ``clk_ring``
     - acquisition running
   * - ``lock_rate``
     - out
     - 1
     - ``clk_ring``
     - symbol rate found, held until the next start
   * - ``lock_locked``
     - out
     - 1
     - ``clk_ring``
     - carrier locked
   * - ``lock_failed``
     - out
     - 1
     - ``clk_ring``
     - acquisition ended without lock
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - scan chain inputs, chain 7 is the ring domain
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - scan chain outputs, low in RTL and driven by the chains after
       insertion
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable, also the test enable of the datapath clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - puts ``scan_clk`` on every tree and bypasses the reset synchronizers

Clocks
======

The five clocks are mutually asynchronous. ``clk_w`` must reach its pin with
each phase at least 6.25 ns long, because the block may add 0.25 ns of
duty-cycle distortion before its 6.0 ns minimum pulse width. The same check
applies to the core clock pins in every mode, so ``clk_n`` and ``scan_clk``
must keep each phase at least 6.25 ns long as well. Every port is sampled or
launched on the rising edge of its clock.

Resets
======

Each reset is asserted asynchronously. A domain leaves reset on the second or
third rising edge of its own clock after its reset pin rises (two synchronizer
stages, the first of which may be metastable), and its ports accept transfers
from the next edge on. No port accepts a transfer while the logic behind it is
in reset. In test mode the synchronizers are bypassed. ``core_rst_n`` and
``ring_rst_n`` are held low for at least three ring cycles, and ``fec_rst_n``
for at least three ``clk_fec`` cycles.

Power-up order
--------------

#. Assert all four resets. Start ``clk_w``, ``clk_ring`` and, for the soft bus,
   ``clk_fec``.
#. Release ``clk_rst_n``, and ``ring_rst_n`` with it or after it.
#. Wait until ``CLK_STATUS`` shows the W leg enabled (bit 2), which takes a few
   ring cycles and a few ``clk_w`` cycles, or wait 1 µs.
#. Release ``core_rst_n``. ``fec_rst_n`` can be released at any time.
#. Leave ``ring_in_valid`` low for at least one cycle, then write
   ``PORT_HOLD`` = 0.

The two reset synchronizers of the ring clock resolve independently, so
even when ``ring_rst_n`` is released with ``clk_rst_n`` there can be one ring
edge at which the ring logic is out of reset while the clock-select logic is
not, and that edge sets ``PORT_HOLD``. The last step clears it in every case.
The word position starts at 0 and finds the packet framing at the first
cycle with ``ring_in_valid`` low, so until then a data word of a packet
already under way would be taken for a header. ``nco_word``, ``cfg_addr`` and
``cfg_data`` have no reset and are undefined until the first ``nco_load`` and
the first offered word.

``core_rst_n`` needs a running core clock to be released, because its
synchronizer runs on the core clock.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - while asserted
     - after release
   * - ``core_rst_n``
     - ``smp_`` and ``sym_`` are ignored. ``nco_load`` and ``cfg_valid`` are
       low, and a configuration word on offer is dropped. A core reset, by
       this pin or by ``clk_rst_n``, is the only case in which an offered
       word is withdrawn. ``nco_word``, ``cfg_addr`` and ``cfg_data`` keep
       their values, because they have no reset, so a receiver whose edge
       meets the reset takes either the whole word or no word.
       The ``lock_`` pins fall within four ring cycles.
       ``CORE_STATUS.ready`` reads 0 and ``CLK_STATUS.quiet_ack`` reads 1. A
       core access in progress ends with an error, and a new ``CORE_CMD`` is
       refused. A ``CORE_CMD`` whose header arrives on the first or second
       ring edge after the assertion can still be accepted, because the ring
       side sees the core go down through a synchronizer, and then ends with
       ``CORE_STATUS.error``. The clock, the clock select, the ring and the
       soft bus go on.
     - every core register holds its reset value and the sequencer is idle.
       ``CORE_STATUS.ready`` rises two or three ring cycles later. The first
       ``CORE_CMD`` whose header arrives after that is served, and one
       arriving before it is refused.
   * - ``ring_rst_n``
     - the node drops every word (``ring_out_valid`` low), so a packet on its
       way is lost. The mailbox request drops and ``busy`` clears at once. A
       core access in flight is performed by the core exactly as issued or not
       at all, because the command registers behind the request (direction,
       address, data) have no reset. It is performed for certain if the reset
       falls more than two core clock periods plus 5 ns after the ring edge
       that took the ``CORE_CMD`` packet's last word, because the core has
       then sampled the request. Its result is lost. ``PORT_HOLD`` and the
       ``lock_`` pins are cleared. The clock select, the quiet request, a
       switch in progress and the core's acquisition go on.
     - a packet whose header arrived while the reset was asserted is dropped
       whole, and its remaining words are neither forwarded nor taken for a
       header. A header sampled on the edge after the node leaves reset, and
       every later packet, is served. The ring registers answer from the first
       cycle, but a ``CORE_CMD`` is refused for about the first 18 ring cycles
       (the core's acknowledge, synchronized again, must be seen low for 16
       ring cycles). The ``lock_`` pins follow the core status again within
       four ring cycles. If ``PORT_HOLD`` had been set, the quiet request falls
       once no switch is in progress, so the host must set ``PORT_HOLD`` again
       if a switch of several blocks was under way.
   * - ``fec_rst_n``
     - both valid bits are low, so ``soft_out_valid`` is low and
       ``soft_in_valid`` is not taken. The data stages keep shifting.
     - a word with ``soft_in_valid`` on the edge after the bus leaves reset
       appears at ``soft_out`` two edges later.
   * - ``clk_rst_n``
     - holds the core in reset as ``core_rst_n`` does, asserted at once, so
       ``nco_load`` and ``cfg_valid`` fall, a word on offer is dropped and
       ``smp_`` and ``sym_`` are ignored. A core access in progress ends with
       an error. Both legs close in a low phase of their clocks, so the core
       clock stops within one cycle. The enables fall asynchronously, so the
       last pulse can be cut short, and it reaches a core whose reset is
       already on its way. The quiet request and ``PORT_HOLD`` are set.
       ``CLK_SEL`` keeps its value and can be written, and the live
       select follows it. The ring node serves every packet and passes other
       nodes' words unchanged. ``CLK_STATUS`` reads switch in progress, both
       legs off, ``quiet_ack`` 0 and ``quiet_req`` 1, and a ``CORE_CMD`` is
       refused. The soft bus goes on.
     - the clock-select logic leaves reset on the second or third ring edge.
       The leg that ``CLK_SEL`` names opens a few ring cycles and a few cycles
       of its clock later, so the block returns to the clock it ran on, or to
       the one written into ``CLK_SEL`` during the reset, whether the other
       clock runs or not. The core leaves reset on the second or third edge
       of the running core clock, with every core register at its reset value
       and the sequencer idle, and ``CORE_STATUS.ready`` rises two or three
       ring cycles after that. The ports stay quiet until the host clears
       ``PORT_HOLD``, as the recovery sequence below describes.

Recovery after ``clk_rst_n``
----------------------------

``clk_rst_n`` is held low for at least three ring cycles. The sequence is the
same in mode W and mode N:

#. To change the clock, or to leave a switch that cannot complete because a
   clock has stopped, write ``CLK_SEL`` with the wanted clock before
   releasing ``clk_rst_n``. Otherwise leave it.
#. Release ``clk_rst_n``. Ring packets may reach the block at any time.
#. Wait until ``CLK_STATUS`` shows the leg that ``CLK_SEL`` names enabled
   (bit 2 for W, bit 3 for N) and ``CORE_STATUS.ready`` reads 1.
#. Program the core registers again through the mailbox.
#. Once the sample source, the symbol source and the demodulator run on the
   block's live clock, write ``PORT_HOLD`` = 0 and set ``CTRL.run``.
   Acquisition starts from the first hypothesis.

Until the host clears ``PORT_HOLD`` no port transfer takes place. The
clock-select reset sets ``PORT_HOLD`` on every ring edge until the
clock-select logic leaves reset, on the second or third ring edge after
``clk_rst_n`` rises. A write of 0 whose last word arrives from the fourth
edge on is taken. One arriving earlier is answered without an error, but it
may be overridden, so the host clears the hold only in step 5, when the leg
enable shows that the clock-select logic has long left reset.

``ring_rst_n`` and ``clk_rst_n`` are asserted together only as a power-up
reset, with ``clk_w`` running and ``core_rst_n`` asserted, followed by the
power-up sequence. Otherwise one of them is released before the other is
asserted. An overlap of the two returns ``CLK_SEL`` and the live select to W,
leaves ``PORT_HOLD`` at 0 or 1 depending on which is released first, and
restarts the word position, which finds the packet framing at the next cycle
with ``ring_in_valid`` low. If one is released in the same instant as the
other is asserted, the select can end at either value.

Sample and symbol inputs
========================

A sample is accepted on an edge where ``smp_valid`` is 1 and the ports are not
quiet, and a symbol likewise with ``sym_valid``. Samples and symbols that are
not accepted are lost. There is no ready signal. Samples are used only while a
hypothesis runs, and symbols only while a dwell accumulates.

NCO word and dwell timing
=========================

``nco_word`` and ``nco_load`` leave the same output register. The demodulator
loads ``nco_word`` on the core edge after the one that launched the pulse
(the edge at which it sees ``nco_load`` high). ``nco_word`` keeps its value
until the next load. ``nco_load`` pulses once at the start of each dwell
and once after the last dwell, with the word of the best step. The first
``nco_load`` of a sweep is launched on the third core edge after the edge
that transfers the apply word.

Edge 0 is the edge that samples the dwell's last accumulated symbol at
``sym_``. The next ``nco_load`` is launched no later than edge 9 (8 in the
design). No ``nco_load`` is launched while the ports are quiet. Symbols
sampled after the dwell's last symbol, up to and including the edge that
launches ``nco_load``, are discarded and are not counted. The gap then counts
the accepted symbols sampled after that edge, which begin with a symbol on
``sym_`` in the cycle in which ``nco_load`` is high. The first ``DWELL_GAP``
of them are discarded, and the next ``DWELL_LEN`` are accumulated.
``DWELL_GAP`` must cover the demodulator's delay from its NCO load to the
first symbol computed wholly with the new word, in symbols, rounded up.
``DWELL_LEN`` of 0 is taken as 1. A sweep has ceil(256 / ``LANES``) dwells,
and the last ``nco_load`` carries the word of the best step.

Configuration link
==================

``cfg_valid`` high offers ``cfg_addr`` and ``cfg_data``. A word is transferred
on an edge where ``cfg_valid`` and ``cfg_ready`` are both 1. From the cycle in
which ``cfg_valid`` rises until that edge, ``cfg_valid``, ``cfg_addr`` and
``cfg_data`` do not change. The next word may be offered in the cycle after
the transfer, so ``cfg_valid`` can stay high through a run of words. The link
never withdraws an offered word, not on a quiet request, nor when ``CTRL.run``
falls. Only a core reset clears it (``core_rst_n``, or ``clk_rst_n``, which
resets the core as well). The reset clears ``cfg_valid`` alone, and
``cfg_addr`` and ``cfg_data`` keep their values. ``cfg_ready`` may be high or low in any
cycle and may rise before ``cfg_valid``. The link waits for ``cfg_ready``
without limit, and the sequencer waits with it.

One configuration is 20 words in this order:

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - ``cfg_data``
   * - 0x00
     - log2 D, the whole value (up to 16)
   * - 0x01
     - resampler step, Q2.30
   * - 0x10 to 0x20
     - RRC tap c[0] to c[16], sign-extended to 32 bits
   * - 0x3F
     - 1 (apply)

Lock pins
=========

The four ``lock_`` pins are registers on the ring clock, each fed by a
synchronizer from the core status. They follow the core within four ring
cycles, and each bit is synchronized on its own, so two bits that change
together in the core may reach the pins one cycle apart.
``lock_searching`` is high in sequencer states 1 to 4, and ``lock_rate``,
``lock_locked`` and ``lock_failed`` follow ``STATUS`` bits 8, 9 and 10.
``LOCK_STATUS`` reads the same four registers.

Soft bus
========

The soft bus is a delay of exactly two ``clk_fec`` edges. On every edge stage
1 takes ``soft_in_data`` and ``soft_in_valid`` and stage 2 takes stage 1, and
``soft_out_data`` and ``soft_out_valid`` are stage 2. Nothing else in the block
reads or drives the bus. The valid bits are reset by ``fec_rst_n``, and the data
bits are not reset. The stages are not in any scan chain.

Register ring
=============

Packets
-------

A packet is three 16-bit words on three consecutive cycles with
``ring_in_valid`` high. The word position counts consecutive valid cycles
modulo 3, and any cycle with ``ring_in_valid`` low returns it to 0. It is reset
only while ``ring_rst_n`` and ``clk_rst_n`` are asserted together, so it keeps
counting through either reset alone. Packets may
follow back to back. A master must never break a packet, because the word
after a gap is taken as a header.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - word
     - contents
   * - 0
     - header: [15] response (0 request, 1 response), [14] write, [13] error
       (responses only), [12:8] node id, [7:0] register address
   * - 1
     - data[31:16]
   * - 2
     - data[15:0]

Node behaviour
--------------

The node (parameter ``RING_NODE``, 1 by default) registers every word for one
cycle, so ``ring_out_valid`` is ``ring_in_valid`` one cycle later, and forwards
it unchanged. The exception is a request (bit 15 = 0) whose node id equals
``RING_NODE``, which the node turns into its response in place. The response
header is the request header with bit 15 set and bit 13 giving the error. For
a read, words 1 and 2 carry the register value sampled on the edge that took
the header. For a write, words 1 and 2 are echoed, and the register is written
on the edge that takes word 2. A read whose header directly follows that
word therefore returns the written value. Responses and requests for other
nodes pass unchanged. One request on the ring at a time is not required,
because every response travels in the slot of its request.

The error bit is set for an unknown address (read data 0), for a write to a
read-only register (ignored), and for a ``CORE_CMD`` that the mailbox refuses.
The error is decided from the state on the edge that takes the header.

Ring registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 9 13 54

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``RING_ID``
     - RO
     - 0x41435101
     - identifier
   * - 0x01
     - ``CLK_SEL``
     - RW
     - 0 (power-up)
     - [0] sel, requested core clock: 0 ``clk_w``, 1 ``clk_n``
   * - 0x02
     - ``CLK_STATUS``
     - RO
     -
     - [0] ``sel_live``, [1] switch in progress, [2] W leg enabled, [3] N leg
       enabled, [4] ``quiet_ack``, [5] ``quiet_req`` (bits 2 to 4 as
       synchronized to the ring clock)
   * - 0x03
     - ``PORT_HOLD``
     - RW
     - 0, 1 (``clk_rst_n``)
     - [0] hold: ports quiet and acquisition held while set
   * - 0x04
     - ``CORE_ADDR``
     - RW
     - 0
     - [7:0] core register address
   * - 0x05
     - ``CORE_WDATA``
     - RW
     - 0
     - write data of the next core access
   * - 0x06
     - ``CORE_CMD``
     - WO, reads 0
     -
     - a write starts a core access: [0] 1 write, 0 read
   * - 0x07
     - ``CORE_STATUS``
     - RO
     - 0
     - [0] busy, [1] error of the last access, [2] ready (core out of reset,
       synchronized)
   * - 0x08
     - ``CORE_RDATA``
     - RO
     - 0
     - data of the last completed read
   * - 0x09
     - ``LOCK_STATUS``
     - RO
     - 0
     - [0] searching, [1] rate, [2] locked, [3] failed, as the ``lock_`` pins

Bits not named read 0. Addresses 0x0A to 0xFF are unknown. All ring registers
except ``CLK_SEL`` are reset by ``ring_rst_n``. ``CLK_SEL`` and the live
select are reset only while ``ring_rst_n`` and ``clk_rst_n`` are asserted
together, as at power-up. ``clk_rst_n`` sets ``PORT_HOLD``, and a write of 0
clears it only once the clock-select logic has left reset.

Clock select and port hold
--------------------------

A write to ``CLK_SEL`` sets the requested clock. While the requested value
differs from ``sel_live``, or the leg enables do not yet agree with it, a
switch is in progress (``CLK_STATUS`` bit 1). The block raises its quiet
request whenever ``PORT_HOLD`` is set or a switch is in progress. While the
core is quiet it ignores ``smp_`` and ``sym_``, keeps ``nco_load`` low,
completes a configuration word that it has already offered, offers no new
word and holds a running sequencer (``STATUS`` state 7). The core acknowledges
quiet once its sequencer has stopped searching and ``cfg_valid`` and
``nco_load`` have been seen low.
``sel_live`` takes the requested value only when the previous switch has
completed and the core has acknowledged quiet. A quiet request raised after
an earlier one has ended waits until the core has dropped its acknowledge (or
is in reset) and 16 ring cycles have passed. The quiet request is set by
``clk_rst_n`` and kept through a ring reset. While ``clk_rst_n`` holds both
legs closed, the live select takes the value of ``CLK_SEL``.

When the quiet request falls, that is when the switch has completed and
``PORT_HOLD`` is clear, the ports reopen and, if ``CTRL.run`` is 1, acquisition
restarts from the first hypothesis of the live mode. It does not resume.

Mailbox
=======

Core registers are reached through ``CORE_ADDR``, ``CORE_WDATA``, ``CORE_CMD``,
``CORE_STATUS`` and ``CORE_RDATA``. To read, the host writes ``CORE_ADDR`` and
then ``CORE_CMD`` with bit 0 = 0, polls ``CORE_STATUS`` until busy is 0 and
reads ``CORE_RDATA`` if the error bit is 0. A write is the same with
``CORE_WDATA`` written first and bit 0 = 1.

Inside, the ring and core domains use a four-phase request and acknowledge,
each synchronized with two flops, with address, direction and data held
stable while the request is high. The core acts once on each rising edge of
its synchronized request, and only after it has seen the request low at least
once since its own reset ended, so a core reset never repeats an access. A
read of ``SPEC_DATA`` or ``SCORE_DATA`` may wait for its memory as described
below. If the request is withdrawn during such a read, the read finishes in
the core and is dropped, and no acknowledge is given. A withdrawn request
counts as finished only after the synchronized acknowledge has been low for
16 ring cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ``CORE_CMD`` while busy
     - refused (response error bit), no effect
   * - ``CORE_CMD`` while the core is in reset (``CORE_STATUS.ready`` 0)
     - refused (response error bit), ``CORE_STATUS.error`` set, busy stays 0,
       no request sent. The refusal is decided when the header arrives
   * - the core enters reset while busy
     - the access ends with ``CORE_STATUS.error`` set. A write may or may not
       have been performed. A read whose acknowledge had already reached the
       ring domain may instead complete with its correct data, because the
       core's read data register is not cleared by the core reset
   * - no acknowledge within 1,024 ring cycles (41 µs) of the request
     - the access ends with ``CORE_STATUS.error`` set. A write may already
       have been performed in the core. A read's data is dropped, and
       ``CORE_RDATA`` is unchanged
   * - after an error
     - busy clears once the core's acknowledge has been seen low for 16 ring
       cycles since it was last high, which is on the next ring edge when the
       core has not acknowledged. An acknowledge that arrives after the error
       restarts that count, and a ``CORE_CMD`` before it ends is refused with
       the error bit. ``busy`` stays 0 through a restarted count, so after an
       error the host retries a refused ``CORE_CMD``
   * - ``ring_rst_n`` during an access
     - see the reset table: busy clears at once, and new commands are
       refused until the mailbox has settled

A ``SPEC_DATA`` read waits at most one peak search. The longest search (a
512-bin window) makes 544 reads, 13.6 µs in mode N, well inside the
time-out. A ``SCORE_DATA`` read waits
only for the pending score writes, at most one cycle for each lane.

Core registers
==============

All core registers are 32 bits. Unknown addresses (0x17 and 0x20 to 0xFF) read
0 and ignore writes with no error. Writes to read-only registers are ignored
with no error. Result registers are written by the core alone and cleared
only by a core reset (``core_rst_n`` or ``clk_rst_n``). ``RESULT_RATE``,
``RESULT_PEAK`` and ``RESULT_SUM`` are written when a peak search passes,
``RESULT_CFG`` and ``RESULT_STEP`` when the configuration is done, and
``RESULT_CARRIER``, ``RESULT_SCORE`` and ``RESULT_NCO`` when a sweep ends,
locked or not. Between these points they keep their values.

.. list-table::
   :header-rows: 1
   :widths: 7 16 7 13 57

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] run (rising: start, 0: abort to idle), [2:1] roll-off (0: 0.20,
       1: 0.25, 2: 0.35, 3: 0.50), [3] repeat (restart from the first
       hypothesis after the last hypothesis or the sweep fails, instead of
       stopping)
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - [3:0] state (0 idle, 1 spectrum, 2 peak, 3 config, 4 sweep, 5 locked,
       6 failed, 7 hold), [6:4] hypothesis index, [8] rate found, [9]
       locked, [10] failed, [11] spectrum valid (an average has completed
       since reset), [12] scores valid (a sweep has completed)
   * - 0x02
     - ``AVG_FRAMES``
     - RW
     - 8
     - [7:0] frames per average, 0 taken as 1
   * - 0x03
     - ``PTM_THRESH``
     - RW
     - 48
     - [7:0] peak-to-mean threshold in sixteenths, against the mean of the 16 bins around the peak
   * - 0x04
     - ``HYP_RANGE``
     - RW
     - 0x7320
     - [2:0] first W, [6:4] last W, [10:8] first N, [14:12] last N
   * - 0x05
     - ``SWEEP_START``
     - RW
     - 0
     - [23:0] NCO word of step 0
   * - 0x06
     - ``SWEEP_STEP``
     - RW
     - 0x000400
     - [23:0] NCO word increment per step
   * - 0x07
     - ``LANE_STEP``
     - RW
     - 0x0100
     - [15:0] lane phase increment per symbol for one step
   * - 0x08
     - ``DWELL``
     - RW
     - 0x00200100
     - [15:0] ``DWELL_LEN`` (256), [31:16] ``DWELL_GAP`` (32)
   * - 0x09
     - ``LOCK_THRESH``
     - RW
     - 0x00001000
     - least best score for lock
   * - 0x0A
     - ``RESULT_RATE``
     - RO
     - 0
     - [8:0] peak bin, [18:16] hypothesis index, [27:24] log2 R as clamped
   * - 0x0B
     - ``RESULT_PEAK``
     - RO
     - 0
     - peak bin power
   * - 0x0C
     - ``RESULT_SUM``
     - RO
     - 0
     - window power sum, bits [40:9]
   * - 0x0D
     - ``RESULT_CFG``
     - RO
     - 0
     - [3:0] log2 D
   * - 0x0E
     - ``RESULT_STEP``
     - RO
     - 0
     - resampler step word sent
   * - 0x0F
     - ``RESULT_CARRIER``
     - RO
     - 0
     - [7:0] best step
   * - 0x10
     - ``RESULT_SCORE``
     - RO
     - 0
     - best score
   * - 0x11
     - ``RESULT_NCO``
     - RO
     - 0
     - [23:0] NCO word of the best step
   * - 0x12
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames transformed and averaged since ``run`` last rose, wrapping
   * - 0x13
     - ``SPEC_INDEX``
     - RW
     - 0
     - [8:0] bin read by ``SPEC_DATA``
   * - 0x14
     - ``SPEC_DATA``
     - RO
     -
     - held average bank at ``SPEC_INDEX``
   * - 0x15
     - ``SCORE_INDEX``
     - RW
     - 0
     - [7:0] step read by ``SCORE_DATA``
   * - 0x16
     - ``SCORE_DATA``
     - RO
     -
     - score table at ``SCORE_INDEX``
   * - 0x18 to 0x1F
     - ``HYP0`` to ``HYP7``
     - RW
     - see below
     - [3:0] log2 R (1 to 8), [12:4] ``bin_lo``, [24:16] ``bin_hi``

Bits not named read 0 (in ``HYP_RANGE``, bits 3, 7 and 11). The hypothesis
registers reset to
``log2R | 185 << 4 | 420 << 16``: ``HYP0`` 0x01A40B91 (R = 2), ``HYP1``
0x01A40B92 (R = 4), ``HYP2`` and ``HYP3`` 0x01A40B93 (R = 8), ``HYP4``
0x01A40B94, ``HYP5`` 0x01A40B95, ``HYP6`` 0x01A40B96 and ``HYP7``
0x01A40B97 (R = 16 to 128). ``HYP0`` to ``HYP2`` serve mode W and ``HYP3`` to
``HYP7`` mode N at the reset value of ``HYP_RANGE``.

The hypotheses of a range are walked upward modulo 8 from the first to the
last, so a first index above the last wraps from 7 to 0. A log2 R outside 1 to
8 is clamped when the hypothesis starts (0 is taken as 1, and values above 8
as 8), and log2 D, ``RESULT_RATE`` and the spectrum all follow the clamped
value. A window with ``bin_lo`` above ``bin_hi`` is empty, and its hypothesis
fails. A hypothesis also fails when a bin from floor(``bin_lo`` / 2) + 1 to
``bin_lo`` - 1 holds more than 4 times the window's peak (specification, Peak
search), so a line below ``bin_lo`` is found only by a hypothesis whose window
holds it. The host keeps log2 R + 8 - floor(log2 ``bin_lo``) ≤ 15 with
``bin_lo`` ≥ 1, so that log2 D fits ``RESULT_CFG``. Beyond that the link word
0x00 still carries the whole log2 D (up to 16) and ``RESULT_CFG`` its low 4
bits, and a peak at bin 0 gives a resampler step of 0xFFFFFFFF.

Acquisition control
-------------------

With ``CTRL.run`` at 1, the block walks the hypotheses of the live mode, sends
the configuration for the first that passes and sweeps the carrier. With
``run`` at 1, a quiet request in any state, including locked and failed, puts
the sequencer in hold (``STATUS`` state 7), while with ``run`` at 0 the
sequencer stays idle (state 0). Setting ``run`` while the ports are quiet also
gives state 7. When the quiet request ends acquisition restarts from the first
hypothesis of the live mode. Clearing ``run`` returns it to idle. The rate,
locked and failed bits of ``STATUS``, and with them ``lock_rate``,
``lock_locked`` and ``lock_failed``, are kept during hold and after ``run`` is
cleared, and are cleared at the next start. A restart with ``CTRL.repeat`` is
a start. With ``CTRL.repeat`` set, the failed bit is never set. An abort
(``run`` cleared, or quiet while searching) or a new sweep leaves the scores
already written in the score table.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - host write to a configuration register during acquisition
     - takes effect at the next point where the sequencer samples it: at the
       start of each walk (``HYP_RANGE``), at each hypothesis start
       (``AVG_FRAMES``, ``PTM_THRESH``, ``HYP0`` to ``HYP7``), at the
       configuration start (``CTRL`` roll-off) and at the sweep start
       (``SWEEP_START``, ``SWEEP_STEP``, ``LANE_STEP``, ``DWELL``,
       ``LOCK_THRESH``)
   * - host read of a status or result register while the core updates it
     - returns the whole old or the whole new value. Registers read one after
       another may come from different steps of the acquisition
   * - host write to a result or status register
     - ignored
   * - ``SPEC_DATA`` read during accumulation or a peak search
     - reads the held bank, so accumulation does not disturb it. The peak
       search has priority, and the read waits for its reads. It returns the
       last completed average, and after a bank swap the new one. A
       hypothesis start does not change the held bank, so the last average
       of an earlier hypothesis stays readable, and a read in flight at a
       hypothesis start completes. Before the first average (``STATUS`` bit
       11 = 0) the value is undefined
   * - ``SCORE_DATA`` read during a sweep
     - score writes have priority, and the read waits for a free cycle. It
       returns the current sweep's score if that step is done, otherwise the
       score last written there by an earlier or aborted sweep. Before the
       first sweep (``STATUS`` bit 12 = 0) the value is undefined
   * - ``CLK_SEL`` written during a switch
     - the write is kept as the requested value and the switch in progress
       finishes first. The last value written wins. Writing the live value
       back before ``sel_live`` has changed cancels the switch
   * - ``PORT_HOLD`` set or cleared during a switch
     - ports stay quiet until both the switch has completed and the hold is
       clear. Acquisition then restarts
   * - ``cfg_ready`` low when a quiet request arrives
     - the offered word stays offered until ``cfg_ready`` takes it. The quiet
       acknowledge, and with it a switch, waits for that transfer
   * - ``CTRL.run`` cleared with a word on offer
     - the word completes, and no further word is offered
   * - ``CORE_CMD`` against a running access
     - refused, as in the mailbox table
   * - ring request for this node and the core updating the same register
     - the mailbox access and the core's update happen on core edges, in
       either order. A write from the host to a configuration register is
       never overwritten by the core

Integration rules
=================

These rules bind the demodulator top and its host software:

- Both core clocks must run until a switch has completed (``CLK_STATUS`` bit
  1 low). A leg whose clock stops while its gate is open cannot close, so a
  switch away from a stopped clock never completes and the core clock stays
  stopped. This is a limit of the block. The host brings such a block back
  by writing ``CLK_SEL`` with the running clock and pulsing ``clk_rst_n``,
  provided that the stopped clock stopped low. A clock that stops high with
  its gate open holds the core clock high until it runs again.
- The live core clock may stop outside a switch. The core then holds its
  state, and a core access in progress ends at the mailbox time-out.
- The host sets ``PORT_HOLD`` before it switches the clock of any block,
  switches every block, waits until each shows its switch completed, and
  clears ``PORT_HOLD`` only after the last block has switched. The ports stay
  quiet, and acquisition restarts, only on that release. Without the hold,
  samples from a neighbour still on the old clock would enter a frame, or a
  configuration word could be counted as sent but missed by the demodulator.
- The demodulator must take an offered configuration word in finite time,
  because a switch waits for it.
- ``clk_rst_n`` can be asserted alone in mid-traffic at the demodulator's
  ports. It resets the core as well as the clock mux and sets ``PORT_HOLD``,
  so afterwards the host follows the recovery sequence above. Ring traffic
  needs no pause around it.
- A ring master never breaks a packet. One request at a time on the ring is
  not required, because responses travel in place.
- ``DWELL_GAP`` is programmed from the demodulator's delay, as given above.
- The soft-bus pins are in the neighbours' bit order: bit 0 is southmost on
  both the west and the east edge, at the same heights, on met3, with
  ``soft_in_valid`` and ``soft_out_valid`` northmost.
