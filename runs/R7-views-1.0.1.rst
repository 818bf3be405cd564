=========================================
R7 views 1.0.1: early and late models
=========================================

``make views`` on a copy of run R7's build folder (commit 5a5931c's databases), with the view scripts of commit
99953f6, then ``make views-read-fault``, ``make views-compare-fault``, ``make views-tx-crpr`` and
``make views-compare-old OLD_VIEWS=<release 1.0's views>``. The design and its databases are those of R7; only
the views are new. The three corners ran side by side (scripts/corner_views.sh, 4 threads each), and the whole
rule took about 12 minutes.

What changed from release 1.0
-----------------------------

* Two models per corner. Release 1.0 wrote one model per corner with write_timing_model's single table per arc,
  taken from the late analysis without derates and counted from a clock pin with no driver. Now every delay, slew
  and check is measured on the routed block timed as signed off (the SDC's BUFx4_ASAP7_75t_L driver and 4 fF,
  derates, propagated clocks), latest into vireo_d2d_CORNER.lib and earliest into vireo_d2d_CORNER_early.lib,
  less the delay that a top computes for the same driver into the model's pins (scripts/pin_drive.tcl). Output
  tables run over eight loads from 1.44 to 92.16 fF, 4 fF among them, and output pins carry no capacitance of
  their own.
* Hand-off SDCs at TT as well, and with other offsets. The fabric, AXI and scan port delays now move by the
  reference register's late clock arrival (-max delays) and early arrival (-min), which is what OpenSTA adds for
  the block's -reference_pin at sign-off; release 1.0 moved them all by the registers' mean insertion without the
  driver (248.8 ps for core_clk at SS, against 291.60 late and 250.98 early now).
* A comparison of every port (views-compare) in place of release 1.0's hand-made table of the TX and RX slices.

Views and the read check
------------------------

::

    finish_timing_model: 839 outputs at 8 loads, 3270 checks measured, 0 kept from write_timing_model (none),
      0 unclocked output paths                                                        (each corner)
    reference core_clk SS: u_tx_packer.residue_words[352]$_DFF_P_/CLK, early 250.98 ps, late 291.60 ps
    reference cfg_clk SS: u_cfg_regs.s_axi_rdata[2]$_SDFFE_PN0P_/CLK, early 250.53 ps, late 290.88 ps
    reference core_clk FF: u_tx_frame_builder.queue_entry[46][3]$_DFFE_PP_/CLK, early 175.56 ps, late 203.53 ps
    READ lib_SS ok cell vireo_d2d, 32 single and 21 bus pins, 4960 arcs, 1 arc sets from core_clk to tx_fwd_clk0
    READ lib_SS_early ok (the same counts; likewise lib_TT, lib_TT_early, lib_FF, lib_FF_early)
    READ sdc_func_TT ok 8 clocks, worst setup 71.3 and hold -27.0 ps on the netlist without parasitics
    READ sdc_shift_TT ok 5 clocks, worst setup 435.0 and hold -128.7 ps on the netlist without parasitics
    views-read-fault: 7 faults caught

The GDS, LEF, netlist and SPEF read back as in release 1.0 (the record of R7's views). The SDC read check reads
each file on the netlist without parasitics or drivers, so its slacks only show that every clock, port and
exception resolves.

Model against flat timing
-------------------------

views-compare reads the flat block (6_final.odb, 6_final.spef, the block's func SDC) and the models in a wrapper
(late with read_liberty -max, early with -min, the hand-off func SDC of the corner, the same driver and load,
derate 1.0 on the instance), one corner per session, and compares 4,948 values over nine port classes::

    MODEL SS ok 4948 values over 9 port classes, no credit above 1 ps
    MODEL TT ok 4948 values over 9 port classes, no credit above 1 ps
    MODEL FF ok 4948 values over 9 port classes, no credit above 1 ps

Lines of build/views/compare/SS.rpt::

    class       value   ports    credit at                       pessimism at
    fabric in   setup     522     -0.00 fab_tx_data[140]              0.00 fab_tx_data[141]
    fabric out  early     266      0.00 fab_rx_data[0]                0.00 fab_rx_data[146]
    RX data     setup     256      0.00 rx1_data[14]                  0.00 rx1_data[76]
    TX data     early     512      0.00 tx0_data[0]                   0.00 tx0_data[22]
    TX data     setup     512    -29.76 tx2_data[100]                37.37 tx3_data[0]
    strobes     early       4      0.00 tx_fwd_clk0                  -0.00 tx_fwd_clk0
    resets      setup       2      0.00 cfg_rst_n                    -0.00 cfg_rst_n
    scan out    setup      16   -109.40 scan_out[15]                299.72 scan_out[9]

The whole table at SS, TT and FF is in the integration notes, section Timing models and constraints. Not compared:
the clock inputs, which are timed in every class, and scan_in, scan_en and scan_mode, which func mode holds
constant; the shift mode has no model; and the supply pins. Inputs that nothing reads (fab_tx_keep[0],
s_axi_araddr[1:0], s_axi_awaddr[1:0] and s_axi_wdata[7] and [31:9]) and the constant outputs s_axi_bresp and
s_axi_rresp have no path and so no value on either side.

Pessimism above 10 ps, with its cause:

* TX setup and hold: 29.76 to 37.37 ps at SS, 23.13 to 29.27 at TT and 19.92 to 25.31 at FF. views-tx-crpr
  reports exactly these ranges as the clock reconvergence credit that flat timing gives the 512 TX data pins for
  the core_clk path that the strobe and its data share, which separate model arcs cannot carry::

      TX CRPR SS setup: 512 pins, 29.76 to 37.37 ps
      TX CRPR TT setup: 512 pins, 23.13 to 29.27 ps
      TX CRPR FF setup: 512 pins, 19.92 to 25.31 ps

* scan_out setup: 80 to 300 ps. In func mode the pins are bounded by set_max_delay -ignore_clock_latency, which
  leaves the clock tree out, while the model's arc from the clock pin includes it.

Fault case::

    MODEL SS FAIL 2 values give the top more than 1 ps of credit or are missing:
      fab_rx_data[0] - hold: model 94.79, flat 89.80 ps (5.00 ps of credit)
      fab_rx_data[0] core_clk early: model 355.77, flat 350.77 ps (5.00 ps of credit)
    views-compare-fault: 1 faults caught

The fault makes every delay table of fab_rx_data[0] in a copy of the early SS model 5 ps later
(tests/cases/model_compare_faults.txt).

Two misses were found and mended while the comparison was written, before this run: the resets' checks had kept
write_timing_model's recovery values, which read up to 259 ps better than their set_max_delay bound at SS, and
then missed the bound that ends at the core reset's scan bypass gate, which is the worst at TT and FF (13.1 ps of
credit at FF). Both are now measured as bounds.

Release 1.0 against release 1.0.1
---------------------------------

views-compare-old timed release 1.0's views (its one model per corner, read for both analyses and derated by the
top as its notes had it, and its hand-off SDCs at SS and FF; it had none at TT) against the same flat timing:

.. list-table:: Largest credit to the top, model minus flat (ps); release 1.0 against release 1.0.1
   :header-rows: 1

   * - Ports
     - Value
     - 1.0 at SS
     - 1.0.1 at SS
     - 1.0 at FF
     - 1.0.1 at FF
   * - fabric in
     - setup
     - 51.58 (fab_rx_ready)
     - 0.00
     - 28.56 (fab_tx_data[343])
     - 0.00
   * - fabric in
     - hold
     - -8.50
     - 0.00
     - 0.48
     - 0.00
   * - fabric out
     - early
     - 191.20 (fab_tx_ready)
     - 0.00
     - 103.35 (fab_tx_ready)
     - 0.00
   * - fabric out
     - late
     - -13.31
     - 0.00
     - -7.58
     - 0.00
   * - fabric out
     - setup
     - -56.11
     - 0.00
     - -30.81
     - 0.00
   * - fabric out
     - hold
     - 193.37 (fab_tx_ready)
     - 0.00
     - 98.61 (fab_tx_ready)
     - 0.00
   * - AXI in
     - setup
     - 34.65 (s_axi_araddr[7])
     - 0.00
     - 18.15 (s_axi_araddr[7])
     - 0.00
   * - AXI in
     - hold
     - 8.37 (s_axi_wstrb[2])
     - 0.00
     - 5.48 (s_axi_bready)
     - 0.00
   * - AXI out
     - early
     - 176.18 (s_axi_arready)
     - 0.00
     - 102.67 (s_axi_arready)
     - 0.00
   * - AXI out
     - late
     - -7.57
     - 0.00
     - -4.13
     - 0.00
   * - AXI out
     - setup
     - -38.55
     - 0.00
     - -20.22
     - 0.00
   * - AXI out
     - hold
     - 166.81 (s_axi_arready)
     - 0.00
     - 96.23 (s_axi_arready)
     - 0.00
   * - RX data
     - setup
     - 2.29 (rx0_data[20])
     - 0.00
     - 1.16 (rx1_data[51])
     - 0.00
   * - RX data
     - hold
     - -0.81
     - 0.00
     - -0.79
     - 0.00
   * - TX data
     - early
     - 28.36 (tx0_data[118])
     - 0.00
     - 17.45 (tx0_data[118])
     - 0.00
   * - TX data
     - late
     - -14.46
     - 0.00
     - -8.36
     - 0.00
   * - TX data
     - setup
     - -12.00
     - -29.76
     - -9.21
     - -19.92
   * - TX data
     - hold
     - -13.63
     - -29.76
     - -10.10
     - -19.92
   * - strobes
     - early
     - 29.28 (tx_fwd_clk1)
     - 0.00
     - 17.64 (tx_fwd_clk1)
     - 0.00
   * - strobes
     - late
     - -11.80
     - 0.00
     - -7.12
     - 0.00
   * - resets
     - setup
     - 259.81 (cfg_rst_n)
     - 0.00
     - 155.13 (cfg_rst_n)
     - 0.00
   * - scan out
     - early
     - 30.29 (scan_out[3])
     - 0.00
     - 21.48 (scan_out[9])
     - 0.00
   * - scan out
     - late
     - 0.08
     - 0.00
     - -0.33
     - 0.00
   * - scan out
     - setup
     - -118.08
     - -109.40
     - -83.85
     - -79.67

Release 1.0 failed the comparison at both corners (1,992 values at SS and 1,785 at FF over 1 ps). Its hold
credit on the fabric and AXI outputs came from the single late table, which read the earliest arrival of
fab_tx_ready 191 ps late at SS; its setup credit on the fabric and AXI inputs from the hand-off offset, which moved
the -max input delays by 248.8 ps where sign-off moves them by 291.6 ps; its RX setup credit of 2.3 ps from the
missing driver; and the resets' credit from write_timing_model's recovery checks against their bound.

Not done in this run: the models were not read by a tool other than OpenSTA, and no top was timed with them.

Release run
-----------

On a clean checkout of the release commit 412aee9 (tag v1.0.1), with a copy of run R7's build folder:
``signoff run signoff/vireo_d2d.toml --release -j 8`` took 11 minutes and ended::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS vireo_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal R7's: setup +12.4 ps, hold +3.0 ps, cell area 7,703.2 µm², 139.53 mW. Beside it ``make views
VIEW_THREADS=2`` on the same checkout passed the read check and ended ``MODEL SS ok``, ``MODEL TT ok`` and ``MODEL
FF ok`` as above. Its six SDCs, the LEF and the three comparison reports are byte for byte those of the views run
above. Its six models differ only in the order of two arcs of core_rst_n, its checks against rx_clk0 and rx_clk1,
whose values are equal (134.69 ps at SS), since write_timing_model does not keep the order of a pin's clocks.

The commits from 5a5931c to 412aee9 change the view scripts, documents and run records, and no input of ``make
signoff``, so the signing run was not repeated.
