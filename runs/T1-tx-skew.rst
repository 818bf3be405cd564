==========================================
T1: TX output skew with OCV, and its parts
==========================================

Trees of releases 2.0 and 2.1 rebuilt from commit 72041aa (``make 9g6-cts``, ``make s-cts``), measured with
placement estimates by the new TX part of scripts/targets/measure_targets.tcl at commit 72041aa plus the working
changes of the measure. The measure takes every edge of the 128 data bits and the strobe, early and late, and
credits each pair of edges with the pessimism of the clock path that both take. Its figure equals the one that the
pin timing table's hold margin gives (T/2 - 60 ps - 10 ps - hold margin) to 0.1 ps on all 16 slices and corners,
so the timer's own reconvergence credit and ours agree.

.. list-table:: Slow corner, 4_cts databases, placement estimates
   :header-rows: 1

   * - Slice
     - 2.0 skew with OCV (ps)
     - 2.0 strobe lag, late (ps)
     - 2.0 data bits, late spread (ps)
     - S skew with OCV (ps)
     - S strobe lag (ps)
     - S data bits (ps)
   * - TX0
     - 79.5
     - 45.8
     - 9.9
     - 79.0
     - 47.4
     - 7.8
   * - TX1
     - 77.3
     - 45.7
     - 7.6
     - 79.9
     - 45.4
     - 10.9
   * - TX2
     - 81.0
     - 46.3
     - 10.7
     - 82.3
     - 44.5
     - 14.1
   * - TX3
     - 81.2
     - 45.9
     - 11.7
     - 78.6
     - 42.8
     - 12.1

At FF every slice is at 42 to 49 ps. The routed figures of R13 and R15 are about 2 ps above these.

The skew is the strobe's late rising edge against the earliest data bit's early edge, less the credit at the
slice's clock branch (30 to 33 ps at SS). It splits into the strobe lag after the latest bit (the plan's 40 to
50 ps, set to 45 ps), the late spread of the data bits (8 to 14 ps) and the rest of one bit's early-to-late window
below the credited point (about 25 ps: OCV on about 350 ps of path below the branch on both sides, and the
difference of its rise and fall). Within a slice the bits' clock leaves differ by up to 5 ps, and the rest of the
data spread lies within leaves.

The cells between a TX flop and its pin swap Vt with these changes in the bit's late arrival at SS (8 bits each):

.. list-table::
   :header-rows: 1

   * - Cell
     - To the faster flavour (ps)
     - To the slower flavour (ps)
   * - port buffer BUFx2, from L
     - -5.7 to -6.9
     - +6.9 to +8.3
   * - flop SDFHx1, from L
     - -15.7 to -17.2
     - +27.0 to +28.5
   * - inverter INVx3, from L
     - -4.0 to -7.2
     - -2.5 to +1.0

The inverter's change depends on the port buffer's input slew, so it is no use for trimming. Drawing each slice's
bits into the narrowest band that one port buffer or flop swap reaches (the ECO stage's new TX data step, applied
here to the tree databases in a scratch session) left the data bits' late spread at 6.7 to 9.4 ps, and with the
strobe then trimmed to a lag of 42.5 ps the skew would be 71.9 to 75.5 ps. The strobe lag's trim moves in steps of
about 5 ps, so a lag of 40 to 45 ps gives up to about 78 ps. Changes taken into the flow:

- scripts/targets/measure_targets.tcl and check_targets.tcl: the skew with OCV as above; the strobe lag and the
  data bits' late spread stay as plan figures.
- flow/config.mk: TX_STROBE_LAG = 42.5, the low side of the plan's window (clock_finish.tcl and eco.tcl).
- flow/scripts/eco.tcl: the TX data step before the strobe trim, on the extracted routing.

Trial on the routed database
----------------------------

Release 2.0's database rebuilt from 72041aa to 5_3_fillcell, with the new ECO stage run on it (``make GRADE=9g6
do-eco`` with this commit's eco.tcl, strobe_measure.tcl and config.mk) and measured on the ECO's extraction:

.. list-table:: Slow corner, before and after the ECO stage
   :header-rows: 1

   * - Slice
     - Skew before (ps)
     - Skew after (ps)
     - Strobe lag after (ps)
     - Skew at FF after (ps)
   * - TX0
     - 81.3
     - 74.1
     - 44.8
     - 41.9
   * - TX1
     - 79.2
     - 72.4
     - 42.4
     - 40.6
   * - TX2
     - 82.9
     - 72.7
     - 43.6
     - 45.9
   * - TX3
     - 75.3
     - 73.1
     - 43.7
     - 44.5

The stage made 184 data swaps in two rounds and 8 strobe swaps. Its first version trimmed only the strobe's chain
buffers, which were all SLVT in TX2 after the data step had drawn in its latest bits, and left that lag at 48.2 ps
(skew 77.3 ps); the strobe's port buffer is now the last trim candidate. 82.9 ps before the stage is the figure of
R13's database, so the rebuilt database repeats it.
