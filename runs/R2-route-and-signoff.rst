========================================
R2: route, whole sign-off and RTL freeze
========================================

``make gds`` from a clean flow folder on commit 1610bef (the frozen RTL), 4 threads to placement and 8 from the
tree on: synthesis 74 s, floorplan 77 s, placement 10 minutes, tree 4.5, global route 5, detailed route 18, final
report and GDS 3. The whole sign-off run was made on this GDS on commit 0dad4f5, whose flow, constraints and RTL
equal 1610bef's and whose pending list holds R2's three misses, with ``--record`` (15 minutes at 8 cores). Then
``make targets``, ``make scan-sim`` on 6_final.v, ``make views`` and the layout picture.

Flow
----

Synthesis gave 47,769 cells (9,580.2 µm² with the macros). The tree's cfg chain took 12 buffers, hold repair at
the tree inserted 4,407 buffers and at global route 321 more, and the strobe chains took 3 to 5 buffers a slice::

    TX slice 2: setup slack -16.3 ps at the slow corner, 4 buffers added
    TX slice 2: setup slack 47.8 ps at the slow corner, 1 buffers added
    TX slice 2: setup slack 62.9 ps at the slow corner, 0 buffers added

Global route used 25.0% of the resources with no overflow and found no setup miss. Detailed route ended with no
violation.

Sign-off
--------

::

    SIGNOFF OPEN vireo_d2d (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=47757 die_area_um2=27483 cell_area_um2=7683.7 power_mw=139.05 period_ns=0.94118 setup_slack_ns=0.004874 hold_slack_ns=-0.003201

The bench passed on the RTL and on both netlists from every start, coverage reached 100% of lines and branches,
the mutants were caught 30 of 30 and 19 of 20, equivalence and the RTL match passed (the packed residue fixed R1's
miss), and routing, DRC, LVS, crossings, the grid and the constraints checks passed. Static IR drop is 2.41%
(16.9 mV) at 139.0 mW. The open items::

    fail hold/func/FF: -0.003201 ns (at least 0), u_tx_frame_builder.write_data[209]$_DFF_P_/QN to u_tx_staging.bank[3].memory.u_macro/wdata_in[17]; 5 of 17628 endpoints miss
    fail slew/func/TT: 71.622 ps (at most 60), u_tx_staging.read_data[19]$_DFF_P_/CLK; 7 of 8367 pins over
    fail slew/func/FF: 21 pins over; worst _59861_/A1 0.328 ns (at most 0.32), _58195_/A1 0.3279 ns (at most 0.32)

The 21 slew misses are the loads of one placement buffer (place6600, BUFx10) that drives 115 gates. The clock-pin
slew is on one leaf that drives two register file clock pins besides its flops.

Own checks
----------

``make targets`` passed every target::

    PASS insertion: core_clk SS: insertion 343.0 ps (u_tx_staging.bank[4].memory.u_macro/wclk), earliest 276.8, skew 66.2 (registers alone 59.1), mean 304.9, over 8009 sinks (20 macro pins), at most 350
    PASS insertion: cfg_clk SS: insertion 317.5 ps (u_cfg_regs.write_index_held[6]$_SDFFE_PN0P_/CLK), earliest 314.6, skew 2.9 (registers alone 2.9), mean 315.8, over 88 sinks (0 macro pins), at most 350
    PASS rx_spread: rx_clk1 SS capture flops: spread 14.2 ps, latest 130.5 ps, spread at most 80
    PASS tx_skew: TX2 SS: the 129 outputs spread over 70.2 ps (strobe 468.6, data 398.4 to 433.5), at most 80
    PASS slvt: SLVT is 4.6% of 54614 standard cells, at most 32%
    PASS utilization: standard cells (7807 um2 with 124 of taps) and macros (3371 um2) fill 56.2% of the L's core of 19896 um2, at most 75%
    PASS targets: 0 failed on 6_final.odb with 6_final.spef

The strobe came 10 to 35 ps after the latest data bit, short of the planned 40 to 50 ps, and TX2 and TX3's data
spread over 35 ps at SS. The pin timing table is in the interface document. The scan shift simulation passed on
all 16 chains of the final netlist (73 s).

What follows
------------

The hold misses at the staging macros want a hold margin for the macro pins alone, rather than the flow's global
one. The long net wants a slew margin at global route, and the leaf with the macro pins a smaller cluster.
