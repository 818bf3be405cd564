================================================
C2: clock tree with the root at the inner corner
================================================

The clock tree stage alone (``make cts``, 8 threads) on the placed database of P3 with commit 852642b, in a build
folder of its own, then ``make targets`` on its database with placement parasitics.

The strobe chains, sized with the slow corner alone, behaved as meant::

    TX slice 1: setup slack -6.7 ps at the slow corner, 4 buffers added
    TX slice 1: setup slack 56.7 ps at the slow corner, 0 buffers added
    TX slice 3: setup slack 17.4 ps at the slow corner, 2 buffers added
    TX slice 3: setup slack 21.9 ps at the slow corner, 2 buffers added
    TX slice 3: setup slack 54.3 ps at the slow corner, 0 buffers added

At 55 to 59 ps of setup slack the strobe came 23 ps after the latest data bit at the slow corner and 11 to 16 ps at
the fast one, with every slice's 129 outputs within 70 ps. Slice 3's first two buffers gained only 4.5 ps, since
its clock gate had been driving the long wire to its pin.

Moving the root to the inner corner did not lower core_clk's insertion::

    FAIL insertion: core_clk SS: insertion 374.9 ps (u_tx_staging.bank[3].memory.u_macro/wclk), earliest 313.3, skew 61.6 (registers alone 55.7), mean 334.4, over 8009 sinks (20 macro pins), at most 350

The latest register's clock path at the slow corner::

     1   15.59   56.01   33.73   33.73 ^ core_clk (in)
     2   17.29  104.73   61.52   95.26 ^ u_core_clock_mux.u_clock_select/Y (AO22x2_ASAP7_75t_SL)
     1    2.62   19.34   47.75  143.00 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
     ...                                   five levels of BUFx24, 27 to 34 ps each
    18   60.81   48.74   60.89  361.32 ^ clkbuf_leaf_436_core_clk_root_regs/Y (BUFx24_ASAP7_75t_SL)

The mux took 62 ps to drive 17 fF with a slew of 105 ps, and that slew cost the first buffer 48 ps. A BUFx16f now
sits right at the mux and drives the tree (commit after 852642b). Hold repair with a margin of 15 ps inserted 8,054
buffers against 4,716 at 10 ps in R1, so the margin went back to 10 ps.
