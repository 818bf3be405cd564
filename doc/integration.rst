=============================
Vireo-D2D integration notes
=============================

``vireo_d2d`` is one of the chiplet's two die-to-die links, delivered as a flat hard block in ASAP7. It sits with
its long east leg against the PHY strip and wraps round the fabric router, which the top places in the notch at the
block's northwest corner. The hand-off views are GDS, a LEF abstract, a late and an early Liberty timing model per
corner (SS, TT and FF), the netlist, SPEF, the constraints, and the per-slice pin timing table of the interface
document. They are built by ``make views`` (and ``make 9g6-views``, ``make s-views``) from the routed block of each
release. The releases offered to the chip are 1.3 (8.5 Gb/s), 2.2 (9.6 Gb/s) and 2.3 (derivative S at 9.6 Gb/s).
They carry four repairs of the RTL (the specification, section Releases and ECO levels) and were signed off in run
R17, whose databases their views are built on. Each replaces the earlier release of its part (1.1 or 1.2, 2.0, 2.1)
as a set: its models, netlist, SPEF, hand-off constraints and pin timing table all change together. The earlier
releases keep their views at their own tags; by the TX output skew with OCV (the interface document, section Slice
pin timing), releases 2.0 and 2.1 exceed 80 ps on some slices at SS, and releases 1.1 and 1.2 reach 79.7 ps.

Figures below are from run R9, at 8.5 Gb/s, unless another run is named. They describe the structure, which the
later releases keep; each release's own figures are in the README and its run record.


Speed grades
============

The chiplet has two parts, whose compute dies run the link at 8.5 Gb/s and at 9.6 Gb/s per wire. The block has a
grade for each. Releases 1.x are the 8.5 Gb/s grade, with core_clk at 1.0625 GHz, and release 2.0 is the 9.6 Gb/s
grade, with core_clk at 1.2 GHz. Release 2.0 has release 1.2's function, and it keeps release 1.1's outline, pin
shapes, pin order, macros and supply pins. The chiplet top therefore takes either grade in the same place, and only
the clocks, some budgets and the views differ.

.. list-table:: Budgets at the pins by speed grade
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 8.5 Gb/s (releases 1.x)
     - 9.6 Gb/s (release 2.0)
   * - core_clk and tx_fwd_clkN period
     - 941.176 ps
     - 833.333 ps
   * - cfg_clk and rx_clkN period
     - 1882.353 ps
     - 1666.667 ps
   * - Setup uncertainty, core_clk / cfg_clk and rx_clkN
     - 28.2 / 56.5 ps
     - 25.0 / 50.0 ps
   * - Fabric ports, outside the block, each way
     - 376 ps
     - 333 ps
   * - AXI4-Lite ports, outside the block, each way
     - 1035 ps
     - 1035 ps
   * - TX data against tx_fwd_clkN
     - setup 376 ps, hold 60 ps
     - setup 333 ps, hold 60 ps
   * - RX data after rx_clkN
     - 150 ps minimum, 850 ps maximum
     - 150 ps minimum, 850 ps maximum
   * - Register file power for the IR drop
     - 2.5 mW each
     - 2.83 mW each

The fabric budget and the TX setup are 40% of the period and scale with the clock, since the router and the PHY's
TX flops share it. The AXI budget and the RX window are wire and the PHY's clock-to-output, which do not shrink,
so they stay. The specification, section Speed grades, derives every figure.

Each release has its own views, of the kinds listed at the top of these notes, and a top takes them as a set. The
hand-off constraints name the grade in their header.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 16 18 26

   * - Release
     - Grade
     - ID (0x000)
     - Built by
     - Folder
     - Database and status
   * - 1.3
     - 8.5 Gb/s
     - 0x56440101
     - ``make views``
     - build/8g5/views
     - run R17, signed off
   * - 2.2
     - 9.6 Gb/s
     - 0x56440101
     - ``make 9g6-views``
     - build/9g6/views
     - run R17, signed off

Releases 1.1 (run R9, tag v1.1), 1.2 (ECO 1, run R11, sign-off open on the equivalence check) and 2.0 (run R13, tag
v2.0) are built at their own commits. ``make 9g6-TARGET`` runs any target of the project for the 9.6 Gb/s grade,
and ``make signoff`` builds the databases of the three current releases. Each grade's timing and clock tree figures
are in the README and its run record, and its pin timing table is in the interface document. Every release from
1.2 on reads the same ID, so software cannot tell the grades, the outlines or the repaired releases apart by it.


East-edge and south-edge links
==============================

The chiplet has two links, one for each compute die. The east-edge block ``vireo_d2d`` has its PHY strip on its
east edge and serves the compute die at the chiplet's east edge. Derivative S, ``vireo_d2d_s`` (release 2.3, and
2.1 before the repairs), is the 9.6 Gb/s east-edge design with its PHY strip on its south edge, and serves the
compute die at the chiplet's south edge. S has that design's function, ports, clocks and budgets, and differs in its
outline, its pin sides and its cell name (the specification, section Derivative S).

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 11 12 21 18

   * - Release
     - Grade
     - PHY strip, compute die
     - Notch
     - Cell
     - Views (built by, folder)
     - Status
   * - 1.3
     - 8.5 Gb/s
     - east edge
     - northwest
     - vireo_d2d
     - ``make views``, build/8g5/views
     - signed off, run R17
   * - 2.2
     - 9.6 Gb/s
     - east edge
     - northwest
     - vireo_d2d
     - ``make 9g6-views``, build/9g6/views
     - signed off, run R17
   * - 2.3 (derivative S)
     - 9.6 Gb/s
     - south edge
     - northeast
     - vireo_d2d_s
     - ``make s-views``, build/s/views
     - signed off, run R17

S is built at 9.6 Gb/s alone, so no release gives the 8.5 Gb/s part a south-edge link.

Views of S
----------

``make s-views`` builds S's views from S's routed block and renames them to the cell vireo_d2d_s
(scripts/rename_views.py) before they are read back and compared with the flat block, so the checks see the files
as they are handed off. ``make s-views-rename-check`` checks the names in the folder again without changing them.
The views belong to release 2.3, signed off in run R17, and were built on that run's database. S's figures are in
the README and record R17, and its pin timing table in the interface document, section Pins and pin timing of
derivative S.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - File
     - Name inside
   * - GDS
     - 6_final.gds
     - top structure vireo_d2d_s
   * - LEF abstract
     - vireo_d2d_s.lef
     - MACRO vireo_d2d_s, with the L on the OVERLAP layer and the notch at the upper right
   * - Liberty, late
     - vireo_d2d_s_SS.lib, vireo_d2d_s_TT.lib, vireo_d2d_s_FF.lib
     - library vireo_d2d_s_SS (TT, FF), cell vireo_d2d_s
   * - Liberty, early
     - vireo_d2d_s_SS_early.lib, vireo_d2d_s_TT_early.lib, vireo_d2d_s_FF_early.lib
     - library vireo_d2d_s_SS_early (TT, FF), cell vireo_d2d_s
   * - Netlist
     - 6_final.v
     - module vireo_d2d_s
   * - SPEF
     - 6_final.spef
     - ``*DESIGN "vireo_d2d_s"``
   * - Constraints, one per mode and corner
     - vireo_d2d_s_func_SS.sdc, vireo_d2d_s_func_TT.sdc, vireo_d2d_s_func_FF.sdc, vireo_d2d_s_shift_SS.sdc,
       vireo_d2d_s_shift_TT.sdc, vireo_d2d_s_shift_FF.sdc
     - no design name, since they refer to the design through current_design

The GDS, the netlist and the SPEF keep their stage names and carry the cell name inside. Only the cell, library and
file names are changed. Instance, net and port names and the kit's cell names stay as the flow wrote them, and the
ports are named as on the east block. The models are read as section Reading the models in OpenSTA describes, with
S's file names. S's pin sides, pin order and outline are in the specification, section Pins of S. The die is a
195.75 x 140.4 µm box with its origin at the southwest corner, and the notch takes its northeast corner from
x = 107.46 µm and y = 62.64 µm to the top and east edges.

Both links in one chip
----------------------

The two cells have different names, so one netlist can hold an east-edge and a south-edge link, each instantiated
under its module name with the same port names. Their libraries are named differently as well
(vireo_d2d_SS and vireo_d2d_s_SS, for example), so a timer can read both of a corner in one session. In one GDS the
top structures vireo_d2d and vireo_d2d_s stay apart. Both files also hold the kit's cells, the register file
fakeregfile_128x64 and the vias that the flow generates (named ``VIA_...``) under the same structure names, and the
merge must keep one structure of each name. In R15's GDS of releases 2.0 and 2.1, the 183 structures that share a
name (14 of them vias) hold the same shapes on the same layers; this comparison was not repeated on R17's GDS of
releases 2.2 and 2.3.

Each block has separate supply pins, the M8 and M9 straps over its core, drawn by the same grid script (section
Power gives the layers, widths and pitch). The script counts its offsets from the core, which both blocks inset
1.08 µm from their southwest corner, so the straps lie at the same offsets from each block's origin. On S's
floorplan database of run S1 the M8 and M9 straps of VSS start at 2.28 + 10.8 k µm and those of VDD at
5.48 + 10.8 k µm, as on the east block. Two blocks placed unmirrored, with their origins a multiple of 10.8 µm
apart in both directions, therefore have their straps on one grid. Neither block puts a strap in its notch. The
IR-drop limit of 3% per rail holds for the chip, and each block's drop below its straps takes its share of it.
S's drop is 2.66% (18.6 mV) with 155.3 mW in all (release 2.3, run R17).

Each block wraps round its fabric router, which the top places in that block's notch, under the block's
placement and routing blockage on every layer. The east block's notch is at its northwest corner, with the fabric
TX pins on the notch's south inner edge and the fabric RX pins on its east inner edge. S's notch is at its
northeast corner, with the fabric TX pins on the notch's west inner edge and the fabric RX pins on its south inner
edge, each run starting with its handshake pins at the inner corner.

The east block stands against the chiplet's east edge, with its PHY strip (TX0 to RX1 from south to north) facing
the compute die there, and takes AXI, clocks, resets and scan from the south. S stands against the chiplet's south
edge, with its PHY strip (TX0 to RX1 from west to east) facing the other compute die, and takes AXI, clocks, resets
and scan on its west edge. core_clk and cfg_clk must reach each block's pins with their rising edges aligned
(section Clocks). The two links of the 9.6 Gb/s part read the same ID (0x56440101), so software tells them apart by
the addresses at which the top maps their AXI4-Lite slaves.


Outline and pins
================

The die is a 140.4 x 195.75 µm box (27,483.3 µm²) with its origin at the southwest corner. The notch takes the
northwest corner, from x = 0 to 77.76 µm and from y = 107.46 µm to the top edge (77.76 x 88.29 µm). The block is
therefore an L: a south leg 140.4 µm long and 107.46 µm high, and an east leg 62.64 µm wide that runs the full
height. The core is inset 1.08 µm from the outer edges of the die.

The notch belongs to the top. Inside the block it is under placement and routing blockage on every layer, and the
block puts no cell, wire or supply strap there. The LEF abstract gives the L as a shape on the OVERLAP layer, and
its obstructions cover the L alone, two rectangles on each layer from the implants to M9. The kit's technology LEF
has its OVERLAP layer commented out, and a tool that reads it as it is drops the outline (OpenROAD warns with
ODB-0176). There the top must keep its own cells out of the L, which the die box and the notch above define.
Signals route on M2 to M7, and M8 and M9 carry the supply.

.. table:: Pin sides

   ====================================== ========================================= ===== ===== ==================
   Edge                                   Ports                                     Pins  Layer Span (µm)
   ====================================== ========================================= ===== ===== ==================
   east edge (x = 140.4)                  TX0 to TX3, RX0, RX1                      774   M4    y = 1.1 to 194.6
   notch, south inner edge (y = 107.46)   fabric TX                                 523   M5    x = 1.1 to 77.7
   notch, east inner edge (x = 77.76)     fabric RX                                 266   M4    y = 107.5 to 194.6
   south edge, under the south leg        scan_in, scan_out, scan_en, scan_mode     34    M5    x = 1.1 to 78.8
   south edge, under the east leg         resets, clocks, AXI4-Lite                 111   M5    x = 78.8 to 139.3
   ====================================== ========================================= ===== ===== ==================

Pins are spread evenly over the routing tracks of their edge that are clear of the supply straps on the same
layer. The notch pins lie just inside the block on its inner edges, so the router connects to them across the
notch boundary.

Along the notch's south inner edge the order is fab_tx_data[0] to [255] from west to east, then fab_tx_valid,
fab_tx_ready, fab_tx_last, fab_tx_keep[3:0] and fab_tx_type[3:0] near the middle (x = 38.6 to 40.2 µm), then
fab_tx_data[256] to [511]. The notch's east inner edge runs from south to north with fab_rx_data[0] to [127], then
fab_rx_valid, fab_rx_ready, fab_rx_last, fab_rx_error, fab_rx_keep[1:0] and fab_rx_type[3:0] (y = 149.6 to
152.6 µm), then fab_rx_data[128] to [255]. On the south edge the scan pins come first from the west, scan_in[i]
and scan_out[i] in pairs from chain 0 to chain 15, then scan_en and scan_mode. East of them follow core_rst_n,
cfg_rst_n, scan_clk, cfg_clk and core_clk, then the AXI4-Lite ports in alphabetical order.

PHY slices
----------

The slices run south to north in the PHY's bump order. Within a slice, bit 0 is at the south end and the bits
rise monotonically to the north, with the strobe or clock pin between bits 63 and 64. A row of the link puts word
k on slice k/4, so a TX width of 1 uses TX0 alone, 2 uses TX0 and TX1, and 4 uses all four. An RX width of 1 uses
RX0 alone.

.. table:: East edge, south to north (pin centres from the abstract of run R9)

   ====== ================ =================== ==================== ==============================
   Slice  Data             Strobe or clock     Slice span, y (µm)   Strobe or clock pin, y (µm)
   ====== ================ =================== ==================== ==============================
   TX0    tx0_data[127:0]  tx_fwd_clk0 (out)   1.1 to 33.1          17.15
   TX1    tx1_data[127:0]  tx_fwd_clk1 (out)   33.4 to 65.4         49.40
   TX2    tx2_data[127:0]  tx_fwd_clk2 (out)   65.7 to 97.7         81.71
   TX3    tx3_data[127:0]  tx_fwd_clk3 (out)   98.0 to 130.0        114.01
   RX0    rx0_data[127:0]  rx_clk0 (in)        130.3 to 162.3       146.32
   RX1    rx1_data[127:0]  rx_clk1 (in)        162.6 to 194.6       178.57
   ====== ================ =================== ==================== ==============================

Every PHY budget holds at the block's pins (the interface document, section Slice pin timing). Any mismatch that
the top adds between the wires of one slice on their way to the PHY therefore comes out of the margins in the pin
timing table, which at 8.5 Gb/s are at least 71.9 ps of setup and 320.9 ps of hold on TX, and at least 25.9 ps of
hold on RX (run R9).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 19 19 46

   * - Clock
     - Period, 8.5 Gb/s
     - Period, 9.6 Gb/s
     - Source and relation
   * - core_clk
     - 941.176 ps (1.0625 GHz)
     - 833.333 ps (1.2 GHz)
     - Chiplet PLL. The reference for every other clock of the block.
   * - cfg_clk
     - 1882.353 ps (531.25 MHz)
     - 1666.667 ps (600 MHz)
     - Chiplet clock unit, synchronous with core_clk at 2:1, rising edges aligned.
   * - rx_clk0, rx_clk1
     - 1882.353 ps nominal
     - 1666.667 ps nominal
     - Forwarded by the PHY from the compute die, asynchronous to core_clk and to each other.
   * - tx_fwd_clk0 .. 3
     - 941.176 ps
     - 833.333 ps
     - Generated on the output port, core_clk inverted and then gated per row.
   * - scan_clk
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - Test clock, scan shift and capture only.

core_clk and cfg_clk must reach the block's pins with their rising edges aligned. The block times paths between
them as synchronous, and the core reads the cfg registers directly, so any skew between the two clocks at the
pins comes straight out of those paths' margins. Inside the block the cfg_clk tree is balanced to core_clk's mean
arrival at the slow corner. The constraints give cfg_clk a period of exactly twice core_clk's, 1 fs under the
nominal value (1882.352 ps at 8.5 Gb/s, 1666.666 ps at 9.6 Gb/s), so that the two waveforms never drift apart in
analysis.

The forwarded rx_clkN idles low and gives one rising edge per row. The rising edge captures the row, and the
falling edge that follows writes it into the slice's macro pair, so the clock must return low after every row.
It is timed at the grade's rx_clk period with a 50% duty cycle. The rx_clk of an inactive slice may stay low.

Each tx_fwd_clkN idles low, rises in the middle of its row, half a core_clk period after the data change, and
falls at the end of the row. The strobe of an inactive slice stays low, and every strobe stays low during a core
reset. In shift mode the clock muxes put scan_clk on every root, so the strobes then forward scan_clk, inverted and
gated in the same way.

At the slow corner in run R9 (8.5 Gb/s) core_clk reaches its sinks 270.4 to 331.6 ps after the pin (skew 61.2 ps,
mean 291.5 ps), cfg_clk within 293.1 ps with 2.6 ps of skew and a mean 0.3 ps from core_clk's, and rx_clk0 and
rx_clk1 within 164.7 and 194.4 ps with a capture spread of 16.1 and 13.5 ps.


Resets
======

Both resets are asynchronous at the pins. Inside, each passes a two-flop reset synchroniser on its own clock that
synchronises assertion as well as release, so the clock must run while the reset is low. The handshake outputs of
the domain go low two or three clock edges after the pin falls and come back two or three edges after it rises.
A master may raise valid in the first cycle after the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Reset
     - Minimum low time
     - Clock that must run
     - What it clears
   * - core_rst_n
     - 8 core_clk cycles (7.53 ns)
     - core_clk
     - The core and the RX write pointers. fab_tx_ready and fab_rx_valid are held low. The RX write pointers reset
       without an rx_clk edge.
   * - cfg_rst_n
     - 4 cfg_clk cycles (7.53 ns)
     - cfg_clk
     - The AXI4-Lite slave and the LINK_CTRL and CREDIT_LIMIT registers. The AXI ready and valid outputs are held
       low.

Either reset can be asserted alone or both together. After both, the block comes out as after power-up, with
LINK_DOWN set and LINK_ENABLE clear. core_rst_n must be shared with the fabric, so that both restart at a frame
boundary. After a core reset the link stays down whatever LINK_ENABLE says, and software brings both dies back by
writing LINK_ENABLE to 0 and then 1 and training again. A cfg reset alone clears LINK_ENABLE, which takes the link
down, and a frame cut off on the wire ends in a timeout at the far die. The exact behaviour of each reset alone is
in the specification, section Reset of one domain.

In scan_mode the reset synchronisers are bypassed, and each reset then acts directly on the registers behind it.


Fabric ports
============

The fabric ports run on core_clk with 376 ps outside the block in each direction at 8.5 Gb/s and 333 ps at 9.6 Gb/s.
At 8.5 Gb/s that leaves 537 ps inside for each path to or from the first register. Inputs have a minimum delay of
0 ps and outputs a hold requirement of 0 ps. Both budgets count from the clock edge as it arrives at the block's
registers, not at the core_clk pin, so the router's registers must see core_clk with the block's mean insertion for
the budgets to hold as written. The AXI4-Lite ports work the same way on cfg_clk with 1035 ps outside at both
grades. The beat format and the handshake rules are in the interface document, sections Fabric TX beats and Fabric
RX beats.

The fabric must not make fab_rx_ready wait on fab_tx progress of the same link. Credit returns for our TX come
back in the frame headers sent by the far die, in the same RX FIFO as its data. While fab_rx_ready is low those
returns sit behind the stalled frame. A router that held fab_rx_ready low until a TX frame went out would
therefore wait on credits that can only arrive once it takes RX beats, and the link would deadlock. The block
cannot break this cycle itself, because a full RX FIFO accepts no further row. The router may still stall RX for
its own reasons. Our TX then slows down once its credits are spent and picks up again when RX beats are taken.
End-to-end flow control belongs to the protocol above the link. The design review lists this case as row R3,
covered by the testbench's RX stall run and the Murphi message model.

The block checks none of the integration rules (the interface document, section Integration rules). In addition
to the rule above, the fabric sends no frame longer than two beats, fab_tx_keep is contiguous from flit 0 and not
zero, and the first beat of a two-beat frame is full.


The far die
===========

The far die must run the same link format and credit protocol (the specification, sections Link format and
Credits). Its rows of one frame go out on consecutive strobe edges, since our RX frame timeout of 64 core cycles
relies on it. The widths of the two dies must match crosswise.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Setting
     - This die
     - Far die
   * - TX width
     - TX_WIDTH: 1, 2 or 4 slices
     - equal to our RX_WIDTH, so at most 2 slices
   * - RX width
     - RX_WIDTH: 1 or 2 slices
     - equal to our TX_WIDTH
   * - RX FIFO
     - 128 rows per slice
     - 128 rows assumed by our limit
   * - Credit limit
     - CREDIT_LIMIT, 16 to 120 rows of the far FIFO, 120 after reset
     - 12 to 120 rows of our FIFO from release 1.2 (16 to 120 in releases 1.0 to 1.1)
   * - Return threshold
     - a return-only row after 4 freed rows from release 1.2 (8 in releases 1.0 to 1.1)
     - 2 to 8, so that our lowest limit of 16 stays at least 8 above it

The upper limit of 120 leaves 8 rows of a 128-row FIFO free, one for the reserve row and seven for ALIGN rows still
queued when traffic starts. The lower limit of 16 follows from the largest frame (9 rows at width 1) and the far
die's threshold of at most 8, as derived in the specification, section Deadlock freedom. Our own threshold sets
the far TX's lowest limit: 12 rows from release 1.2, where we return credits after 4 freed rows, and 16 with
releases 1.0 to 1.1. The widths and the limit are sampled when the link starts and held while it is active.

Software can tell the releases apart by the ID register (address 0x000). Its low byte is the ECO level: 0x56440100
for releases 1.0 to 1.1 and 0x56440101 for release 1.2 (ECO 1) and release 2.0. The ID does not show the speed
grade.

To bring the link up, software writes CREDIT_LIMIT if needed and LINK_CTRL with LINK_ENABLE, TRAIN and the widths on
both dies, waits until RX_ALIGNED is set on both, and then clears TRAIN on both in either order. The interface
document, section Software bring-up, gives the full sequence and the recovery after LINK_DOWN.


Scan
====

Scan uses muxed scan flops (SDFH) in 16 chains, each in one clock domain, with 8,333 flops in all. Chain i runs from
scan_in[i] to scan_out[i]. The chains are stitched by location after placement and ordered again by clock leaf
once the tree is built, so that neighbours on a chain share a leaf buffer. The lengths below are those of run R9.

================= ============= ================= =======
Chains            Clock domain  Flops per chain   Flops
================= ============= ================= =======
0 to 6, 8 to 13   core_clk      614 or 615        7,989
7                 cfg_clk       88                88
14                rx_clk1       128               128
15                rx_clk0       128               128
================= ============= ================= =======

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Port
     - Functional mode
     - Test mode
   * - scan_mode
     - 0
     - 1, held for the whole test. Every clock root selects scan_clk and the reset synchronisers are bypassed.
   * - scan_en
     - 0
     - 1 to shift, 0 to capture. Timed as a data input on scan_clk with 4.0 ns outside the block.
   * - scan_clk
     - unused
     - 100 MHz shift and capture clock.
   * - scan_in[15:0]
     - don't care
     - 4.0 ns outside the block on scan_clk.
   * - scan_out[15:0]
     - last flop of each chain, unused
     - 4.0 ns outside the block on scan_clk.
   * - core_rst_n, cfg_rst_n
     - asynchronous, through the reset synchronisers
     - 4.0 ns outside the block on scan_clk. With the synchronisers bypassed each acts directly on the registers
       behind it, the RX write pointers' asynchronous clears included (recovery and removal are timed).

In test mode every other data port is also timed on scan_clk with the 4.0 ns budget, so the capture cycle is
timed at the pins. Clock gates take scan_en on their test pin, so gated flops shift. Every SDFH passes on its QN
output, so a bit inverts at each stage, and the falling-edge flops of a chain come ahead of its rising-edge ones.
The RX capture flops are on the chains. The RX write pointers and the reset synchronisers have asynchronous
resets and stay off them. No chain ends on a synchroniser's first stage. The order of every chain is written with
the placement results, and it is not yet among the hand-off views.


Power
=====

The supplies are VDD and VSS. The grid has rails on M1 and M2, straps on M5 and M6 over the logic and across the
macros' M4 supply pins, steps on M7, and the main mesh on M8 and M9. The M8 and M9 straps are the block's supply
pins.

====== ============ =========== ============= =========== =====================================================
Layer  Direction    Width (µm)  Spacing (µm)  Pitch (µm)  Straps, lower or left edge (µm)
====== ============ =========== ============= =========== =====================================================
M8     horizontal   1.6         1.6           10.8        VSS at y = 2.28 + 10.8 k, VDD at y = 5.48 + 10.8 k
M9     vertical     1.6         1.6           10.8        VSS at x = 2.28 + 10.8 k, VDD at x = 5.48 + 10.8 k
====== ============ =========== ============= =========== =====================================================

The straps end at the core boundary, 1.08 µm inside the die edge. The M9 straps over the south leg stop at
y = 106.46 µm, just below the notch, and the M8 straps north of the notch start at about x = 78.4 µm. There are 13 M9
straps for each net, of which those east of x = 80 µm run the full height. The top can connect its own grid to the
M9 straps from above, or run its M8 and M9 straps on the same 10.8 µm grid up to the strap ends. The block's
drop below was computed with every M9 strap held at the supply over its whole length. A feed at the strap ends
alone gives a larger drop inside the block, which must then be analysed at the top.

The static drop of the block is 2.42% (16.9 mV) on VDD and 2.35% (16.5 mV) on VSS at 0.7 V, with 138.6 mW in all, at
the typical corner with the testbench's switching activity. The 12 register files are counted at 2.5 mW each
(30 mW), as the specification sets for the 8.5 Gb/s grade. The 9.6 Gb/s grade counts 2.83 mW each, and its testbench
runs at the grade's period, so that the activity is that of 1.2 GHz. Its drop is 2.72% (19.1 mV) with 156.2 mW in
all (run R13). The limit of 3%
per rail holds for the chip as a whole, and the drops of its levels add, so the block's share leaves the rest to the
levels above its M9 straps.

.. table:: Static drop budget per rail (run R9)

   ===== =========================== ======= ================================
   Rail  Block, from its M9 straps   Limit   Left for the levels above
   ===== =========================== ======= ================================
   VDD   2.42% (16.9 mV)             3%      0.58% (about 4.1 mV at 0.7 V)
   VSS   2.35% (16.5 mV)             3%      0.65% (about 4.5 mV at 0.7 V)
   ===== =========================== ======= ================================


Timing models and constraints
=============================

Each corner has two Liberty models of the block, a late one for the top's max analysis and an early one for its
min analysis. They have the same pins and arcs and differ only in their delays and slews:

=========== ============================ ===================================
Corner      Late model (library)         Early model (library)
=========== ============================ ===================================
SS          vireo_d2d_SS.lib             vireo_d2d_SS_early.lib
TT          vireo_d2d_TT.lib             vireo_d2d_TT_early.lib
FF          vireo_d2d_FF.lib             vireo_d2d_FF_early.lib
=========== ============================ ===================================

Each library is named as its file, and the cell is vireo_d2d in all six. Each corner is written in a session of its
own with only that corner loaded, because with several corners loaded the fast model would take the slow corner's
clock-to-output delays. There is no model of the shift mode, which is timed with the netlist and the shift
constraints.

How the models are made
-----------------------

write_timing_model gives the pins, the arcs and the input pin capacitances. Every number in the models is then
measured on the routed block timed as it was signed off: func mode, propagated clocks, the extracted parasitics,
the block's derates (5%, and 10% on the register files) and its SDC's BUFx4_ASAP7_75t_L driver on every input and
4 fF on every output (scripts/views.tcl). scripts/finish_timing_model.py writes both models from the measurements:

* A clock-to-output arc is the output's arrival from the clock's ideal edge, the latest in the late model and the
  earliest in the early one, less the delay that a top computes for the same driver into the model's clock pin
  (scripts/pin_drive.tcl). Its table runs over the load outside the block, on an axis of 1.44 to 92.16 fF that
  holds the 4 fF of sign-off. An output pin has no capacitance of its own in the models, since its wire is inside
  the tables. The output slew is the largest in the late model and the smallest in the early one.
* Each strobe output tx_fwd_clkN has one negative-unate arc from core_clk, since the strobe is core_clk inverted
  and gated per row. The top declares the strobe as a generated clock on that pin and traces it through the arc.
* A setup or hold check of an input is the worst, over the registers that the input reaches, of data delay less
  clock latency plus the library's check, with the block's derates, both delays counted at the model's pins in the
  same way. The resets' checks are their set_max_delay -ignore_clock_latency bounds from the pin. Both models carry
  the same checks.
* The clock pins carry the earliest and latest arrival over each clock's sinks, macros included, as min and max
  clock tree path arcs.

The driver matters most at core_clk, whose pin is joined to the clock mux by a long wire (20.8 fF in run R9). In
the flat analysis with the extracted wire the driver's delay into the pin reads 42.2 ps (late, SS); into the
model's pin, a lumped 21.3 fF, a top computes 32.0 ps. The difference is inside the arcs, so the models are exact for the
sign-off driver. A top that drives a clock pin with another cell gets that cell's delay into the lumped pin and the
sign-off driver's share of the wire's effect; how far that moves the arcs has not been measured.

Reading the models in OpenSTA
-----------------------------

Read each corner's late model for the max analysis and its early model for the min analysis, and take the top's
own derates off the instance, since the block's are inside the models::

    read_liberty -max vireo_d2d_SS.lib
    read_liberty -min vireo_d2d_SS_early.lib
    # with several corners: read_liberty -corner ss -max ..., read_liberty -corner ss -min ...
    read_verilog top.v
    link_design top
    read_sdc top.sdc
    set_timing_derate -early -cell_delay 1.0 [get_cells u_vireo_d2d]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_vireo_d2d]

OpenSTA then takes the early model's tables in the min analysis: in the comparison below the earliest arrivals
through the models equal the flat ones, which they could not with a single late table (release 1.0's models read
them up to 191 ps late, on fab_tx_ready at SS, and 28 ps late on the TX data). A top that leaves its own derates on the instance times the block more pessimistically than sign-off,
never less, as long as its late derate is at least 1 and its early derate at most 1; the checks are not derated
either way.

Model against flat timing
-------------------------

``make views`` times every port both ways at each corner, one corner per session, and fails where a model gives
the top more than 1 ps of credit (views-compare; scripts/model_compare.tcl and scripts/model_compare.py). Flat is
6_final.odb with its SPEF and the block's own func SDC; the model side is the late and early models in a wrapper
with the hand-off SDC of the same corner, with the same BUFx4_ASAP7_75t_L drivers and 4 fF loads, and derate 1.0 on
the instance. ``make views-compare-fault`` makes one early table 5 ps late and checks that the comparison fails and
names the pin. The table gives model minus flat over every port of each class, in ps, from the views run of
release 1.1 on run R9's database (run record R9): the largest credit that the top would get (an early
arrival later than flat, a late arrival earlier, a slack larger), and the largest pessimism (the reverse). A
negative credit means that every port of the class reads worse than flat by at least that much.

.. list-table::
   :header-rows: 1

   * - Ports
     - Value
     - SS credit
     - SS pessimism
     - TT credit
     - TT pessimism
     - FF credit
     - FF pessimism
   * - fabric in (522)
     - setup
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - fabric in (522)
     - hold
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.00
   * - fabric out (266)
     - early
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - fabric out (266)
     - late
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - fabric out (266)
     - setup
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - fabric out (266)
     - hold
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
   * - AXI in (37)
     - setup
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - AXI in (37)
     - hold
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - AXI out (37)
     - early
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - AXI out (37)
     - late
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - AXI out (37)
     - setup
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - AXI out (37)
     - hold
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - RX data (256)
     - setup
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - RX data (256)
     - hold
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - TX data (512)
     - early
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - TX data (512)
     - late
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - TX data (512)
     - setup
     - -29.80
     - 37.26
     - -22.89
     - 28.93
     - -19.53
     - 24.83
   * - TX data (512)
     - hold
     - -29.80
     - 37.26
     - -22.89
     - 28.93
     - -19.53
     - 24.83
   * - strobes (4)
     - early
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - strobes (4)
     - late
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - resets (2)
     - setup
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - scan out (16)
     - early
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - scan out (16)
     - late
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - scan out (16)
     - setup
     - -110.78
     - 296.34
     - -90.64
     - 246.74
     - -81.42
     - 223.51

The fabric, AXI and RX ports, the TX data and strobe arrivals and the resets agree within 0.01 ps at every corner.
Three classes read pessimistic, and none gives credit:

* TX setup and hold slack read 20 to 37 ps worse. The strobe and its data share the core_clk tree up to the slice's
  branch, and flat timing credits that shared path's early-late spread (clock reconvergence pessimism, 29.8 to
  37.3 ps at SS, 22.9 to 28.9 ps at TT and 19.5 to 24.8 ps at FF over the 512 TX data pins, exactly the pessimism
  in the table).
  The model gives the strobe and the data separate arcs from the core_clk pin, so the top cannot credit it. The pin
  timing table of the interface document, section Slice pin timing, gives the block's own margins at the PHY pins.
* scan_out is bounded in func mode by set_max_delay -ignore_clock_latency, which leaves the clock tree out, while
  the model's arc from the clock pin includes it: 81 to 296 ps of pessimism on a pin that nobody reads in func mode.
* The reset bounds read as flat within 0.01 ps.

Constraints for the top
-----------------------

The constraints are self-contained files, one per mode (func, shift) and corner (SS, TT, FF), made by
scripts/handoff_sdc.tcl from the routed block. They name no file outside themselves, and the header of each names
the speed grade it was written for. The RX and TX ports keep their pin timing against rx_clkN and the strobes.

The block's own SDC (constraints/vireo_d2d.sdc) sets the fabric, AXI and scan budgets against the register nearest
its clock's mean arrival, with a procedure of the sign-off tool's constraint library (-reference_pin). OpenSTA then
adds that register's late clock arrival to every -max port delay and its early arrival to every -min one, counted
from the clock's ideal edge, with the derates and with the sign-off driver at the clock pin. The hand-off files
write those two numbers in place of the reference pin, and state them in their header:

.. list-table:: Reference registers' clock arrival from the ideal edge, early and late, in ps (run R9)
   :header-rows: 1

   * - Clock
     - Ports
     - SS
     - TT
     - FF
   * - core_clk
     - fabric
     - 250.59, 291.14
     - 199.32, 230.91
     - 173.15, 200.08
   * - cfg_clk
     - AXI4-Lite
     - 251.32, 291.85
     - 186.91, 215.92
     - 149.81, 172.44
   * - scan_clk
     - scan, and every data port in shift mode
     - 312.75, 360.70
     - 250.90, 288.44
     - 219.25, 251.73

Release 1.2's files state the arrivals of its own database, which the re-route of its signal nets moved by about
1 ps, so a top that read release 1.1's files reads these again.

Release 1.0's files moved every delay by one number instead, the mean insertion over the registers midway between
early and late, measured without the driver (248.8 ps for core_clk at SS). Against sign-off that made the fabric
and AXI -max inputs 42.8 ps early (setup credit at the top) and the -min outputs 2.2 ps early (hold credit). The
291.5 ps of the target check is yet another mean: the late arrival over every sink of core_clk, the register files'
clock pins included, with the driver. The reference register's own late and early arrivals are what sign-off uses,
so the hand-off files use them, and the comparison above shows the fabric and AXI slacks equal to sign-off's.

The top adds its own drivers and loads, the uncertainty of its own clocks up to the block's pins and its own
derates. Where its clock reaches a clock pin later or earlier than the sign-off driver does, the delays move with
it.

A flat analysis of the block inside the top must keep its exceptions:

* From rx_clkN to core_clk only the Gray write pointers cross, into their synchronisers. These paths get at most
  one core_clk period and no hold check.
* In functional mode the assertion of core_rst_n and cfg_rst_n reaches the synchronisers within one core_clk
  period, and the raw pins get no hold or removal check, since the synchronisers time the release. In shift mode
  both are data inputs on scan_clk.
* In functional mode scan_out is bounded to one core_clk period.
* Fanout is at most 48, OCV is 5% on cells and nets, and 10% on the register files.


Estimates on the register file model
====================================

All 12 macros are fakeregfile_128x64, whose Liberty is typical only. The slow and the fast sessions read that same
model, and the constraints derate its delays by 10% either way instead of the 5% used elsewhere. Every figure that
rests on it is an estimate:

* Setup and hold at SS and FF on paths into and out of the macros. These are the staging writes and reads on
  core_clk, the RX macro writes on the falling edge of rx_clkN, and the RX reads into the deskew stage, whose data
  appear about 218 ps after the read clock (typical).
* The load of the macros' clock pins (25 fF each), and with it the clock insertion and skew figures that include
  them. In run R9 core_clk's latest sink is a staging macro's read clock pin, at 331.6 ps.
* The macro arcs inside each corner's Liberty models of the block.
* The static drop, in which each macro is counted at an assumed 2.5 mW (2.83 mW at 9.6 Gb/s) rather than a
  modelled power.

A register file model for each corner would replace these estimates with figures.
