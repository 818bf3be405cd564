# Vireo-D2D constraints in ps and fF, read alone by the flow and through func.sdc or shift.sdc at sign-off

source /opt/signoff/sdc.tcl

# Mode
# The flow reads this file with no mode set and sees the clocks of both modes at once.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}
set functional [expr {$::sdc_mode ne "shift"}]
set shift [expr {$::sdc_mode ne "func"}]

# Speed grade
# Each configuration's mode files set the grade; the flow and the project's scripts take it from VIREO_GRADE, which
# the Makefile sets. A run without either stops here rather than time the block at a grade that nobody chose.
if {![info exists ::sdc_grade]} {
  if {![info exists ::env(VIREO_GRADE)]} {
    error "vireo_d2d.sdc: no speed grade; set ::sdc_grade or VIREO_GRADE to 8g5 or 9g6"
  }
  set ::sdc_grade $::env(VIREO_GRADE)
}

# Periods and budgets of each grade, in ps (specification, section Clocks and budgets by speed grade). core_clk is
# the PHY's word clock, 8 bits per wire a cycle; cfg_clk and rx_clkN run at half its rate. Setup uncertainty is 3% of
# each period, rounded up. The fabric budget and the TX setup budget are 40% of the core_clk period, shared with a
# neighbour on the same clock, and scale with it; the RX window and the AXI budget are wire and the PHY's
# clock-to-output, and do not.
#   core      core_clk and tx_fwd_clkN period
#   cfg       cfg_clk period, exactly twice core's (see cfg_clk below)
#   rx        rx_clkN period
#   core_unc  setup uncertainty of core_clk and tx_fwd_clkN
#   cfg_unc   setup uncertainty of cfg_clk and rx_clkN
#   fabric    fabric input and output budget
#   tx_setup  TX data setup budget against the strobe
switch -- $::sdc_grade {
  8g5 {
    # 8.5 Gb/s a wire, core_clk at 1.0625 GHz: releases 1.x, as frozen
    array set grade {core 941.176 cfg 1882.352 rx 1882.353 core_unc 28.236 cfg_unc 56.471 fabric 376 tx_setup 376}
  }
  9g6 {
    # 9.6 Gb/s a wire, core_clk at 1.2 GHz: release 2.0
    array set grade {core 833.333 cfg 1666.666 rx 1666.667 core_unc 25.000 cfg_unc 50.000 fabric 333 tx_setup 333}
  }
  default {
    error "vireo_d2d.sdc: unknown speed grade '$::sdc_grade'; the grades are 8g5 and 9g6"
  }
}

if {$functional} {
  # core_clk
  create_clock -name core_clk -period $grade(core) [get_ports core_clk]
  set_clock_uncertainty -setup $grade(core_unc) [get_clocks core_clk]
  set_clock_uncertainty -hold 10 [get_clocks core_clk]

  # cfg_clk
  # The period is exactly twice core_clk's, 1 fs under the nominal one (1882.353 or 1666.667 ps). With the nominal
  # value the two waveforms drift apart by 1 fs a cycle, and core-to-cfg paths would be given a setup window of 1 fs.
  create_clock -name cfg_clk -period $grade(cfg) [get_ports cfg_clk]
  set_clock_uncertainty -setup $grade(cfg_unc) [get_clocks cfg_clk]
  set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

  # rx_clk0 and rx_clk1
  # No duty cycle is given for the forwarded RX clocks, so their falling edge, which writes the macro pair and
  # advances the write pointer, is taken at half the period.
  foreach slice {0 1} {
    create_clock -name rx_clk$slice -period $grade(rx) [get_ports rx_clk$slice]
    set_clock_uncertainty -setup $grade(cfg_unc) [get_clocks rx_clk$slice]
    set_clock_uncertainty -hold 10 [get_clocks rx_clk$slice]
  }

  # tx_fwd_clk0 to tx_fwd_clk3
  foreach slice {0 1 2 3} {
    # The strobe is core_clk inverted and then gated per row, so it is an inverted copy of core_clk on its output
    # port and rises in the middle of the row. The TX data counts from this pin.
    create_generated_clock -name tx_fwd_clk$slice -source [get_ports core_clk] -divide_by 1 -invert \
      [get_ports tx_fwd_clk$slice]
    set_clock_uncertainty -setup $grade(core_unc) [get_clocks tx_fwd_clk$slice]
    set_clock_uncertainty -hold 10 [get_clocks tx_fwd_clk$slice]
  }

  # Before the tree an ideal strobe leaves out its own inverter, clock gate and port buffer, which the TX data
  # bits do not pass. They are given 50 ps here, so that placement does not chase a TX setup miss that the tree
  # removes. Propagated clocks ignore this latency.
  if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency 50 [get_clocks {tx_fwd_clk0 tx_fwd_clk1 tx_fwd_clk2 tx_fwd_clk3}]
  }
}

if {$shift} {
  # scan_clk
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
}

if {$::sdc_mode eq "shift"} {
  # tx_fwd_clk0 to tx_fwd_clk3 in shift mode
  foreach slice {0 1 2 3} {
    # Through the clock muxes the strobe forwards scan_clk, inverted and gated, so its pin carries a clock here too
    create_generated_clock -name tx_fwd_clk$slice -source [get_ports scan_clk] -divide_by 1 -invert \
      [get_ports tx_fwd_clk$slice]
    set_clock_uncertainty -setup 300 [get_clocks tx_fwd_clk$slice]
    set_clock_uncertainty -hold 10 [get_clocks tx_fwd_clk$slice]
  }
}

if {$::sdc_mode eq "flow"} {
  # Every clock root passes a scan clock mux, so in the flow each register sees scan_clk and its functional clock at
  # once. Only one of them is ever selected, so no path runs between the two groups.
  set_clock_groups -logically_exclusive -group scan_clk \
    -group {core_clk cfg_clk rx_clk0 rx_clk1 tx_fwd_clk0 tx_fwd_clk1 tx_fwd_clk2 tx_fwd_clk3}
}

if {$::sdc_mode eq "func"} {
  # The clock muxes pass the functional clocks and the reset synchronizers are in the reset paths
  set_case_analysis 0 [get_ports scan_mode]

  # Scan flops take their functional input, and the strobe clock gates obey their row enables
  set_case_analysis 0 [get_ports scan_en]
}

if {$::sdc_mode eq "shift"} {
  # Every clock mux passes scan_clk. scan_en stays free, so that shift and capture paths are both timed.
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads at every pin
# The block's timing views are written without the driver, since a timing model would add it to every arc and the
# chip's own driver is counted again at the top.
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Fanout
# The unpacker's rotate amount selects across its whole barrel rotator: one of its bits reached 115 gates behind
# a single placement buffer, whose loads saw 0.3234 ns of slew at FF against Liberty's 0.32 ns (run R4). Repair
# splits every net above 48 loads, and sign-off holds the same limit.
set_max_fanout 48 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macros have a typical view only, so their delays take 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Ideal clocks before the tree, propagated after it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port groups
set fabric_inputs [get_ports {fab_tx_valid fab_tx_data[*] fab_tx_keep[*] fab_tx_last fab_tx_type[*] fab_rx_ready}]
set fabric_outputs [get_ports {fab_tx_ready fab_rx_valid fab_rx_data[*] fab_rx_keep[*] fab_rx_last fab_rx_type[*]
  fab_rx_error}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
  s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]}]
set rx_inputs [get_ports {rx0_data[*] rx1_data[*]}]
set tx_outputs [get_ports {tx0_data[*] tx1_data[*] tx2_data[*] tx3_data[*]}]

if {$shift} {
  # Scan ports, on scan_clk
  set scan [at_mean_arrival scan_clk]
  set scan_inputs [get_ports {scan_in[*] scan_en}]
  set scan_outputs [get_ports {scan_out[*]}]
  set_input_delay {*}$scan -max 4000 $scan_inputs
  set_input_delay {*}$scan -min 0 $scan_inputs
  set_output_delay {*}$scan -max 4000 $scan_outputs
  set_output_delay {*}$scan -min 0 $scan_outputs

  # Every other data port, on scan_clk with the same budget, so that the capture cycle is timed at the pins too
  set test_inputs [concat $fabric_inputs $axi_inputs $rx_inputs]
  set test_outputs [concat $fabric_outputs $axi_outputs $tx_outputs]
  set_input_delay {*}$scan -max 4000 $test_inputs
  set_input_delay {*}$scan -min 0 $test_inputs
  set_output_delay {*}$scan -max 4000 $test_outputs
  set_output_delay {*}$scan -min 0 $test_outputs
}

# In the flow a data port carries the delays of both modes. The scan_clk ones come first and replace whatever an
# earlier reading left, and the functional ones are added beside them, so that the file can be read again after
# the tree without unsetting a delay that has a reference pin.
set add [expr {$::sdc_mode eq "flow" ? "-add_delay" : ""}]

if {$functional} {
  # Fabric TX in and RX out, on core_clk
  set fabric [at_mean_arrival core_clk]
  set_input_delay {*}$fabric -max $grade(fabric) {*}$add $fabric_inputs
  set_input_delay {*}$fabric -min 0 {*}$add $fabric_inputs
  set_output_delay {*}$fabric -max $grade(fabric) {*}$add $fabric_outputs
  set_output_delay {*}$fabric -min 0 {*}$add $fabric_outputs

  # AXI4-Lite, on cfg_clk
  set axi [at_mean_arrival cfg_clk]
  set_input_delay {*}$axi -max 1035 {*}$add $axi_inputs
  set_input_delay {*}$axi -min 0 {*}$add $axi_inputs
  set_output_delay {*}$axi -max 1035 {*}$add $axi_outputs
  set_output_delay {*}$axi -min 0 {*}$add $axi_outputs

  # RX slices, after the rising edge of their own rx_clk at its pin
  foreach slice {0 1} {
    set_input_delay -clock rx_clk$slice -max 850 {*}$add [get_ports rx${slice}_data[*]]
    set_input_delay -clock rx_clk$slice -min 150 {*}$add [get_ports rx${slice}_data[*]]
  }

  # TX slices, against the rising edge of their own strobe at its pin
  foreach slice {0 1 2 3} {
    set_output_delay -clock tx_fwd_clk$slice -max $grade(tx_setup) {*}$add [get_ports tx${slice}_data[*]]
    set_output_delay -clock tx_fwd_clk$slice -min -60 {*}$add [get_ports tx${slice}_data[*]]
  }
}

if {$::sdc_mode eq "func"} {
  # With scan_en = 0 the scan inputs are don't-care, so they are held at 0 to keep the Liberty's unconditional
  # scan-input checks out of functional timing
  set_case_analysis 0 [get_ports {scan_in[*]}]

  # The last flop of each chain drives its scan output, which nobody reads in functional mode. The pin is only
  # bounded to one core_clk cycle, so that it is no unconstrained endpoint.
  set_max_delay $grade(core) -ignore_clock_latency -to [get_ports {scan_out[*]}]
}

# Resets
# In functional mode core_rst_n and cfg_rst_n are asynchronous and reach only the reset synchronizers. In shift mode
# the synchronizers are bypassed, so the pins act directly on the registers behind them (synchronous resets of the
# scan flops, the RX write pointers' asynchronous clears and the handshake gates) and are timed on scan_clk like
# every other data port.
set resets [get_ports {core_rst_n cfg_rst_n}]

if {$::sdc_mode eq "func"} {
  # Assertion reaches the synchronizers within one core_clk cycle
  set_max_delay $grade(core) -ignore_clock_latency -from $resets

  # The synchronizers time the release, so the raw pins get no hold or removal check
  set_false_path -hold -from $resets
}

if {$shift} {
  set_input_delay {*}$scan -max 4000 $resets
  set_input_delay {*}$scan -min 0 $resets
}

if {$functional} {
  # RX crossings into core_clk
  # Each slice's Gray write pointer is synchronized into core_clk, and nothing else leaves an rx_clk domain.
  foreach slice {0 1} {
    # The pointer's bits reach the first synchronizer stage within one core_clk cycle, so that the synchronized
    # value is always the old or the new pointer
    set_max_delay $grade(core) -ignore_clock_latency -from [get_clocks rx_clk$slice] -to [get_clocks core_clk]

    # The synchronizer takes the pointer at any phase, so there is no hold check
    set_false_path -hold -from [get_clocks rx_clk$slice] -to [get_clocks core_clk]
  }
}
