=================================
R7: signing run, clean checkout
=================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 5a5931c (RTL as frozen at 1610bef), with an
empty build folder and an empty HOME: the flow from synthesis to GDS with the ECO stage, the whole sign-off run,
``make targets`` and its fault cases, the scan shift simulation of the final netlist and its fault cases, the
four-state reset simulation and its fault cases, and the hold buffers by class. It took 55 minutes: 9 to
placement at 4 threads, 4 for the tree, 4 for global route, 15 for detailed route, 4 for the ECO stage and 2 for
finishing and the GDS at 8 threads, then 11 for the sign-off run at 8 cores. Every stage up to detailed route gave
the same databases as R6, whose flow scripts it shares.

Sign-off
--------

::

    SIGNOFF PASS vireo_d2d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=27483 core_area_um2=26762 cell_area_um2=7703.2 wire_length_um=3.899e+05
      power_mw=139.53 period_ns=0.94118 setup_slack_ns=0.012406 hold_slack_ns=0.003016 timed_endpoints=45378
    8 passed, 0 failed

The run wrote its figures to runs/signoff.csv. Setup is met by 12.4 ps (func at SS) and hold by 3.0 ps (at FF).
The die area of 27,483 um2 is within the goal of 27,484 um2. Static IR drop is 2.42% (16.9 mV) at 139.5 mW.

ECO stage
---------

::

    Before repair (5_3_fillcell.odb, hold margin 3 ps, setup margin 5 ps)
      worst setup slack, slow (ps)               0.52
      worst hold slack, fast (ps)               -7.88
      hold endpoints below margin                  14
      TX2 strobe lag, slow (ps)                  52.9
      TX3 strobe lag, slow (ps)                  37.6
    After repair
      worst setup slack, slow (ps)              10.17
      worst hold slack, fast (ps)                3.02
      TX0 to TX3 strobe lag, slow (ps)          43.7, 45.9, 45.0, 45.4
      Vt swaps                                     27 (22 hold, 1 setup, 4 strobe)

Own checks
----------

::

    PASS insertion: core_clk SS: insertion 334.5 ps (u_tx_staging.bank[7].memory.u_macro/rclk), earliest 269.5,
         skew 65.0 (registers alone 60.1), mean 292.0, over 8009 sinks (20 macro pins), at most 350
    PASS insertion: cfg_clk SS: insertion 292.3 ps, skew 2.4 ps
    PASS balance: cfg_clk mean insertion minus core_clk's at SS: -1.1 ps, at most 80 either way
    PASS insertion: rx_clk0 SS: insertion 164.4 ps; rx_clk1 SS: insertion 193.1 ps
    PASS rx_spread: rx_clk0 SS capture flops: spread 14.7 ps; rx_clk1: 12.1 ps
    PASS tx_skew: TX0 to TX3 SS: 54.9, 68.2, 63.4, 60.3 ps; FF: 30.2, 40.2, 36.9, 36.8 ps, at most 80
    PASS slvt: SLVT is 4.6% of 54703 standard cells, at most 32%
    PASS utilization: standard cells (7827 um2 with 124 of taps) and macros (3371 um2) fill 56.3% ...
    PASS targets: 0 failed on 6_final.odb with 6_final.spef
    SCAN SHIFT PASS: 16 chains, 871 shifts
    scan-sim-fault: 3 faults caught
    reset-sim-fault: 2 faults caught

At SS the TX data bits spread over 11.2, 22.2, 18.3 and 15.0 ps and the strobe comes 43.7 to 45.9 ps after the
latest of them. At FF the lag is 23.8 to 29.2 ps, which the target check warns about, since the plan's 40 to 50 ps
holds at SS only (review row R12). The pin timing table of the interface document is this run's.

Hold buffers
------------

Hold repair inserted 4,291 buffers at the tree and 335 at global route, and the ECO stage none (it swaps only).
By class in the final database:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
   * - Register file inputs
     - 326
     - 23.8
   * - RX capture inputs
     - 0
     - 0
   * - Fabric inputs
     - 2,698
     - 196.7
   * - Scan shift
     - 1,461
     - 106.5
   * - cfg to core
     - 14
     - 1.0
   * - Core to core
     - 118
     - 8.6
   * - RX write side
     - 6
     - 0.4
   * - Other (named in the report: two AXI handshake inputs and one scan output)
     - 3
     - 0.2
   * - Total
     - 4,626
     - 337.2

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - R4
     - R7
   * - Setup, func SS (ps)
     - +8.3
     - +12.4
   * - Hold, FF (ps)
     - +2.7
     - +3.0
   * - Clock-pin slew at TT over 60 ps
     - 1 pin (67.7 ps)
     - none
   * - Data slew at FF over Liberty
     - 12 pins (0.3234 ns)
     - none
   * - core_clk insertion / skew at SS (ps)
     - 344.8 / 71.5
     - 334.5 / 65.0
   * - TX output skew at SS, worst (ps)
     - 69.8
     - 68.2
   * - TX data spread at SS, worst (ps)
     - 33.5
     - 22.2
   * - Strobe lag at SS (ps)
     - 14.8 to 36.3
     - 43.7 to 45.9
   * - Hold buffers (area)
     - 7,289 (531.4 um2)
     - 4,626 (337.2 um2)
   * - Standard-cell area without taps (um2)
     - 7,872
     - 7,703
   * - Standard cells
     - 57,187
     - 54,703

Not closed by this run: the fabric input registers still take 2,698 hold buffers (see run R5's record for the
cause), and the ECO stage repairs by Vt swaps alone, so a miss that swaps cannot mend stops the flow.

Release run
-----------

``signoff run signoff/vireo_d2d.toml --release -j 10`` on a clean checkout of the release commit 7e3ff79, reading
this run's build folder, 13 minutes::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS vireo_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The commits from 5a5931c to 7e3ff79 change documents, run records and the view scripts only, so the release run
judges the same databases and its figures equal this run's.
