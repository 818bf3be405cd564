======================================================================
S2: derivative S with the staging row at the south end of the west leg
======================================================================

This record covers S's second floorplan, in a working build of commit 2c0900e at 4 and 8 threads, from synthesis to
sign-off, the project's checks and the renamed views. It fixed what run S1 missed at the staging row, and left one
target short, which the commit after it (e0a41ea) addresses.

Changes against S1
------------------

Three changes, each from S1's reports:

* The staging row moved from the north core edge to the south end of the west leg, with its macros' bottom edge on
  the first M4 track above the notch's keep-out height (y = 61.584 um). The register files' clock pins lie near
  their north edge, so they now face the frame builder, and the read data's channels open south towards the packer
  in the corner. The row keeps its four face-to-face pairs, its channels of 6.105 um and its 14 um to the notch.
* The scan pins moved above the row (y = 97.2 to 139.3 um), and the AXI, clock and reset pins stop 1 um below it.
* The reset synchronizers are placed before detailed placement beside the pins they serve
  (flow/scripts/synchronizer_place_s.tcl, review row R32)::

      u_core_reset_sync at (102.38, 60.06)
      u_rx0_reset_sync at (147.32, 2.08)
      u_rx1_reset_sync at (179.62, 2.08)
      u_cfg_reset_sync at (3.08, 60.01)

Placement
---------

Global route had no overflow on any layer (23.7% of the resources used). The region table of the placed design:

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Cells (um2)
     - Macros (um2)
     - Local density
   * - west leg, north of the row (0 95.18 107.46 140.40)
     - 4,859
     - 1,655
     - 0
     - 34%
   * - west leg, staging row (0 61.58 92.38 95.18)
     - 3,104
     - 92
     - 2,247
     - 11%
   * - west leg, beside the row (92.38 61.58 107.46 95.18)
     - 507
     - 254
     - 0
     - 50%
   * - corner (0 0 107.46 61.58)
     - 6,618
     - 3,035
     - 0
     - 46%
   * - long leg, west two thirds (107.46 0 130.50 62.64)
     - 1,443
     - 774
     - 0
     - 54%
   * - long leg, east third (130.50 0 195.75 62.64)
     - 4,087
     - 1,229
     - 1,124
     - 41%

The frame builder now lies north of the row (1,895 flops) and beside it along the notch (246), the staging read
register under the row in the corner (449 flops), and the packer in the corner (1,739).

Path classes at SS in func mode (``make s-path-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - 3_place
     - 4_cts
     - 5_1_grt
     - 6_final
     - Worst path at 6_final (cells, span)
   * - credit check to the eight banks' read enable
     - +90.4
     - +85.9
     - +88.2
     - +74.4
     - residue[3] to bank[3]'s ren_in (65 um)
   * - RX deskew
     - +22.2
     - +1.0
     - +35.9
     - +8.2
     - the unpacker's position[1] to slice 1's head_data[8] (14, 58 um)
   * - packer
     - +52.7
     - +32.0
     - +55.5
     - +16.1
     - the credit check's row_width[0] to residue_words[166] (9, 51 um)
   * - unpacker header parse
     - +50.1
     - +15.1
     - +34.7
     - +20.5
     - position[1] to beat_expected[11] (15, 12 um)
   * - CRC
     - +74.8
     - +39.1
     - +39.1
     - +24.0
     - queue_read_pointer[0] to header_crc[8] (12, 24 um)
   * - input ports
     - over +100
     - +6.2
     - +31.5
     - +33.8
     - s_axi_awaddr[6] to cfg_regs.link_enable (8, 39 um)
   * - output ports
     - -54.0
     - +68.6
     - +68.6
     - +69.2
     - tx2_data[2] (3, 3 um)

With the row next to the corner the credit check's one-cycle path to the eight read enables gained about 49 ps at
placement against S1 (review row R36), and RX deskew limits the routed setup slack.

Routing and sign-off
--------------------

::

    Before repair (5_3_fillcell.odb, hold margin 3 ps, setup margin 5 ps)
      worst setup slack, slow (ps)               8.24
      worst hold slack, fast (ps)                1.08
      hold endpoints below margin                   4
    After repair
      worst hold slack, fast (ps)                4.20
      Vt swaps                                      5

``make s-signoff-s`` gave ``SIGNOFF FAIL vireo_d2d-s (not signed off): 29 passed; failed: record``, the record
failing only because runs/signoff.csv has no row for vireo_d2d-s yet. Setup +8.2 ps at SS, hold +3.7 ps at FF,
power 155.69 mW, 48,057 cells after synthesis. fab_tx_ready had +78.0 ps of setup and fab_rx_valid +212.9 ps, the
latter from the core reset synchronizer at the inner corner (review row R32).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - targets
     - failed: ``core_clk SS: insertion 359.2 ps (u_tx_staging.bank[0].memory.u_macro/wclk), earliest 276.8, skew
       82.4 (registers alone 48.7)``, against 350 and 80 ps. Every other target passed: cfg_clk 288.0 ps and 4.2 ps,
       rx_clk 159.9 and 171.4 ps with capture spreads of 19.2 and 11.4 ps (latest capture flop 134.9 ps, within
       the 140 ps kept for capture hold), TX skew 55.1 to 61.0 ps at SS and 30.9 to 37.5 ps at FF, SLVT 6.2%,
       utilization 55.4%
   * - targets-fault
     - 37 cases, 0 missed
   * - scan-sim, scan-sim-fault
     - 16 chains, 871 shifts pass; 3 faults caught
   * - reset-sim, reset-sim-fault
     - 18 control outputs known; 2 faults caught
   * - hold-classes, hold-classes-fault
     - 1,684 buffers and 166.07 um2, within 2,313 and 168.6; the register files' inputs took 367 buffers (S1: 734),
       the fabric inputs 1,066 (release 2.0: 697); 2 faults caught
   * - views (renamed to vireo_d2d_s)
     - every view read back; the models agree with the flat block at SS, TT and FF (4,948 values, no credit above
       1 ps)

Diagnosis and fix
-----------------

The staging clocks now hang on register leaves north of the row, but banks 0 and 1 at the row's west end still
had none near::

    Macro clock u_tx_staging.bank\[0\].memory.u_macro/rclk on u_tx_staging.bank\[0\].memory.u_macro_clock, 34.2 um from its driver
    Macro clock u_tx_staging.bank\[1\].memory.u_macro/rclk on u_tx_staging.bank\[1\].memory.u_macro_clock, 28.1 um from its driver

Banks 2 to 7 were within 11.5 um. A probe on this run's tree (placement estimates, SS) moved the buffers of banks 0
and 1 along the line from the leaf driver to their pins:

.. list-table::
   :header-rows: 1

   * - Buffer position
     - Bank 0 write clock (ps)
     - Bank 1 (ps)
     - Bank 2 (ps)
   * - at the leaf driver (as built)
     - 349.0
     - 341.8
     - 320.9
   * - halfway
     - 331.4
     - 327.9
     - 322.1
   * - three quarters
     - 324.6
     - 323.2
     - 322.7
   * - beside the pins
     - 319.9
     - 319.6
     - 323.3

The earliest and latest register arrivals did not move. flow/scripts/clock_finish_s.tcl therefore runs the shared
clock_finish.tcl and then moves any register file clock buffer more than 20 um from its pins into the pin channel
beside them (commit e0a41ea). On this run's tree that rule moves exactly banks 0 and 1, to 322.0 and 321.1 ps. The
east block keeps its rule, since moving its farthest macro's buffer in run R4 made that macro the latest sink.
