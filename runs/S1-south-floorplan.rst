=====================================================
S1: derivative S, first floorplan and first full pass
=====================================================

This record covers the first implementation of derivative S (release 2.1), the south-edge link at 9.6 Gb/s, in the
working build of commit de55668 at 4 threads (synthesis to placement) and 8 threads (tree to GDS): its sources and
synthesis, the first floorplan of the plan, the path classes at each stage, sign-off, the project's checks and the
renamed views. The floorplan placed and routed with timing met, but the project's tree target failed at the staging
row, which run S2 moved.

Sources and synthesis
---------------------

``make s-sources`` writes release 2.0's sources by the same rule (ECO 1's patched copy, scripts/grade_sources.sh)
into build/s. Every file under build/s/eco1/src has the same SHA-256 as under build/9g6/eco1/src, and the design
description differs only in the folder of each file and in the flow configuration it names (flow/config_s.mk).
S needs no patch of its own (review row R31).

S's synthesis netlist equals release 2.0's. The two 1_2_yosys.v files (this build and R14's) are identical apart
from their ``(* src`` attribute lines, and the flow prints the same database hash as in record R13::

    1_synth                           16            777 fa56acfeb82158a37fda

Floorplan
---------

The outline is the plan's: a box of 195.75 x 140.4 um with the notch of 88.29 x 77.76 um at the northeast corner.
The first floorplan followed the plan's table, with the staging row flush with the north core edge::

    Macro u_tx_staging.bank\[0\].memory.u_macro              MY  at (1.080, 105.696)
    Macro u_tx_staging.bank\[1\].memory.u_macro              R0  at (15.545, 105.696)
    ...
    Staging row: channels of 6.105 um, 14.000 um left to the notch's keep-out
    RX pairs from x 133.230 um, 10.824 um above the core's south edge, strip of 16.056 um above
    Placed 774 pins on M5, south side at 0.000 um, 1.080 to 194.670 um
    Placed 523 pins on M4, east side at 107.460 um, 62.640 to 139.320 um
    Placed 266 pins on M5, north side at 62.640 um, 107.460 to 194.670 um
    Placed 111 pins on M4, west side at 0.000 um, 1.080 to 61.560 um
    Placed 34 pins on M4, west side at 0.000 um, 61.560 to 103.696 um

The west leg is 107.46 um wide, so the plan's face-to-face pairs leave four channels of 6.105 um once the row stops
14 um short of the notch. On this kit every row segment in such a channel still gets its taps (two in each of the
124 rows of 2.052 um), and the floorplan check now holds S's channels to 6 um with every macro 14 um from the
notch's keep-out (review row R36). The first check of this database failed those 20 lines under the east block's
14 um rule, which the plan's channels cannot meet.

Placement
---------

Placement's global route estimate had no overflow on any layer (25.2% used at global route). The region table of
the placed design (scripts/region_areas.tcl, boxes in the specification):

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Cells (um2)
     - Macros (um2)
     - Local density
   * - west leg, along the notch
     - 2,837
     - 1,321
     - 0
     - 47%
   * - west leg, staging row
     - 3,206
     - 72
     - 2,247
     - 8%
   * - west leg, west edge
     - 2,313
     - 916
     - 0
     - 40%
   * - corner
     - 6,731
     - 2,865
     - 0
     - 43%
   * - long leg, west two thirds
     - 1,443
     - 775
     - 0
     - 54%
   * - long leg, east third
     - 4,087
     - 1,063
     - 1,124
     - 36%

``make s-path-classes`` at each stage (slack in ps at SS in func mode, placement estimates up to global route and
the flow's extracted SPEF at 6_final):

.. list-table::
   :header-rows: 1

   * - Class
     - 3_place
     - 4_cts
     - 5_1_grt
     - 6_final
     - Worst path at 6_final (cells, span)
   * - credit check to the eight banks' read enable
     - +41.6
     - +27.4
     - +43.3
     - +58.5
     - row_width[0] to bank[5]'s ren_in (129 um)
   * - CRC
     - +46.8
     - +2.8
     - +21.7
     - +7.1
     - write_data[48] to crc1_flit_crc[15] (11, 47 um)
   * - RX deskew
     - +45.8
     - +19.1
     - +34.5
     - +8.4
     - the unpacker's position[1] to slice 1's head_data[18] (13, 40 um)
   * - unpacker header parse
     - +39.5
     - +10.1
     - +42.1
     - +20.0
     - position[1] to beat_expected[3] (15, 18 um)
   * - packer
     - +68.8
     - +38.3
     - +57.4
     - +21.0
     - the credit check's row_width[0] to residue_words[480] (9, 51 um)
   * - input ports
     - +86.1
     - +1.4
     - +21.3
     - +16.1
     - s_axi_wvalid to cfg_regs.credit_limit[4] (10, 36 um)
   * - output ports
     - -77.3
     - +70.2
     - +70.2
     - +70.2
     - tx0_data[13] (3, 3 um)

The TX output ports read negative at placement because their ideal strobe has no chains yet, as in release 2.0.
Every other class was at least +39.5 ps at placement, and the credit check with the read enable of all eight banks
kept its one cycle (review row R36). CRC limits the routed setup slack, as sign-off's +7.1 ps.

The first tree run stopped::

    [ERROR FLW-0960] No clock root cell core_clock_root_buffer.

insert_buffer had added a number to the root buffer's name, so clock_plan_s.tcl now finds the buffer by the name's
start, as clock_finish.tcl does.

Routing and sign-off
--------------------

The Vt-swap repair after routing found one setup endpoint below its 5 ps margin and made one swap::

    Before repair (5_3_fillcell.odb, hold margin 3 ps, setup margin 5 ps)
      worst setup slack, slow (ps)               1.31
      worst hold slack, fast (ps)                5.89
    After repair
      worst setup slack, slow (ps)               7.08

``make s-signoff-s`` gave ``SIGNOFF FAIL vireo_d2d-s (not signed off): 29 passed; failed: record``: every check
passed (frozen ports against release 2.0's final database among them) but the record, since runs/signoff.csv has
no row for vireo_d2d-s until a run with --record. Setup +7.1 ps at SS, hold +5.9 ps at FF, power 156.02 mW, 48,057
cells after synthesis, 51,733 routed. fab_tx_ready had +145.7 ps of setup and fab_rx_valid +247.9 ps, with the core
reset synchronizer placed 55 um from their pins.

The project's checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - targets
     - failed: ``core_clk SS: insertion 352.6 ps (u_tx_staging.bank[0].memory.u_macro/rclk), earliest 260.8, skew
       91.8 (registers alone 35.5)``, against 350 and 80 ps; every other target passed (rx_clk 153.6 and 153.3 ps,
       capture spread 16.4 and 21.2 ps, TX skew 54.3 to 61.0 ps at SS and 28.1 to 35.8 at FF, SLVT 6.1%,
       utilization 55.3%)
   * - targets-fault
     - 37 cases, 0 missed
   * - scan-sim, scan-sim-fault
     - 16 chains, 871 shifts pass; 3 faults caught
   * - reset-sim, reset-sim-fault
     - 18 control outputs known; 2 faults caught
   * - hold-classes
     - failed: 1,899 buffers (at most 2,313) but 180.78 um2 (at most 168.6), of which 734 buffers on the register
       files' inputs (release 2.0: 370) and 971 on the fabric inputs (697)
   * - views (renamed to vireo_d2d_s)
     - 16 views renamed and read back; the models agree with the flat block at SS, TT and FF (4,948 values, no
       credit above 1 ps)

Diagnosis
---------

The register files' clock pins lie near the macro's north edge (y 31.7 um of 33.6). In the east block the staging
row runs along the south edge and those pins face the logic. With S's row flush with the north core edge they face
the edge instead, the nearest register leaf was 49 um from bank 0's pins and 43 um from bank 1's, and the buffer
that clock_finish.tcl puts at that leaf drove a 49 um wire into two 25 fF pins::

    Macro clock u_tx_staging.bank\[0\].memory.u_macro/rclk on u_tx_staging.bank\[0\].memory.u_macro_clock, 49.3 um from its driver

Bank 0's read clock came 56 ps after the latest register, which failed insertion and skew. The late macro clocks
also ask for more hold padding on the register files' inputs, which doubled that class and took the hold-buffer
area over its bound. The macros cannot turn or flip to bring the pins south, since the plan allows N and MY only.

Run S2 moves the row to the south end of the west leg, just north of the south leg, so that the clock pins face the
frame builder and the read data's channels open south towards the packer, and moves the scan pins above the row.
It also places the reset synchronizers beside the pins they serve (review row R32), which S1 left to the placer:
the core synchronizer sat at (80, 35) and the RX synchronizers 40 and 70 um from their rx_clk pins.
