===============================================
R15: signing run of releases 1.1, 1.2, 2.0, 2.1
===============================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 83bee92 with an empty build, on 15 cores,
from 23:18 to 01:25: 126 minutes. The three chains ran side by side, each with its own log (build/chains): release 1.1's
flow, its checks and then ECO 1's patch, route and checks at 8 threads, the 9.6 Gb/s grade's flow and checks at 7
threads, and derivative S's flow and checks at 8 threads. All three GDS were written after about 60 minutes, and
the three sign-off runs then took turns on the recording lock.

Verdicts
--------

::

    SIGNOFF PASS vireo_d2d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN vireo_d2d-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vireo_d2d-9g6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vireo_d2d-s: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Chain
     - Parts
     - Result
   * - releases 1.1 and 1.2
     - release 1.1's sign-off, targets, scan shift, reset simulation and hold classes with their faults; ECO 1's reset
       simulation, gate patch, plan fault, sign-off, equivalence stand-in with its fault, targets, scan shift and hold
       classes with their faults, changed paths
     - 22 passed, 1 failed: ``make eco1-signoff-run``, which is OPEN on its tool row and not PASS
   * - release 2.0
     - the grade's sign-off, targets, scan shift, reset simulation and hold classes, each with its fault cases
     - 9 passed, 0 failed
   * - release 2.1
     - S's sign-off, targets, scan shift, reset simulation and hold classes, each with its fault cases
     - 9 passed, 0 failed

The run printed ``40 passed, 1 failed``: 40 of its 41 parts passed, and the one failure is ECO 1's open equiv item,
as in R11 and R13.

ECO 1's equiv check, run again with signoff 1.6d, leaves the same 83 registers undecided (its points.txt lists 83
lines), so its tool row stays in signoff/pending.

Releases 1.1, 1.2 and 2.0
-------------------------

The figures that the sign-off runs of releases 1.1, 1.2 and 2.0 printed are equal, figure for figure, to those of
R13 (and release 1.1's to R9's), and runs/signoff.csv gained rows for vireo_d2d-s alone. Release 1.1's ORFS stage
hashes equal R13's at every stage. Release 2.0's equal R13's from 1_synth (fa56acfe) to 4_1_cts (dcd2f205), and
from 5_1_grt on they differ (5_1_grt a49cf2e9 against 95f620e5, 6_1_fill d5a7364c against 32ab26b2), as does ECO 1's
final database (6_1_fill afcdd1f3 against 00c1a1f2). We compared what release 2.0's files hold:

* the 5_1_grt logs of both runs are equal line for line, apart from paths, times and the hash;
* at 5_1_grt, every instance's name, cell, place and orientation (55,586 instances with taps and fill) and every
  net's route guides (52,844 nets) are equal, from a dump of each database;
* the final DEF and the final netlist are byte for byte R13's, and the GDS equals R13's by KLayout's layout
  comparison (the files differ in the GDS header's date).

What else differs inside the database files was not found. Review row R33 asks for equal stage hashes, so that
row's bar is met only up to the tree; the databases that sign-off reads give the same design and figures.

The diff of flow/ from release 2.0 (8c33f62) to this run's commit adds S's own files (config_s.mk, s.mk,
s_views.mk and the eight ``*_s.tcl`` hooks) and the rules in flow/flow.mk that select them. Two shared files changed
besides: flow/config.mk gained a comment on -noabc and no setting, and flow/scripts/path_classes.tcl, which no
flow stage runs, reads the SPEF before the SDC. Every other shared script is as release 2.0 built it.

Derivative S
------------

S's sources in this run's build are release 2.0's file for file (equal SHA-256 under build/s/eco1/src and
build/9g6/eco1/src), and the two design descriptions differ only in the folder of each file and in the flow
configuration they name (review row R31). S's synthesis gives release 2.0's netlist (1_synth fa56acfe), and its
placement is run S2's, with the same database hash (3_5_place_dp 994daffc). The tree step moved the buffers of the two register files that run S2 left far
from their clocks::

    Register file clock buffer u_tx_staging.bank\[1\].memory.u_macro_clock_buffer moved 28.4 um to its pins at (11.9, 93.2)
    Register file clock buffer u_tx_staging.bank\[0\].memory.u_macro_clock_buffer moved 34.0 um to its pins at (11.4, 93.2)

The Vt-swap repair after routing gave setup +8.4 ps at SS. Sign-off's figures: setup +8.4 ps in func at SS, hold
+2.9 ps at FF, power 155.67 mW (release 2.0: 156.24), IR drop 2.59% on VDD and 2.66% on VSS (18.6 mV), 48,057
cells after synthesis, 7,537 um2 of standard cells, core_clk's 1,307 port registers within 27.2 ps of their mean at
SS and 20.5 ps at FF against 41.7, and the frozen port list equal to release 2.0's. fab_tx_ready had +77.9 ps of
setup and fab_rx_valid +216.2 ps, the latter from the core reset synchronizer at the inner corner (review row R32).

The project's checks of S (``make s-signoff-s``, 9 passed, 0 failed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - targets
     - core_clk 335.4 ps and 58.5 ps at SS (bank 2's write clock the latest, registers alone 48.8 ps), cfg_clk
       288.0 and 3.9 ps, 20.7 ps before core_clk's mean; rx_clk 160.8 and 171.8 ps, capture spreads 18.1 and 11.5 ps
       with the latest capture flop at 134.7 ps; TX skew 55.7 to 60.9 ps at SS and 30.9 to 38.9 ps at FF; strobe
       lag 43.1 to 46.5 ps at SS and 21.1 to 29.8 ps at FF (warned, as in release 2.0); SLVT 6.2% of 51,824 cells;
       utilization 55.4%; the pin timing table
   * - targets-fault
     - 37 cases, 0 missed
   * - scan-sim, scan-sim-fault
     - 16 chains pass; 3 faults caught
   * - reset-sim, reset-sim-fault
     - 18 control outputs known; 2 faults caught
   * - hold-classes, hold-classes-fault
     - 1,632 buffers and 163.03 um2, within 2,313 and 168.6 (register files' inputs 316, fabric inputs 1,066,
       core to core 140); 2 faults caught

S's path classes at SS in func mode on this run's final database (6_final with the flow's SPEF):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Worst path (cells, span)
   * - RX deskew
     - +8.4
     - the unpacker's position[1] to slice 1's head_data[8] (14, 58 um)
   * - packer
     - +10.4
     - residue_count[0] to stage_words[243] (10, 12 um)
   * - unpacker header parse
     - +17.8
     - position[1] to beat_expected[11] (15, 12 um)
   * - CRC
     - +32.6
     - write_data[398] to crc1_flit_crc[59] (10, 69 um)
   * - input ports
     - +36.8
     - s_axi_awaddr[6] to cfg_regs.link_enable (8, 39 um)
   * - credit check to the eight banks' read enable
     - +71.5
     - residue[3] to bank[0]'s ren_in (102 um)
   * - output ports
     - +69.1
     - tx2_data[2] (3, 3 um)

RX deskew limits S's routed setup slack, as it limits release 2.0's (record R12), at the same +8.4 ps that sign-off
gives.

Views of S
----------

``make s-views VIEW_THREADS=2`` on this run's build, in the same checkout after the run, built S's views, renamed
all 16 to the cell vireo_d2d_s and read them back::

    READ gds ok top cell vireo_d2d_s, 195.75 x 140.4 um, 201 cells, 45 layers
    READ lef ok macro vireo_d2d_s 195.75 x 140.4 um, 1710 pins (left/M4 145, notch_bottom/M5 266, notch_left/M4 523, bottom/M5 774), ...
    READ netlist ok vireo_d2d_s linked, 51836 instances, 53333 nets, 1708 ports
    MODEL SS ok 4948 values over 9 port classes, no credit above 1 ps
    MODEL TT ok 4948 values over 9 port classes, no credit above 1 ps
    MODEL FF ok 4948 values over 9 port classes, no credit above 1 ps

Their fault cases: ``make s-views-read-fault`` 19 caught, ``make s-views-compare-fault`` 3 and ``make
s-views-rename-fault`` 7. Five of S's read-back cases had been written on run S1's views with the pins' coordinates
and byte offsets of that layout, and failed on these views (a pin case left the LEF unchanged, a Liberty cut ended
in another error). They now find a pin by its name and cut the files at a line, and one case, a Liberty file cut
where OpenSTA crashes, was dropped since no line cut reproduces it.

The pin timing table of S in the interface document is this run's (``make s-targets``, build/s/targets/out).

Release 2.1
-----------

Release 2.1 is commit a3b12f0, which records this run's figures. On a clean checkout of it reading this run's
build::

    signoff run signoff/vireo_d2d_s.toml --release   SIGNOFF PASS vireo_d2d-s: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check passed 22 of 22 figures. The CI test (``.ci/run`` with an empty HOME) on a clean checkout of the
same commit gave ``21 passed, 0 failed`` in 18.5 minutes, with the release run beside it on the machine.
