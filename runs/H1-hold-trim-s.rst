=====================================================
H1: derivative S's hold-buffer area and the hold trim
=====================================================

Release 2.3's hold buffers took 170.59 µm² in run R16, over the project's bound of 168.6 µm² (release 1.1's, half
of run R7's area); release 2.1 held 163.03 µm² on the same floorplan in run R15, and run S2 166.07 µm². This record
gives the cause, read on R16's databases of S, and the one attempt, tried in a working build and then decided by
the signing run R17.

Cause
-----

R16's final hold classes of S (``make s-hold-classes``)::

    class                   buffers   area um2  endpoints  shared
    register file inputs        367      34.88        485     148
    fabric inputs              1074     109.18       9001       0
    scan shift                   87       7.61         85       0
    cfg to core                  19       1.68         50       0
    core to core                167      17.04        167       0
    other                         2       0.20          3       0
    total                      1716     170.59

Against R15 (register file inputs 316, fabric inputs 1,066, core to core 140), 84 buffers more, spread over three
classes, with no class of its own behind the rise. Every hold buffer was HB4xp67 (1,612, placed by the tree's
repair) or HB1xp67 (104, by global route's), so the area is about 0.102 µm² for each buffer of the tree.

Each fab_tx_data bit runs from its port through the port buffer to one frame builder register, write_data[b], and
R16 gave each bit two HB4xp67, one on each side of the port buffer. Timed on R16's final database with sign-off's
extracted parasitics, one corner a session, func mode (fab_tx_data[5], [100] and [300]):

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference register's clock (ps)
     - Capturing register's clock (ps)
     - Two HB4xp67 (ps)
     - Hold slack (ps)
   * - FF
     - 187.2 (early)
     - 213.8 to 223.9 (late)
     - 72 to 81
     - +50.2 to +65.7
   * - SS
     - 266.2 (early)
     - 306.6 (late)
     - 146
     - +132.9

The port delays count from the register nearest core_clk's mean arrival, and the tree reaches these registers, on
the west leg beside the fabric ports, 27 to 40 ps after it. With the hold uncertainty of 10 ps, one HB4xp67 (37 to
43 ps at FF) would leave about +17 ps at FF. At the tree stage, with placement estimates and both corners loaded,
the same bit missed by 31.0 ps at FF and 34.6 ps at SS against core_clk, and by 49.8 ps at SS against scan_clk,
whose reference register is 57 ps ahead of these registers. Hold repair pads with HB4xp67 alone (hold_cells.tcl):
one left the FF miss a few ps short of the 10 ps margin, so each bit got a second whole cell, about 40 ps more than
the margin needed. The rise of 84 buffers from R15, over the register file inputs, the fabric inputs and core to
core, was not traced path by path; R16 differs from R15 in the repaired RTL and in the resets' shift-mode delays.
The area lies in whole HB4xp67 cells on paths that need less, and that is what the attempt takes back.

Attempt: the hold trim
----------------------

flow/scripts/hold_trim.tcl, run last in S's clock_finish_s.tcl: each HB4xp67 is tried as HB1xp67, HB2xp67 and
HB3xp67 in that order, and the first is kept with which the buffer's pins keep the 10 ps margin at both corners, and
no cell on the net that feeds it falls below the margin (or its own slack before) at hold, or below zero (or its
own slack before) at setup. The east releases' flow is unchanged.

On R16's tree database of S (4_1_cts.odb) in a session like the tree stage's (both corners, placement estimates,
the flow's constraints): 1,148 of 1,612 made smaller, 42.43 µm² less, in 31 s. Read again in a new session, the
worst hold (+12.0 ps at SS, +9.7 ps at FF) and the 5 endpoints below the margin were unchanged, and setup went from
+0.03 to +0.46 ps. Within the trimming session the timer's incremental figures read lower (-4.3 ps) than the new
session; the decisions rest on those lower figures, so they err on the side of keeping the larger cell.

Working build of commit 0567224 (S's stages from the tree on, R16's placement, which the change does not touch):

* Tree: ``Hold trim: 1113 of 1612 HB4xp67 made smaller (774 HB1xp67, 154 HB3xp67, 185 HB2xp67), 41.49 um2 less``.
* Global route added 187 HB1xp67 (10.91 µm²), 82 of them on fabric inputs that the trim had left at the margin.
* The ECO stage: setup +5.13 ps, hold +3.36 ps at FF after 8 hold swaps, strobe lags 40.8 to 44.8 ps at SS.
* Final hold classes: 1,799 buffers and 133.93 µm² (bounds 2,313 and 168.6):

::

    class                   buffers   area um2  endpoints  shared
    register file inputs        377      25.46        481     158
    fabric inputs              1146      91.17       9001       0
    scan shift                   86       5.50         83       0
    cfg to core                  21       1.44         41       0
    core to core                167      10.18        167       0
    other                         2       0.19          3       0
    total                      1799     133.93

* ``make s-targets`` on the working build: 0 failed. core_clk insertion 344.3 ps and skew 69.7 ps at SS; TX
  skew with OCV 70.0 to 76.6 ps at SS and 41.3 to 42.8 ps at FF; strobe lags at FF 22.8 to 24.5 ps (the known
  warning).

The signing run R17 builds S from synthesis with the same scripts; its figures are in record R17.
