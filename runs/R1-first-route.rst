====================================================
R1: first clock trees, route, GDS and whole sign-off
====================================================

``make gds`` from the placed database of P3 on commit 5f5c78a (8 threads from the tree on), then
``signoff run signoff/vireo_d2d.toml -j 8``, ``make targets`` and ``make scan-sim`` on its results. The tree took
4.5 minutes, global route 7.5, detailed route 22, and the final report and GDS 3. The whole sign-off run took
15 minutes.

Flow
----

The tree builder made a macro tree for the four TX branches and a register tree for 7,842 sinks. The cfg chain
took 14 BUFx4f and ended 1.0 ps from core_clk's mean arrival. Hold repair at the tree found 2,147 endpoints and
inserted 4,716 buffers. The frame builder had half of the misses (552 on core_clk and 556 on scan_clk). Global route used 25.1% of the resources with no overflow, and repair there added 578 hold buffers. Detailed
route ended with no violation and check_antennas found none.

Sign-off
--------

::

    SIGNOFF FAIL vireo_d2d (not signed off): 7 passed; failed: gatesim, equiv, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, electrical, sdc, constrained, exceptions; open: rtl, slack, clocks, record

Most failures were the pending rows written before a routed database existed ("nothing fails under the pending
row ... remove the row"): gatesim (all runs on both netlists), equiv, structure, crossings, placement, macros,
grid, routing, antenna, power (135.3 mW), ir, drc, lvs, corners, parasitics, electrical, sdc, constrained and
exceptions passed. The real misses::

    fail output_setup/func/SS: -0.006164 ns (at least 0), u_tx_slice2.tx_data[20]$_DFF_P_/QN to tx2_data[20]; 4 of 831 endpoints miss
    fail hold/func/FF: -0.000964 ns (at least 0), u_tx_frame_builder.write_data[303]$_DFF_P_/QN to u_tx_staging.bank[4].memory.u_macro/wdata_in[47]; 2 of 17628 endpoints miss
    fail slew/func/TT: 127.17 ps (at most 60), u_rx_capture0.write_pointer[2]$_DFF_PN0_/CLK; 30 of 8367 pins over
    fail registers: 192 of 8389 registers' next states differ from the RTL: u_rx_unpacker.beat_data[64], ...

The own checks (make targets) passed all but one target::

    FAIL insertion: core_clk SS: insertion 367.9 ps (u_tx_staging.bank[4].memory.u_macro/wclk), earliest 310.6, skew 57.3 (registers alone 55.5), mean 326.4, over 8009 sinks (20 macro pins), at most 350
    WARN strobe_lag: TX2 SS: strobe 49.5 ps before the latest data bit, planned 40 to 50 after

The scan shift simulation passed on all 16 chains of 6_final.v.

Diagnosis and fixes
-------------------

- TX setup: without the delay chains of C1 each strobe left 20 to 50 ps before its latest data bit. A chain after
  each strobe's gate is now sized from a session with the slow corner alone (commit 852642b).
- Hold at FF: 1 ps at a staging macro's data input, with the flow's 10 ps margin. A margin of 15 ps was tried in
  C2 and took 3,300 more hold buffers, so the margin stays at 10 ps and the miss is watched.
- Clock slew at TT: the flow's clones of the RX write clock inverter (LVT INVx2) each drive write pointer flops and
  a macro's clock pin. They are now swapped to SLVT INVx8.
- RTL equivalence: the netlist names the unpacker's residue words in pairs (residue[0][0] to residue[0][63] for the
  RTL's words 0 and 1), since synthesis inferred a memory and widened it, so the check paired the wrong bits. The
  bench passes on both netlists and equiv passes, so no function differs. The residue is now a packed array, which
  synthesis keeps as plain registers with the RTL's names.
- core_clk insertion: see C2.
