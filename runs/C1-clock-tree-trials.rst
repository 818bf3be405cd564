==========================================
C1: clock tree trials on the placed design
==========================================

The clock tree stage run alone (``do-4_1_cts`` of the flow, 4 threads) on the placed database of P2, five times
between commits 3ef9e7c and 5f5c78a, with the clock scripts as they stood then. Timing at the pins was read again
in sessions with one corner (scripts/targets, placement parasitics). Nothing of these runs was kept, but each
changed the scripts.

Branch buffers
--------------

The first run inserted a BUFx12f branch buffer for each TX slice and then built no core tree at all::

    [WARNING CTS-0105] Net "core_clk_root" already has clock buffer tx_slice3_clock_branch8842. Skipping...

The tree builder takes a net that drives a cell of its own buffer list for a finished tree. The branch buffers are
now BUFx16f, which is not in the list, and the core tree then had a macro tree of the 4 branches and a register
tree of 7,842 sinks.

Register file clock pins
------------------------

::

    [ERROR FLW-0931] Clock net u_rx_capture0.u_ram_high.write_clk of u_rx_capture0.u_ram_high.u_macro/wclk is gone after the tree.

The flow clones clock inverters next to their loads before the tree is built, which removed the RX write clock's
net. The pins are now noted with their clock mux and polarity, and hang on the nearest leaf of that tree that has
the same polarity.

cfg_clk balance
---------------

::

    cfg_clock: probe round added 1, 258.0 ps missing
    cfg_clock: bulk round added 20, -68.7 ps missing

cfg_clk's 88 sinks left its mean arrival 271 ps before core_clk's. A buffer at a time took 45 s a step, and a chain
sized from the first buffer's delay overshot by 69 ps, since later buffers in the chain are slower. The chain now
adds three quarters of the estimate and then trims, which ended at -3.4 ps.

TX strobes
----------

With both corners loaded, the flow read every TX pin as failing::

    worst slack max -148.98        (tx3_data[77] against tx_fwd_clk3)
    tx1_data[91] (output)   1627.08 1185.04 -442.04 (VIOLATED)     hold, fast corner

The path reports showed the strobe's clock path at the other corner's delays: the fast corner's buffers in a slow
setup check, and the slow corner's in a fast hold check. A chain of 35 buffers per slice, grown to meet that
setup, put the strobe 457 to 502 ps after the data in sessions with one corner, while slice 3, whose chain had
stopped at one buffer, showed::

    PASS tx_skew: TX3 SS: the 129 outputs spread over 63.9 ps (strobe 518.6, data 454.7 to 466.1), at most 80
    WARN strobe_lag: TX3 SS: strobe 52.5 ps after the latest data bit, planned 40 to 50
    PASS tx_skew: TX3 FF: the 129 outputs spread over 24.2 ps (strobe 290.2, data 266.0 to 273.4), at most 80

So the branch alone gives the plan's lag, and the chains were dropped. OpenSTA mixes the corners in a generated
clock's latency when both are loaded, and hold repair had spent buffers on the TX data for a miss that does not
exist. The flow now leaves the TX pins out of its repair after the tree.

Insertion
---------

The LVT tree (BUFx12f, BUFx8 and BUFx4f) had too much insertion at the slow corner::

    FAIL insertion: core_clk SS: insertion 458.7 ps (u_rx_capture1.u_ram_low.u_macro/rclk), earliest 383.1, skew 75.7 (registers alone 67.4), mean 400.8, over 8009 sinks (20 macro pins), at most 350
    FAIL insertion: cfg_clk SS: insertion 415.0 ps

The LVT clock mux took 76 ps with a slew of 115 ps, and the tree had six levels, three of them BUFx8. The trees
now use BUFx24 and BUFx12f in SLVT with clusters of 24 sinks, and the clock muxes are swapped to SLVT. Hold repair
after this tree inserted 4,745 buffers.
