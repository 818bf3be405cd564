==========================================
R6: root bypass, strobe trim and ECO stage
==========================================

The flow from synthesis to detailed route in a build folder of its own, on commit e7c2cb6's flow scripts (RTL as
frozen at 1610bef), 4 threads to placement and 8 after, then the ECO stage as it grew during the run. The ECO stage,
finishing and GDS were run three times on the same routed database (5_3_fillcell.odb), each followed by sign-off.

Changes against R5
------------------

- The tree builder's two fanout-one buffers at the core_clk root are bypassed after the tree.
- The strobe chains are trimmed by Vt swaps of their buffers after sizing.
- The RX write clock inverters no longer share their nets' names.
- The ECO stage between detailed route and finishing (flow/scripts/eco.tcl).

Flow
----

Hold repair at the tree inserted 4,291 buffers and global route 335 more, with no overflow. Detailed route ended
with no violation. The ECO stage found, on its own extraction::

    Before repair (5_3_fillcell.odb, hold margin 3 ps, setup margin 5 ps)
      worst setup slack, slow (ps)               0.52
      worst hold slack, fast (ps)               -7.88
      hold endpoints below 0                        7
      hold endpoints below margin                  14
      TX2 strobe lag, slow (ps)                  52.9
      TX3 strobe lag, slow (ps)                  37.6

It repaired them with 27 Vt swaps in about 4 minutes: 22 cells on hold paths to a slower Vt (15 buffers, the
launching flops of five write_data bits and one read_data bit, one input buffer), one cell on the worst setup path
to a faster Vt, and four strobe chain buffers::

    After repair
      worst setup slack, slow (ps)              10.17
      worst hold slack, fast (ps)                3.02
      TX0 to TX3 strobe lag, slow (ps)          43.7, 45.9, 45.0, 45.4

The three passes of the stage:

1. Hold swaps only, the database written from the repair session. Sign-off's LVS failed: "3 wires, vias or pins of
   the database are missing from the GDS" on M2, inside three flops that no swap had touched. The repair session's
   extraction had rewritten every net's wires (one clock net went from 573 wire entries to 246), and the rewritten
   wires lost pin patches in the GDS. Sign-off was stopped there.
2. The swaps applied to 5_3_fillcell.odb in a session of their own (flow/scripts/eco_apply.tcl), and setup
   repaired to a 5 ps margin. The wires are then detailed route's, and the whole sign-off run passed every check
   but the record, whose figures were R4's::

       FAIL  record       17 of 18 items passed
               fail cell_area_um2: 7703.2, recorded as 7872.5 (within 157)
       figures: ... cell_area_um2=7703.2 power_mw=139.53 setup_slack_ns=0.012406 hold_slack_ns=0.003016
       SIGNOFF FAIL vireo_d2d (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
       rebuilt, levels, faults

3. The strobe trim added to the stage; only the stage's own report was read (above).

``make targets`` on the second pass::

    PASS insertion: core_clk SS: insertion 334.5 ps (u_tx_staging.bank[7].memory.u_macro/rclk), earliest 269.5,
         skew 65.0 (registers alone 60.1), mean 292.0, over 8009 sinks (20 macro pins), at most 350
    PASS tx_skew: TX2 SS: the 129 outputs spread over 71.3 ps (strobe 452.9, data 381.6 to 399.9), at most 80
    PASS slvt: SLVT is 4.6% of 54703 standard cells, at most 32%
    PASS utilization: standard cells (7827 um2 with 124 of taps) and macros (3371 um2) fill 56.3% ...

The TX data bits spread over 11.2, 22.2, 18.3 and 15.0 ps at SS. TX2's 71.3 ps of output skew came from its lag
of 52.9 ps, which the third pass brings to 45.0.

.. list-table:: Before and after by violation class
   :header-rows: 1

   * - Class
     - R4
     - R5
     - R6, second pass
   * - Setup, func SS (ps)
     - +8.3
     - +8.2
     - +12.4
   * - Hold, FF (ps)
     - +2.7
     - -5.7 (6 endpoints)
     - +3.0
   * - Clock-pin slew at TT over 60 ps
     - 1 pin
     - none
     - none
   * - Data slew at FF over Liberty
     - 12 pins
     - none
     - none
   * - core_clk insertion / skew at SS (ps)
     - 344.8 / 71.5
     - 354.5 / 71.0
     - 334.5 / 65.0
   * - Largest TX output skew at SS (ps)
     - 69.8
     - 71.0
     - 71.3
   * - Hold buffers, tree + global route
     - 4,291 + 2,998
     - not kept
     - 4,291 + 335
   * - Hold buffers in the final database (area)
     - 7,289 (531.4 um2)
     - 4,689 (341.8 um2)
     - 4,626 (337.2 um2)
   * - Standard-cell area without taps (um2)
     - 7,872
     - 7,709
     - 7,703

Hold buffers by class in the final database: register file inputs 326, RX capture inputs 0, fabric inputs 2,698,
scan shift 1,461, cfg to core 14, core to core 118, RX write side 6, other 3 (named in the class report).

Not run on the third pass: sign-off and ``make targets``; the signing run R7 repeats the whole flow from a clean
checkout.
