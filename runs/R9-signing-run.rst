=================================
R9: signing run of release 1.1
=================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 4b9501e (RTL as frozen at 1610bef), with an
empty build folder and an empty HOME: the flow from synthesis to GDS with the ECO stage, the whole sign-off run,
``make targets`` and its fault cases, the scan shift simulation of the final netlist and its fault cases, the
four-state reset simulation and its fault cases, and the hold buffers by class against their bounds with their
fault cases. It took 54 minutes: 9 to placement at 4 threads, 4 for the tree, 4 for global route, 15 for detailed
route, 3 for the ECO stage and 2 for finishing and the GDS at 8 threads, then 11 for the sign-off run at 8 cores.
The flow scripts are those of run R8c (record R8), whose tree, global route netlist, ECO report and sign-off
figures it repeated.

Sign-off
--------

::

    SIGNOFF PASS vireo_d2d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=27483 core_area_um2=26762 cell_area_um2=7509.9 wire_length_um=3.9027e+05
      power_mw=138.59 period_ns=0.94118 setup_slack_ns=0.027156 hold_slack_ns=0.003596 timed_endpoints=45378
    9 passed, 0 failed

The run wrote its figures to runs/signoff.csv. Setup is met by 27.2 ps (func at SS) and hold by 3.6 ps (at FF).
Static IR drop is 2.42% (16.9 mV on VDD) at 138.6 mW. DRC and LVS pass with the hold cells in place.

ECO stage
---------

::

    Before repair (5_3_fillcell.odb, hold margin 3 ps, setup margin 5 ps)
      worst setup slack, slow (ps)              27.16
      worst hold slack, fast (ps)               -3.31
      hold endpoints below margin                   4
      TX3 strobe lag, slow (ps)                  38.4
    After repair
      worst setup slack, slow (ps)              27.16
      worst hold slack, fast (ps)                3.60
      TX0 to TX3 strobe lag, slow (ps)          44.6, 42.7, 46.5, 43.7
      Vt swaps                                      7 (5 hold, 2 strobe)

Own checks
----------

::

    PASS insertion: core_clk SS: insertion 331.6 ps (u_tx_staging.bank[7].memory.u_macro/rclk), earliest 270.4,
         skew 61.2 (registers alone 60.4), mean 291.5, over 8009 sinks (20 macro pins), at most 350
    PASS insertion: cfg_clk SS: insertion 293.1 ps, skew 2.6 ps
    PASS balance: cfg_clk mean insertion minus core_clk's at SS: 0.3 ps, at most 80 either way
    PASS insertion: rx_clk0 SS: insertion 164.7 ps; rx_clk1 SS: insertion 194.4 ps
    PASS rx_spread: rx_clk0 SS capture flops: spread 16.1 ps; rx_clk1: 13.5 ps
    PASS tx_skew: TX0 to TX3 SS: 52.9, 51.2, 56.7, 54.1 ps; FF: 29.1, 29.9, 34.4, 30.3 ps, at most 80
    PASS slvt: SLVT is 4.9% of 51555 standard cells, at most 32%
    PASS utilization: standard cells (7633 um2 with 124 of taps) and macros (3371 um2) fill 55.3% ...
    PASS targets: 0 failed on 6_final.odb with 6_final.spef
    targets-fault: 12 rules failed by 37 cases, 0 missed
    SCAN SHIFT PASS: 16 chains, 871 shifts
    scan-sim-fault: 3 faults caught
    reset-sim-fault: 2 faults caught
    PASS hold buffers: 1537 buffers, at most 2313
    PASS hold buffers: 147.29 um2, at most 168.6
    hold-classes-fault: 2 faults caught

At FF the strobe lag is 24.4 to 28.7 ps, which the target check warns about, as in R7 (review row R12).

Hold buffers
------------

The tree's repair inserted 1,302 HB4xp67, the scan order put an HB4xp67 at each of the 16 chains' first SI, and
global route added 219 HB1xp67. The ECO stage swaps only. By class in the final database:

.. list-table::
   :header-rows: 1

   * - Class
     - R7 buffers
     - R7 area (um2)
     - R9 buffers
     - R9 area (um2)
   * - Register file inputs
     - 326
     - 23.8
     - 261
     - 24.3
   * - RX capture inputs
     - 0
     - 0
     - 0
     - 0
   * - Fabric inputs
     - 2,698
     - 196.7
     - 1,025
     - 100.8
   * - Scan shift
     - 1,461
     - 106.5
     - 130
     - 11.5
   * - cfg to core
     - 14
     - 1.0
     - 6
     - 0.6
   * - Core to core
     - 118
     - 8.6
     - 112
     - 9.8
   * - RX write side
     - 6
     - 0.4
     - 2
     - 0.2
   * - Other
     - 3
     - 0.2
     - 1
     - 0.1
   * - Total
     - 4,626
     - 337.2
     - 1,537
     - 147.3

Both bounds of this release hold: 1,537 buffers against at most 2,313, and 147.3 um2 against at most 168.6.

Before and after
----------------

Setup and hold at TT, and at all three corners in func mode, are the worst slack of each corner's timing session of
``make views`` (vireo_d2d_CORNER.checks.rpt: the final database, its SPEF, one corner's Liberty and the func
constraints); R7's are from release 1.0.1's views. At SS and FF they equal sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R9
   * - Hold buffers (area)
     - 4,626 (337.2 um2)
     - 1,537 (147.3 um2)
   * - Standard cells, routed
     - 54,703
     - 51,555
   * - Standard-cell area without taps (um2)
     - 7,703.2
     - 7,509.9
   * - Power at the workload (mW)
     - 139.53
     - 138.59 (-0.94; combinational 13.65 to 12.61)
   * - Static IR drop, VDD
     - 2.42% (16.9 mV)
     - 2.42% (16.9 mV)
   * - Setup, sign-off (func and shift at SS)
     - +12.4
     - +27.2
   * - Hold, sign-off (func and shift at FF)
     - +3.0
     - +3.6
   * - Setup, func at SS / TT / FF (ps)
     - +12.4 / +74.2 / +71.9
     - +27.2 / +74.1 / +71.9
   * - Hold, func at SS / TT / FF (ps)
     - +27.2 / +14.7 / +3.0
     - +25.9 / +16.8 / +3.6
   * - core_clk insertion / skew at SS (ps)
     - 334.5 / 65.0
     - 331.6 / 61.2
   * - TX output skew at SS, worst (ps)
     - 68.2
     - 56.7
   * - TX output skew at FF, worst (ps)
     - 40.2
     - 34.4
   * - Strobe lag at SS (ps)
     - 43.7 to 45.9
     - 42.7 to 46.6
   * - Die outline
     - 140.4 x 195.75 um with the notch
     - unchanged

Not closed by this run: the strobe lag at FF (24 to 29 ps against the plan's 40 to 50, review row R12), and the ECO
stage still repairs by Vt swaps alone.

Views of release 1.1
--------------------

``make views`` on the same checkout and build folder, at 4 threads a corner, in 8.5 minutes: GDS, abstract, the
late and early models and the hand-off SDCs of each corner, each read back, then the model comparison::

    READ lef ok macro vireo_d2d 140.4 x 195.75 um, 1710 pins (bottom/M5 145, notch_right/M4 266, notch_bottom/M5 523, right/M4 774), ...
    READ netlist ok vireo_d2d linked, 51567 instances, 53063 nets, 1708 ports
    MODEL SS ok 4948 values over 9 port classes, no credit above 1 ps
    MODEL TT ok 4948 values over 9 port classes, no credit above 1 ps
    MODEL FF ok 4948 values over 9 port classes, no credit above 1 ps

The abstract's pins are R7's, shape for shape. As in R7 every fabric, AXI, RX, reset, TX-arrival and strobe value
agrees with flat within 0.01 ps, TX setup and hold read 29.8 to 37.3 ps worse at SS (22.9 to 28.9 at TT, 19.5 to
24.8 at FF), which ``make views-tx-crpr`` gives as the reconvergence credit of the 512 TX pins, and scan_out setup
reads 81 to 296 ps worse. The reference registers moved with the new tree: core_clk's early and late arrival at SS
is now 250.59 and 291.14 ps (R7: 250.98 and 291.60). The fault cases::

    MODEL SS FAIL 2 values give the top more than 1 ps of credit or are missing:
      fab_rx_data[0] - hold: model 99.48, flat 94.48 ps (5.00 ps of credit)
      fab_rx_data[0] core_clk early: model 360.07, flat 355.07 ps (5.00 ps of credit)
    views-compare-fault: 1 faults caught
    views-read-fault: 7 faults caught

The view recipes now call scripts (scripts/make_views.sh and the others) in place of the shell lines in
flow/flow.mk. On R7's database the new scripts gave byte-identical SDCs, LEF and SS and TT models, and FF models
that differed only in the order of two equal core_rst_n checks, which write_timing_model does not keep.

Release run
-----------

``signoff run signoff/vireo_d2d.toml --release -j 10`` on a clean checkout of the release commit 91fc951 (tag
v1.1), reading this run's build folder, 10 minutes::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS vireo_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The commits from 4b9501e to 91fc951 change documents and run records only, so the release run judges the same
databases and its figures equal this run's.
