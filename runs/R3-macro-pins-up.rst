==================================================
R3: register file clock pins one level up (failed)
==================================================

``make cts`` and ``make gds`` in a build folder of their own from the placed database of R2, on commit 17878cd,
whose only change to the flow's inputs against R2 hangs each register file's core_clk pin one level above its
nearest leaf. Then ``make targets`` and the whole sign-off run (stopped after the timing, layout and deck checks,
once the result was clear).

The idea was to take the latest sink of R2's tree, a macro clock pin on a leaf net, back within the limit. It
made things worse::

    FAIL insertion: core_clk SS: insertion 450.8 ps (u_rx_deskew.g_slice[1].u_write_pointer_sync.first_stage[0]$_DFF_P_/CLK), earliest 281.4, skew 169.4 (registers alone 169.4), mean 310.6, over 8009 sinks (20 macro pins), at most 350
    fail slew/func/SS: 18 pins over; worst clkbuf_leaf_158_core_clock_root8737_regs/A 0.4129 ns (at most 0.32)
    fail slew/func/TT: 74.155 ps (at most 60), u_tx_frame_builder.queue_entry[58][7]$_DFFE_PP_/CLK; 2 of 8367 pins over

The parent nets are long and lightly driven, so the macro pins' load gave them 0.41 ns of slew, and every leaf
below them came late. Hold repair at the tree also rose from 4,407 to 5,510 buffers. Most of the new misses were in
the units that capture the macros' read data (rx_deskew from 22 to 166 endpoints, tx_staging from 70 to 173),
which an earlier macro clock brings closer to hold. The scripts returned to R2's (commit 0dad4f5), where the
routed insertion is 343.0 ps and the macro pins sit within the registers' spread.
