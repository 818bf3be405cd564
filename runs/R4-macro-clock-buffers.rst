================================================
R4: macro clock buffers and global-route margins
================================================

``make gds`` from the placed database of R2 in a build folder of its own, on the flow of commit 1c2776d (RTL as
frozen at 1610bef), 8 threads: tree 4.4 minutes, global route 13.6, detailed route 19, final report and GDS 3.
Then the whole sign-off run (10 minutes at 11 cores), ``make targets`` and, on commit 1c2776d with the pending list
below, the recorded whole run.

Changes against R2
------------------

- Each register file's core_clk pins hang on a BUFx8 (SLVT) of their own beside the macro, driven from the parent
  of the nearest leaf, where in R2 they sat on the leaf and took its clock-pin slew to 71.6 ps at TT.
- Global-route repair keeps 10% of slew and 15 ps of hold in hand (flow/scripts/route_margins.tcl), against R2's
  0% and 10 ps, after R2's 3.2 ps hold miss and 0.328 ns slew miss at FF.

Flow
----

Hold repair at the tree inserted 4,291 buffers and at global route 2,998 more, against R2's 4,407 and 321. Global
route used 25.0% of the resources with no overflow, and detailed route ended with no violation. The standard-cell
area grew from 7,684 to 7,872 µm².

Sign-off
--------

::

    SIGNOFF FAIL vireo_d2d (not signed off): 25 passed; failed: slack; open: clocks, electrical
    fail pending/*: nothing fails under the pending row vireo_d2d:slack: remove the row
    fail slew/func/TT: 67.732 ps (at most 60), u_rx_capture0.wr_gray[1]$_DFF_PN0_/CLK; 1 of 8367 pins over
    fail slew/func/FF: 12 pins over; worst _59861_/A1 0.3234 ns (at most 0.32), _58195_/A1 0.3234 ns (at most 0.32)

Setup and hold now pass in both modes at every corner: setup +8.3 ps (func at SS), hold +2.7 ps (at FF). The failed
item is only the pending row for slack, which R4 no longer needs. The clock-pin slew left is one RX write pointer
flop on a clone of the write clock inverter whose net also carries its macro pair's write clock pins 27 to 38 µm
away. The slew margin at global route did not split the BUFx10 with 115 loads, whose slew fell from 0.328 to
0.3234 ns. Static IR drop is 2.42% (17.0 mV) at 139.6 mW.

``make targets`` passed every target::

    PASS insertion: core_clk SS: insertion 344.8 ps (u_rx_capture1.u_ram_low.u_macro/rclk), earliest 273.3, skew 71.5 (registers alone 56.8), mean 301.6, over 8009 sinks (20 macro pins), at most 350
    PASS tx_skew: TX2 SS: the 129 outputs spread over 69.8 ps (strobe 464.5, data 394.7 to 428.2), at most 80
    PASS slvt: SLVT is 4.4% of 57187 standard cells, at most 32%
    PASS utilization: standard cells (7996 um2 with 124 of taps) and macros (3371 um2) fill 57.1% of the L's core of 19896 um2, at most 75%
    PASS targets: 0 failed on 6_final.odb with 6_final.spef

The scan shift simulation passed on all 16 chains of R4's final netlist (60 s), and ``make views`` wrote the
abstract and the three timing models from its database.

R4 replaces R2 as the design's result. The pending list keeps the two open items with R4's figures, and the
recorded whole run on commit 1c2776d ended::

    SIGNOFF OPEN vireo_d2d (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
