=====================
Vireo-D2D interface
=====================

This document gives what is seen at the ports and registers of ``vireo_d2d``. How the link works inside is in the
specification.


Ports
=====

Budgets are given outside the block, at its pins. Every pin is timed with a BUFx4_ASAP7_75t_L driver and a 4 fF
load. The parameter DESKEW_DEPTH (default 6, 4 to 8) sets the core-side deskew depth and changes nothing at the
ports. The block comes in two speed grades with the same ports and pins, 8.5 Gb/s per wire (releases 1.x) and
9.6 Gb/s per wire (release 2.0), and the table gives the budgets of both. The specification, section Speed grades,
derives them.

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 13 16 19 19

   * - Port
     - Width
     - Dir
     - Clock
     - Pin side
     - Budget, 8.5 Gb/s
     - Budget, 9.6 Gb/s
   * - core_clk
     - 1
     - in
     -
     - south
     - 941.176 ps period
     - 833.333 ps period
   * - cfg_clk
     - 1
     - in
     -
     - south
     - 1882.353 ps, 2:1 with core_clk, rising edges aligned
     - 1666.667 ps, 2:1 with core_clk, rising edges aligned
   * - scan_clk
     - 1
     - in
     -
     - south
     - 10 ns, shift mode only
     - 10 ns, shift mode only
   * - core_rst_n
     - 1
     - in
     - asynchronous
     - south
     - low for at least 8 core_clk cycles
     - low for at least 8 core_clk cycles
   * - cfg_rst_n
     - 1
     - in
     - asynchronous
     - south
     - low for at least 4 cfg_clk cycles
     - low for at least 4 cfg_clk cycles
   * - scan_en
     - 1
     - in
     - scan_clk
     - south
     - 4.0 ns outside in shift, 0 in func
     - 4.0 ns outside in shift, 0 in func
   * - scan_mode
     - 1
     - in
     - constant
     - south
     - 0 in func, 1 in shift
     - 0 in func, 1 in shift
   * - scan_in
     - 16
     - in
     - scan_clk
     - south
     - 4.0 ns outside, shift only
     - 4.0 ns outside, shift only
   * - scan_out
     - 16
     - out
     - scan_clk
     - south
     - 4.0 ns outside, shift only
     - 4.0 ns outside, shift only
   * - fab_tx_valid
     - 1
     - in
     - core_clk
     - notch, south inner edge
     - 376 ps outside
     - 333 ps outside
   * - fab_tx_ready
     - 1
     - out
     - core_clk
     - notch, south inner edge
     - 376 ps outside
     - 333 ps outside
   * - fab_tx_data
     - 512
     - in
     - core_clk
     - notch, south inner edge
     - 376 ps outside
     - 333 ps outside
   * - fab_tx_keep
     - 4
     - in
     - core_clk
     - notch, south inner edge
     - 376 ps outside
     - 333 ps outside
   * - fab_tx_last
     - 1
     - in
     - core_clk
     - notch, south inner edge
     - 376 ps outside
     - 333 ps outside
   * - fab_tx_type
     - 4
     - in
     - core_clk
     - notch, south inner edge
     - 376 ps outside
     - 333 ps outside
   * - fab_rx_valid
     - 1
     - out
     - core_clk
     - notch, east inner edge
     - 376 ps outside
     - 333 ps outside
   * - fab_rx_ready
     - 1
     - in
     - core_clk
     - notch, east inner edge
     - 376 ps outside
     - 333 ps outside
   * - fab_rx_data
     - 256
     - out
     - core_clk
     - notch, east inner edge
     - 376 ps outside
     - 333 ps outside
   * - fab_rx_keep
     - 2
     - out
     - core_clk
     - notch, east inner edge
     - 376 ps outside
     - 333 ps outside
   * - fab_rx_last
     - 1
     - out
     - core_clk
     - notch, east inner edge
     - 376 ps outside
     - 333 ps outside
   * - fab_rx_type
     - 4
     - out
     - core_clk
     - notch, east inner edge
     - 376 ps outside
     - 333 ps outside
   * - fab_rx_error
     - 1
     - out
     - core_clk
     - notch, east inner edge
     - 376 ps outside
     - 333 ps outside
   * - tx0_data .. tx3_data
     - 128 each
     - out
     - tx_fwd_clkN
     - east, TX0 to TX3
     - setup 376 ps, hold 60 ps against tx_fwd_clkN at its pin
     - setup 333 ps, hold 60 ps against tx_fwd_clkN at its pin
   * - tx_fwd_clk0 .. tx_fwd_clk3
     - 1 each
     - out
     - from core_clk
     - east, middle of TXN
     - 941.176 ps, inverted core_clk gated per row
     - 833.333 ps, inverted core_clk gated per row
   * - rx0_data, rx1_data
     - 128 each
     - in
     - rx_clkN
     - east, RX0 and RX1
     - 150 ps minimum, 850 ps maximum after rx_clkN at its pin
     - 150 ps minimum, 850 ps maximum after rx_clkN at its pin
   * - rx_clk0, rx_clk1
     - 1 each
     - in
     -
     - east, middle of RXN
     - 1882.353 ps nominal, forwarded strobe
     - 1666.667 ps nominal, forwarded strobe
   * - s_axi_awvalid
     - 1
     - in
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_awready
     - 1
     - out
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_awaddr
     - 12
     - in
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_wvalid
     - 1
     - in
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_wready
     - 1
     - out
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_wdata
     - 32
     - in
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_wstrb
     - 4
     - in
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_bvalid
     - 1
     - out
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_bready
     - 1
     - in
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_bresp
     - 2
     - out
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_arvalid
     - 1
     - in
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_arready
     - 1
     - out
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_araddr
     - 12
     - in
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_rvalid
     - 1
     - out
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_rready
     - 1
     - in
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_rdata
     - 32
     - out
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside
   * - s_axi_rresp
     - 2
     - out
     - cfg_clk
     - south
     - 1035 ps outside
     - 1035 ps outside

Fabric and AXI outputs have a hold requirement of 0 ps, and their inputs a minimum delay of 0 ps. scan_out is tied
low in the RTL and connected when the chains are stitched after placement.

On the east edge the slices run south to north as TX0, TX1, TX2, TX3, RX0, RX1. Within a slice bit 0 is at the
south end, the bit order is monotonic, and the strobe or clock pin sits between bits 63 and 64.


Fabric TX beats
===============

A beat is taken at a rising edge of core_clk when fab_tx_valid and fab_tx_ready are both high. Flit f of a beat is
fab_tx_data[f*128 +: 128] for f = 0 to 3, and fab_tx_keep[f] marks flit f valid. A frame of n flits (n = 1 to 8)
is one beat when n is at most 4, with fab_tx_last = 1. A frame of 5 to 8 flits is two beats, the first with
fab_tx_keep = 4'b1111 and fab_tx_last = 0, the second with fab_tx_last = 1. fab_tx_type is the same on all beats
of a frame. Payload word j of a frame (j = 0 to 4n - 1) is bits [(j%4)*32 +: 32] of flit j/4.

Type 0 is reserved for the link. A fabric frame of type 0 is taken and discarded.

fab_tx_ready is a register output. At each edge it is set high while the link is active and the staging has room
for two more beats and the header queue for two more frames, a beat taken at that edge not counted, whatever the TX
state. Frames taken before the link has trained wait in staging. fab_tx_ready does not depend on fab_tx_valid in
the same cycle. It may fall between the two beats of a frame. While the link is not active it is
low, except that a frame in progress when the link stops is taken to its last beat and discarded. A frame whose
last beat has been taken but which has not been sent when the link stops is lost. The protocol above the link
owns recovery of such frames.

Fabric RX beats
===============

A beat is passed at a rising edge of core_clk when fab_rx_valid and fab_rx_ready are both high. While fab_rx_valid
is high and fab_rx_ready is low, fab_rx_data, fab_rx_keep, fab_rx_last, fab_rx_type and fab_rx_error hold their
values. Flit f of a beat is fab_rx_data[f*128 +: 128] for f = 0 and 1, and fab_rx_keep[f] marks it valid. A frame
of n flits is ceil(n/2) beats. Every beat but the last has fab_rx_keep = 2'b11, the last has 2'b01 or 2'b11 and
fab_rx_last = 1, and fab_rx_type is the frame's type on all its beats. The words of a frame appear in the order in
which the far die's fabric presented them. Type 0 never appears.

fab_rx_error is 0 except on the last beat of a frame:

* A frame whose CRC fails ends normally, with its last beat carrying fab_rx_error = 1.
* When the link goes down for another cause, or LINK_ENABLE clears, or cfg_rst_n is asserted, while a frame is in
  progress at the output, the frame ends with an extra beat that has fab_rx_last = 1, fab_rx_error = 1 and
  fab_rx_keep = 2'b00. Its data are undefined. A frame is in progress at the output from the cycle its first beat
  is presented until its last beat is presented. A beat already presented is completed first, and no further beat of
  that frame follows the error beat.
* A frame none of whose beats has been presented is dropped without any beat.

A beat presented when the link stops, the error beat that then ends its frame, and the last beat of a frame whose
CRC failed may be passed after the link has started again, ahead of every frame of the new session.

Under core_rst_n fab_rx_valid falls without an error beat, since the fabric shares that reset.

Integration rules
=================

The block does not check these rules, and its behaviour is undefined when they are broken.

* fab_rx_ready must not wait on fab_tx progress of this link. Returns for our TX ride behind RX data, so such a
  dependence can deadlock the link.
* The fabric sends no frame longer than two beats. fab_tx_keep is contiguous from flit 0 and not zero, and the
  first beat of a two-beat frame is full.
* core_rst_n is shared with the fabric.
* The far die's TX width equals our RX_WIDTH, and its RX width equals our TX_WIDTH. The far die follows the link
  format of the specification, including sending the rows of a frame on consecutive strobe edges.
* The clocks run at the periods of the speed grade that is integrated. Releases 1.x are not timed for a 1.2 GHz
  core_clk.


Slice pin timing
================

Each TX slice changes its data at the rising edge of core_clk, delayed through the block. tx_fwd_clkN is the
inverted core_clk gated per row. It idles low, rises in the middle of the row, half a core_clk period after the
data change, and falls at the end of the row. A slice sends at most one row per core_clk cycle. At the pins the
data must meet the grade's setup (376 ps at 8.5 Gb/s, 333 ps at 9.6 Gb/s) and 60 ps of hold against the rising
edge of tx_fwd_clkN, and the spread of a slice's 128 data outputs and its tx_fwd_clk is at most 80 ps at SS and at
FF, counted over both edges of every output, each early and late with OCV, with the clock path that two edges share
credited. Inside that spread the strobe is placed 40 to 50 ps after the latest data bit at SS. Inactive slices (above the TX
width) keep their strobe low.

Each RX slice is captured on the rising edge of rx_clkN, and the falling edge that follows writes the row into the
slice's FIFO, so the clock must return low after each row. The data change between 150 ps and 850 ps after a
rising edge at the pin, at both grades. rx_clkN is timed at the grade's rx_clk period with a 50% duty cycle, and a
slice receives at most one row per rx_clk period. rx_clkN may be up to 0.2% away from its nominal frequency. The
rx_clk of an inactive slice may stay low. The RX aligns the two slices for any skew between rx_clk0 and rx_clk1 of
up to 4 rows.

The per-slice pin timing table is handed to the PHY owner with the other hand-off views. For every slice and
corner (SS and FF) it gives the setup margin, the hold margin and the output skew (TX) or capture spread (RX),
taken from the routed design's timing at that corner. The table below is that of the 8.5 Gb/s grade, and the
9.6 Gb/s grade's measured table follows in subsection Pin timing at 9.6 Gb/s.

The table below is that of release 1.3, signed off in run R17, with parasitics extracted by the flow and one
corner's Liberty per session. Setup and hold margins are the worst slack over the slice's ports against the
constraints above. The TX skew spans every edge of the 128 data bits and the strobe at the pins, each early and late
with OCV, with the clock path that two edges share credited, so it equals half the period less the PHY's 60 ps, the
10 ps of hold uncertainty and the hold margin. At SS the strobe comes 41.8 to 44.7 ps after the latest data bit,
within the planned 40 to 50 ps. At FF the lag scales down to about 20 ps. The tables of earlier releases are in
this document at their tags; their skew column counted the late arrivals alone.

.. list-table:: Pin timing by slice of release 1.3, signing run R17 (generated by make targets, scripts/targets/check_targets.tcl)
   :header-rows: 1
   :widths: 14 12 24 24 26

   * - Slice
     - Corner
     - Setup margin (ps)
     - Hold margin (ps)
     - Output skew or capture spread (ps)
   * - TX0
     - SS
     - 78.1
     - 328.0
     - 72.6
   * - TX0
     - FF
     - 69.1
     - 362.2
     - 38.4
   * - TX1
     - SS
     - 78.8
     - 325.0
     - 75.5
   * - TX1
     - FF
     - 69.8
     - 360.9
     - 39.7
   * - TX2
     - SS
     - 77.3
     - 327.1
     - 73.5
   * - TX2
     - FF
     - 68.4
     - 362.3
     - 38.3
   * - TX3
     - SS
     - 76.1
     - 330.1
     - 70.5
   * - TX3
     - FF
     - 69.8
     - 362.1
     - 38.5
   * - RX0
     - SS
     - 1009.5
     - 44.9
     - 10.9
   * - RX0
     - FF
     - 1003.6
     - 68.5
     - 11.9
   * - RX1
     - SS
     - 1015.3
     - 26.7
     - 15.7
   * - RX1
     - FF
     - 1015.6
     - 54.5
     - 15.6

Pin timing at 9.6 Gb/s
----------------------

The grade has its own placement, clock trees and routing, so its table is measured on its own routed database with
the grade's budgets (333 ps of TX setup, 60 ps of hold, RX data 150 to 850 ps after an rx_clk edge of 1666.667 ps).
The table below is that of release 2.2, signed off in run R17. At SS the strobe comes 43.4 to 44.8 ps after the
latest data bit. The TX setup margins are a few ps below the 8.5 Gb/s grade's. Half a period is 53.9 ps shorter, and the
smaller setup budget (43 ps) and uncertainty (3.2 ps) give 46.2 ps of it back. The RX hold margins are of the same
size at both grades.

.. list-table:: Pin timing by slice of release 2.2 at 9.6 Gb/s, signing run R17 (generated by make 9g6-targets, scripts/targets/check_targets.tcl)
   :header-rows: 1
   :widths: 14 12 24 24 26

   * - Slice
     - Corner
     - Setup margin (ps)
     - Hold margin (ps)
     - Output skew or capture spread (ps)
   * - TX0
     - SS
     - 71.9
     - 272.5
     - 74.2
   * - TX0
     - FF
     - 66.4
     - 304.2
     - 42.5
   * - TX1
     - SS
     - 71.1
     - 273.1
     - 73.6
   * - TX1
     - FF
     - 65.8
     - 304.1
     - 42.5
   * - TX2
     - SS
     - 71.6
     - 273.0
     - 73.7
   * - TX2
     - FF
     - 65.6
     - 305.1
     - 41.6
   * - TX3
     - SS
     - 70.2
     - 274.1
     - 72.5
   * - TX3
     - FF
     - 63.9
     - 305.7
     - 41.0
   * - RX0
     - SS
     - 799.4
     - 46.8
     - 6.8
   * - RX0
     - FF
     - 796.8
     - 68.9
     - 7.5
   * - RX1
     - SS
     - 805.5
     - 27.7
     - 15.0
   * - RX1
     - FF
     - 806.3
     - 56.5
     - 13.5

Pins and pin timing of derivative S
-----------------------------------

Derivative S (releases 2.1 and 2.3, cell vireo_d2d_s) has the same ports, directions, clocks and budgets as the 9.6 Gb/s
grade, on other edges. The PHY strip is on the south edge on M5, with the slices running west to east as TX0, TX1,
TX2, TX3, RX0, RX1 in the south PHY's bump order. Within a slice bit 0 is at the west end, the bit order is
monotonic, and the strobe or clock pin sits between bits 63 and 64. The fabric TX pins are on the notch's west
inner edge on M4, from the inner corner northwards in the order fab_tx_valid, fab_tx_ready, fab_tx_last,
fab_tx_keep[0] to [3], fab_tx_type, fab_tx_data[0] to [511]. The fabric RX pins are on the notch's south inner
edge on M5, from the inner corner eastwards in the order fab_rx_valid, fab_rx_ready, fab_rx_last, fab_rx_error,
fab_rx_keep, fab_rx_type, fab_rx_data[0] to [255]. AXI4-Lite, the clocks and the resets are on the west edge on M4
below the staging row, from the south in the order of the AXI4-Lite port names, then core_clk, cfg_clk, scan_clk,
cfg_rst_n, core_rst_n. The scan ports are on the west edge above the staging row, scan_in[i] and scan_out[i] in
pairs from chain 0 upwards, then scan_en and scan_mode. The specification gives the coordinates (section Pins of S).

S's table is that of release 2.3, measured on its own routed database in the signing run R17 in the same way as
the grade's. At SS the strobe comes 40.8 to 44.8 ps after the latest data bit.

.. list-table:: Pin timing by slice of release 2.3, derivative S, signing run R17 (generated by make s-targets, scripts/targets/check_targets.tcl)
   :header-rows: 1
   :widths: 14 12 24 24 26

   * - Slice
     - Corner
     - Setup margin (ps)
     - Hold margin (ps)
     - Output skew or capture spread (ps)
   * - TX0
     - SS
     - 69.9
     - 272.9
     - 73.7
   * - TX0
     - FF
     - 64.5
     - 303.8
     - 42.8
   * - TX1
     - SS
     - 69.7
     - 270.0
     - 76.6
   * - TX1
     - FF
     - 62.7
     - 305.4
     - 41.3
   * - TX2
     - SS
     - 71.7
     - 272.8
     - 73.9
   * - TX2
     - FF
     - 64.3
     - 305.0
     - 41.6
   * - TX3
     - SS
     - 67.3
     - 276.7
     - 70.0
   * - TX3
     - FF
     - 64.8
     - 303.9
     - 42.8
   * - RX0
     - SS
     - 804.7
     - 35.5
     - 14.1
   * - RX0
     - FF
     - 799.7
     - 59.0
     - 15.0
   * - RX1
     - SS
     - 818.2
     - 26.5
     - 9.2
   * - RX1
     - FF
     - 809.1
     - 55.5
     - 9.5

Registers
=========

The AXI4-Lite slave runs on cfg_clk with a 12-bit byte address, word aligned, and 32-bit data. Address bits 1:0
are ignored. Every access gets an OKAY response (2'b00), and SLVERR is never returned. Unmapped addresses read as 0
and ignore writes, and unlisted bits read as 0. s_axi_wstrb is honoured per byte.

.. list-table::
   :header-rows: 1
   :widths: 9 16 20 9 14 32

   * - Address
     - Register
     - Field
     - Bits
     - Access
     - Reset value
   * - 0x000
     - ID
     - ID
     - 31:0
     - RO
     - 0x56440101 (constant) from release 1.2 on, 0x56440100 in releases 1.0 to 1.1
   * - 0x004
     - LINK_CTRL
     - LINK_ENABLE
     - 0
     - RW
     - 0
   * - 0x004
     - LINK_CTRL
     - TRAIN
     - 1
     - RW
     - 0
   * - 0x004
     - LINK_CTRL
     - TX_WIDTH
     - 5:4
     - RW
     - 0 (0: 1 slice, 1: 2, 2: 4, 3 acts as 4)
   * - 0x004
     - LINK_CTRL
     - RX_WIDTH
     - 8
     - RW
     - 0 (0: 1 slice, 1: 2)
   * - 0x008
     - LINK_STATUS
     - RX_ALIGNED
     - 0
     - RO
     - 0
   * - 0x008
     - LINK_STATUS
     - LINK_DOWN
     - 1
     - RO
     - 1
   * - 0x008
     - LINK_STATUS
     - TX_TRAINING
     - 2
     - RO
     - 0
   * - 0x008
     - LINK_STATUS
     - TX_ACTIVE
     - 3
     - RO
     - 0
   * - 0x008
     - LINK_STATUS
     - RX_TRAFFIC
     - 4
     - RO
     - 0
   * - 0x008
     - LINK_STATUS
     - CRC_ERROR
     - 8
     - RO
     - 0
   * - 0x008
     - LINK_STATUS
     - TYPE_ERROR
     - 9
     - RO
     - 0
   * - 0x008
     - LINK_STATUS
     - OVERFLOW_ERROR
     - 10
     - RO
     - 0
   * - 0x008
     - LINK_STATUS
     - TIMEOUT_ERROR
     - 11
     - RO
     - 0
   * - 0x00C
     - CREDIT_LIMIT
     - limit in rows
     - 6:0
     - RW
     - 120 (0x78)
   * - 0x010
     - CREDIT_STATUS
     - TX credits available
     - 7:0
     - RO
     - 0
   * - 0x010
     - CREDIT_STATUS
     - reserve in use
     - 8
     - RO
     - 0
   * - 0x010
     - CREDIT_STATUS
     - RX freed-row count
     - 24:16
     - RO
     - 0
   * - 0x014
     - ERROR_COUNT
     - CRC errors
     - 7:0
     - RO, write clears
     - 0
   * - 0x014
     - ERROR_COUNT
     - type errors
     - 15:8
     - RO, write clears
     - 0
   * - 0x014
     - ERROR_COUNT
     - overflow errors
     - 23:16
     - RO, write clears
     - 0
   * - 0x014
     - ERROR_COUNT
     - timeout errors
     - 31:24
     - RO, write clears
     - 0

LINK_CTRL and CREDIT_LIMIT are reset by cfg_rst_n. LINK_STATUS, CREDIT_STATUS and ERROR_COUNT show core state and
take the values above on core_rst_n, so LINK_STATUS reads 0x00000002 after a core reset. A cfg reset alone leaves
them as they are.

The fields behave as follows:

* The low byte of ID gives the ECO level, 0 for releases 1.0 to 1.1 and 1 for ECO 1 (release 1.2) and for every
  later release (2.0, 2.1 and the repaired 1.3, 2.2 and 2.3). Bits 31:8 read 0x564401 in every release. The ID
  does not tell the speed grades, the outlines or the repaired releases apart.
* TX_WIDTH 3 reads back as 3 and works as 4 slices.
* A write to CREDIT_LIMIT takes the 7-bit field from bits 6:0 (bits 31:7 are ignored), clamps it into 16 to 120,
  and the register reads back the clamped value. A write of 200 (0xC8) therefore gives 72.
* TX_WIDTH, RX_WIDTH and CREDIT_LIMIT are sampled when the link starts (link_active rises) and held while it is
  active.
* RX_ALIGNED is 1 while the RX is ALIGNED or in TRAFFIC. TX_TRAINING and TX_ACTIVE show the TX state, and both
  are 0 while the TX is IDLE or the link is not active.
* RX_TRAFFIC is 1 while the RX is in TRAFFIC. It clears at the first core_clk edge after the link stops being
  active, so one read can show it together with LINK_DOWN.
* The cause bits are sticky with LINK_DOWN. LINK_DOWN and the cause bits clear on a rising edge of LINK_ENABLE.
  LINK_DOWN set with no cause bit means a core reset.
* The error counters saturate at 255. A counter counts once for each core_clk edge at which its cause is detected,
  also after LINK_DOWN is set, so a CRC check already under way when the link goes down still counts. A write to
  ERROR_COUNT clears each byte whose s_axi_wstrb bit is set, whatever the data. The clear takes effect at the first
  core_clk edge after the cfg_clk edge at which the write completes.
* A LINK_ENABLE clear acts in the core at the first core_clk edge after the cfg_clk edge at which the write
  completes, or at which a cfg reset takes effect. No TX row starts after the second core_clk edge that follows,
  and after it the RX presents no beat but one that ends its frame with fab_rx_error = 1 (the error beat, or the
  last beat of a frame whose CRC failed).
* CREDIT_STATUS shows the TX credit counter (0 to 120), the reserve flag, and the running count of freed RX rows
  that goes into our headers.

AXI transfers
-------------

AW and W may arrive in either order, in the same cycle or apart. A write completes at the cfg_clk edge at which
the later of the two is taken, and the register changes at that edge. s_axi_bvalid rises at the next edge. The
slave holds one write at a time, so s_axi_awready and s_axi_wready stay low from their handshake until the B
handshake. A read's address is taken at an edge, and s_axi_rvalid rises at the next edge with s_axi_rdata sampled
there. s_axi_arready stays low from the AR handshake until the R handshake. Reads and writes proceed
independently. s_axi_awready, s_axi_wready and s_axi_arready are high while the slave is idle.


Resets at the ports
===================

Both resets are asynchronous at the pins and synchronised inside, for assertion and release. Two or three edges
of the domain's clock after its reset pin falls, the handshake outputs of that domain go low: fab_tx_ready and
fab_rx_valid for core_rst_n, and s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid for
cfg_rst_n. They stay low until two or three edges after the pin rises. No transfer is accepted while the logic
behind a port is in reset. A transfer completed in the edges between the pin falling and the outputs going low is
taken by logic that is then reset, and is lost. A master may raise valid in the first cycle after its reset ends,
and the transfer completes once ready comes back. The TX strobes stay low during a core reset.


Concurrent requests
===================

Where two requests meet on one address or resource, the outcome is as below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - An AXI write completes and an AXI read of the same register is taken at the same cfg_clk edge
     - The write is performed first and the read returns the new value. A read returns the effect of every write
       completed at or before its AR handshake, ERROR_COUNT clears included.
   * - AW and W of one write
     - Order is free. The write completes when both have been taken.
   * - A write and a read of different registers
     - Order is free.
   * - An ERROR_COUNT byte is cleared at the core_clk edge at which it counts an error
     - The byte ends at 1.
   * - Two errors of different causes detected at one core_clk edge
     - Both cause bits are set and both counters count.
   * - An IDLE check fails while the next row is waiting
     - The CRC error counts. No word after that row is checked, so an unknown type in the next row is not counted.
   * - A bit error in a length field makes the unpacker read a payload word as the next header
     - That word can carry type 0 with a length, and its unknown type is seen one cycle before the CRC check of
       the frame with the wrong length ends. Both cause bits are then set and both counters count, since the
       CRC result still arrives in the cycle after LINK_DOWN is set.
   * - An error is detected at the edge at which LINK_ENABLE clears
     - LINK_DOWN and the cause bit are set and stay set until the next rising edge of LINK_ENABLE.
   * - LINK_ENABLE is written 1 while it is already 1
     - No edge is seen, and LINK_DOWN stays as it is.
   * - A credit return is applied in the cycle in which a row is charged
     - Both take effect, C' = C - 1 + delta.
   * - A reserve row is sent and a credit return is applied in the same cycle
     - The row goes out on the reserve, since the decision uses C = 0. The return repays the reserve first, so
       C' = delta - 1 with the reserve free, or the reserve stays in use if delta = 0.
   * - Several good headers are parsed in one cycle
     - The last one's count is applied, which equals applying each in turn.
   * - A frame could be released in the cycle in which a return-only row is due
     - The frame is released and its header carries the return.
   * - A row is freed in the cycle in which the packer fills in a header
     - Order is free. The row is reported in that header or the next one, as the count is cumulative.
   * - LINK_ENABLE clears, or the link goes down, or cfg_rst_n is asserted, during a fabric TX frame
     - fab_tx_ready stays high up to the frame's last beat, and the whole frame is discarded. fab_tx_ready then
       stays low while the link is not active. The frame is discarded even if the link starts again before its
       last beat.
   * - LINK_ENABLE clears during an RX frame at the fabric output
     - The frame ends with a beat that has fab_rx_last = 1, fab_rx_error = 1 and fab_rx_keep = 2'b00.
   * - TX_WIDTH, RX_WIDTH or CREDIT_LIMIT is written while the link is active
     - The register reads back the new value at once. The core keeps the values it sampled and takes the new ones
       at the next link start.
   * - One LINK_CTRL write sets LINK_ENABLE and changes TX_WIDTH or RX_WIDTH
     - The link starts with the new widths.
   * - TRAIN is set while the TX is ACTIVE
     - Ignored until LINK_ENABLE is cleared. TX_TRAINING stays 0.
   * - TRAIN is 0 when the link starts
     - The TX waits in IDLE and sends nothing until TRAIN is set.
   * - TRAIN is cleared on the two dies after both show RX_ALIGNED
     - Order is free.

Software bring-up
=================

To bring the link up:

1. On both dies, write CREDIT_LIMIT if the default of 120 is not wanted.
2. On both dies, write LINK_CTRL with LINK_ENABLE = 1, TRAIN = 1 and the widths. Each die's TX_WIDTH must equal the
   other die's RX_WIDTH.
3. Wait until RX_ALIGNED is set on both dies.
4. Clear TRAIN on both dies, in any order.

Traffic then flows. RX_TRAFFIC is set at the first row that is not ALIGN, so it waits for the far die to send
something.

After LINK_DOWN on either die, or after a core reset, write LINK_ENABLE = 0 and then LINK_ENABLE = 1 with
TRAIN = 1 on both dies, and repeat steps 3 and 4. Both dies go through this because a TX trains again only after
its LINK_ENABLE has been cleared.
