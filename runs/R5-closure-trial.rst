======================================================
R5: closure trial, fanout limit and clock structure
======================================================

The flow from synthesis to GDS in a build folder of its own, on the working tree between commits cb23f83 and
10ddb83 (RTL as frozen at 1610bef), 4 threads to placement and 8 after. Detailed placement was run a second time
with the TX output placement, and detailed route, finishing and GDS were run by hand from the global-route
database, because a comment edit to clock_finish.tcl had restarted the tree stage. There was no ECO stage yet. Then
the timing, clock, electrical and layout checks of the sign-off run (``--only``, 9 minutes at 8 cores) and
``make targets`` on the final database.

Changes against R4
------------------

- ``set_max_fanout 48`` in the SDC and ``max_fanout = 48`` in the sign-off configuration. The net of R4's slew
  miss was ``u_rx_unpacker.rotate_amount[2]``, a select of the unpacker's barrel rotator, inverted into 115 gates
  behind one BUFx10.
- TX output flops, their QN inverters (now INVx3, held against resizing) and their port buffers placed in the row
  of their pin before detailed placement.
- Each RX write clock is two SLVT inverters placed by script, at the pointer flops and between the macro pair's
  write clock pins, in place of the tree builder's per-flop clones.
- Register file core_clk buffers beside the nearest leaf's driver.
- Strobe chains sized on the strobe's lag after the latest data bit at SS (45 ps) in place of a setup slack.
- Global-route hold margin 10 ps, as at the tree.

Results
-------

::

    PASS  clocks       19 of 20 items passed        (the failing item: the pending row, no longer needed)
    PASS  electrical   19 of 20 items passed        (the same)
    FAIL  parasitics   4 of 56248 loaded nets have no or partial parasitics: u_rx_capture0.write_clock_macros, ...
    FAIL  slack        hold/func/FF: -0.005699 ns, u_tx_frame_builder.write_data[198]$_DFF_P_/QN to
                       u_tx_staging.bank[3].memory.u_macro/wdata_in[6]; 6 of 17628 endpoints miss, by 0.01855 ns in all
    figures: setup_slack_ns=0.00815 hold_slack_ns=-0.005699 cell_area_um2=7708.7

The two pending items of R4 are gone: no clock pin is over 60 ps at TT and no pin is over Liberty's slew at FF.
The parasitics failure was a naming fault of the new clock structure. Each new inverter had the name of the net it
drove, and SPEF's name map then gave the net's parasitics to the instance; the inverters are now named apart. Six
staging macro data inputs missed hold at FF by up to 5.7 ps, the kind of miss the ECO stage is for.

``make targets`` failed core_clk's insertion at 354.5 ps (u_tx_staging.bank[7] rclk) against 350, with the
registers alone reaching 348.2. The path shows three buffers in series at the root: the flow's own root buffer, then
two fanout-one buffers that the tree builder puts at the head of its register tree and of the TX branches' tree, at
about 20 ps each. clock_finish.tcl now bypasses those two. On R5's tree (placement estimates) that took the insertion
from 356.3 to 338.3 ps and the skew from 66.5 to 62.4 ps. A buffer at the core_clk port, tried on R4's database,
changed the insertion by less than 2 ps, so the port's wire is not the cause.

The TX data bits now spread over 14.0, 19.4, 17.7 and 15.1 ps at SS (R4: 15.2, 18.6, 33.5, 33.4). The strobe lags
were 39.1, 51.5, 51.0 and 49.1 ps at SS, the chain's 18 ps step either side of 45, so TX1 reached 71.0 ps of output
skew. The chains are now trimmed by Vt swaps of their buffers, about 5 ps a swap.

.. list-table:: Before and after by violation class
   :header-rows: 1

   * - Class
     - R4
     - R5
   * - Setup, func SS (ps)
     - +8.3
     - +8.2
   * - Hold, FF (ps)
     - +2.7
     - -5.7 (6 endpoints)
   * - Clock-pin slew at TT over 60 ps
     - 1 pin (67.7 ps)
     - none
   * - Data slew at FF over Liberty
     - 12 pins (0.3234 ns)
     - none
   * - Fanout over 48
     - 223 nets (no limit set)
     - none
   * - core_clk insertion / skew at SS (ps)
     - 344.8 / 71.5
     - 354.5 / 71.0
   * - Largest TX output skew at SS (ps)
     - 69.8 (TX2)
     - 71.0 (TX1)
   * - Hold buffers (area)
     - 7,289 (531.4 um2)
     - 4,689 (341.8 um2)
   * - Standard-cell area without taps (um2)
     - 7,872
     - 7,709

Hold buffers by class (scripts/hold_classes.tcl on the final databases):

.. list-table::
   :header-rows: 1

   * - Class
     - R4
     - R5
   * - Register file inputs
     - 296
     - 322
   * - RX capture inputs
     - 0
     - 0
   * - Fabric inputs
     - 2,847
     - 2,757
   * - Scan shift
     - 3,947
     - 1,521
   * - cfg to core
     - 16
     - 13
   * - Core to core
     - 167
     - 67
   * - RX write side
     - 14
     - 6
   * - Other (listed by name)
     - 2
     - 3

Of R4's 2,998 buffers from global route, 2,602 were on scan shift links, one more buffer on nearly every link for
the extra 5 ps of margin. With the margin back at 10 ps, global route added 349.

The fabric inputs keep about 2,700 buffers, 2,620 of them on fab_tx_data. Their minimum input delay of 0 counts
from the register clock pin at the mean arrival, whose clock path takes the early derate with no reconvergence
credit against the capturing register's late one. At FF that leaves about 50 ps to pad on a 10 ps path, four to six
buffers a bit. Clocking those registers a tree level earlier would move about half of that padding to the staging
macros' data inputs, which the same registers launch into and which need 50 ps of hold themselves, so it was not
tried. The class stays as it is.

Not run: the function checks, DRC, LVS, power and IR drop, and the scan shift and reset simulations, since the
RTL and the power grid are unchanged and R6 follows.
