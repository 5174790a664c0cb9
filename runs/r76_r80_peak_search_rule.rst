=======================================================
R76 to R80: the peak search's line among its neighbours
=======================================================

Cause
-----

At roll-offs 0.2 and 0.25 the search of 3.2 reported a rate whose line lies
high in its window at the window's lower edge. 2 MBd on ``clk_n`` passed
``HYP3`` at bins 185 to 260 on the search bench (seeds 2, 5 and 9 at 0.2,
2, 5 and 7 at 0.25), so the link sent log2 D 4 and a step near 0x58160581.
The search took the window's largest bin as the line. The envelope's
continuous spectrum falls with frequency, and near ``bin_lo`` it outgrows a
line that the CIC droop lowers (-9.5 dB at bin 410 of ``HYP3``). The same
continuum raised the window mean, so the line itself held only 1.7 to 2.3
times the mean against the peak-to-mean bar of 3.

Rule
----

A line holds its power in one bin or two, so the search now takes the bin
that stands out most from the bins four away, and tests it against the mean
of the 16 bins two to nine away (specification, Peak search). The choice
came from averages of the floating-point model (``scripts/skirt_margin.py``
and 2,496 further cases of the same model) and from 144 held averages of
``HYP3`` that the RTL wrote for lines at bins 378 to 410, read back by a
variant of the search bench that runs ``HYP3`` alone (not committed).

.. list-table::
   :header-rows: 1

   * - neighbours, factor
     - wrong outcomes (2,640 cases)
     - line over factor x neighbour
     - lower bin over the line (at most 4)
   * - two away, 4
     - 3 (a half-bin line at 405.5 and a lower spike)
     - 1.44
     - 2.76
   * - three away, 6
     - 0
     - 1.10
     - 0.00
   * - four away, 4
     - 0
     - 2.15
     - 3.72
   * - four away, 6 (taken)
     - 0
     - 1.43
     - 1.47

With neighbours two away the RTL failed the bench run ``upper_406_r20``: the
line at 405.5 splits into 67 and 65, the bins two away hold a fifth of that,
and a continuum bin of 277 stood out in the lower range, above 4 x 67. The
model run R76 of the committed script gives 1,184 cases without a wrong
outcome::

    smallest excess of a line over the largest other excess: 21.20
    smallest line over 6 times its larger neighbour four away: 1.43
    smallest 256 * peak over PTM_THRESH * reference: 4.03
    largest lower bin that stands out, over the peak of a line inside: 0.15
    smallest lower bin that stands out over 4 * peak, for a line below: 71.42
    wrong outcomes: 0 of 1184

Outline
-------

The outline's starting utilization must stay within 46.5%. Synthesis area
moved by several thousand µm² between texts of nearly the same logic (R77):

.. list-table::
   :header-rows: 1

   * - RTL
     - effort
     - area (µm², SRAMs included)
     - floorplan
   * - 3.2
     - medium
     - 2,273,557
     - 46.45%
   * - two away, 4
     - medium
     - 2,278,142
     - 46.57% (before the readback register went)
   * - four away, 6, judged in the cycle of the right bin
     - high
     - 2,278,491
     - 46.56% (R79)
   * - four away, 6, neighbour maximum registered
     - medium
     - 2,276,280
     - not placed
   * - four away, 6, neighbour maximum registered
     - high
     - 2,269,097
     - 46.37% (R80)

Registering the neighbour maximum takes the compare and the multiplexer out
of the judge's path and removes the sizing it caused. The search's output
registers, which copied its own registers, and the readback data register
went as well. Synthesis now runs at high effort (tools/README.rst).

Layouts
-------

R78 (two away, high effort) reached the finish stage at +0.570 ns (func_w,
ss) after the clock tree stage's search for the ring reset's bypass mux had
been mended: the placement repair had split that net into two buffers, and
the search followed one. R79 stopped at the finish stage on a soft-bus run
at 0.425 ns against its 0.42 ns bound. R80 is main's layout (commit
136d07e). Its flow timing is +0.793 ns setup (func_w, ss) and +0.077 ns hold
(ff), with no router or antenna violation, and sign-off's power, electrical,
slack and clocks checks passed on it (--only, 4 of 4)::

    PASS  electrical   28 of 28 items passed
    PASS  slack        72 of 72 items passed
    PASS  power        7 of 7 items passed
    PASS  clocks       30 of 30 items passed
    figures: power_mw=107.61 period_ns=10.582 setup_slack_ns=0.99147 hold_slack_ns=0.079775

Not run on R80: the whole sign-off, the release run, the record, and the
own checks on the layout (tree measurement, clock-net check, switch tests,
gating, scan shift, gate activity). The views of R80 were being written
when this record was made.
