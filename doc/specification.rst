=========================
Vireo-D2D specification
=========================

Vireo-D2D is one bunch-of-wires die-to-die link of the memory chiplet. It takes 512-bit flit beats from the
chiplet fabric, frames them, keeps them in staging SRAM until the far die has room, and sends them over 1, 2 or
4 TX slices of 128 wires, each with its forwarded strobe. In the other direction it captures 2 RX slices of 128
wires on their forwarded clocks, crosses them into core_clk through SRAM FIFOs, aligns the slices, checks and
strips the framing, and hands 256-bit beats back to the fabric. Credits for both directions ride in the frame
headers. The block is one flat level, ``vireo_d2d``, in ASAP7, with about 48,000 cells and 12 SRAM macros. It
comes in two speed grades, for links of 8.5 Gb/s and 9.6 Gb/s per wire (section Speed grades).

The ports, the fabric beat format, the registers and the software sequence are given in the interface
document. This document describes how the block works and how it is built.


Clocks and modes
================

The table gives the periods of both speed grades. Releases 1.x are the 8.5 Gb/s grade and release 2.0 is the
9.6 Gb/s grade.

.. list-table::
   :header-rows: 1
   :widths: 16 36 12 12 24

   * - Clock
     - Source
     - Period, 8.5 Gb/s
     - Period, 9.6 Gb/s
     - Sinks
   * - core_clk
     - port, chiplet PLL, the reference clock
     - 941.176 ps
     - 833.333 ps
     - everything but the AXI registers and RX capture
   * - cfg_clk
     - port, synchronous 2:1 with core_clk, rising edges aligned
     - 1882.353 ps
     - 1666.667 ps
     - AXI4-Lite slave and registers
   * - rx_clk0, rx_clk1
     - ports, forwarded strobes from the compute die, asynchronous to core_clk and to each other
     - 1882.353 ps
     - 1666.667 ps
     - capture flops, write side of the RX macros, write pointers
   * - tx_fwd_clk0..3
     - generated on the output ports from core_clk, inverted and then gated per row
     - 941.176 ps
     - 833.333 ps
     - the PHY
   * - scan_clk
     - port
     - 10 ns
     - 10 ns
     - every scan flop in shift mode

Setup uncertainty is 3% of each period (28.2 ps on core_clk and 56.5 ps on cfg_clk and rx_clk at 8.5 Gb/s, 25.0
and 50.0 ps at 9.6 Gb/s) and hold uncertainty is 10 ps. OCV is 5% on cells and nets and 10% on the SRAMs, whose
timing model is typical only, so figures on SRAM paths are estimates. Paths between cfg_clk and core_clk are timed
as synchronous, so the two trees are balanced against each other and the core reads the cfg registers directly.
The forwarded rx_clk strobes idle low and give one rising edge per row.

Every clock root passes through a scan clock mux that selects scan_clk when scan_mode is high. The block has two
modes. In ``func`` scan_mode and scan_en are both 0. In ``shift`` scan_mode is 1, only scan_clk runs, and
scan_en is left free so that its fan-out is timed.


Link format
===========

Rows and words
--------------

A row is what one rising strobe edge carries, 128 bits on each active slice. The TX uses 1, 2 or 4 slices, which
gives rows of 4, 8 or 16 words of 32 bits, and the RX uses 1 or 2 slices (4 or 8 words). Word k of a row sits on
slice k/4, in bits [(k%4)*32 +: 32] of that slice's data. A strobe edge is sent only for a row that has something
in it, so each edge writes one row into the receiver's FIFO.

Frames
------

Frames are a stream of 32-bit words packed across rows without gaps. A frame is a header word followed by 4n
payload words, for a frame of n = 1 to 8 flits. Payload word j is bits [(j%4)*32 +: 32] of flit j/4, so the
payload leaves in the order in which the fabric presented it.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - type
     - 1 to 15 for data frames. 0 is reserved for the link.
   * - 27:25
     - length
     - n - 1
   * - 24:16
     - credit_return
     - running count of rows freed in the sender's RX FIFO, modulo 512
   * - 15:0
     - crc
     - CRC-16 over the payload and header bits 31:16

A header of type 0 and length 0 is an IDLE header with no payload. Type 0 with any other length is an unknown
type and an error.

The packer sends a row in every cycle in which it holds at least one word, and fills the rest of the row with
IDLE headers. It does not hold a partly filled row back for later frames, so a small frame is not delayed by the
ones behind it. IDLE words therefore only follow the last real word of a row, and a row made only of IDLE
headers carries nothing but a credit return. All headers of one row carry the same credit return. The rows of
one frame are sent on consecutive strobe edges, which the RX frame timeout relies on.

The example below shows three frames at TX width 2 (8-word rows), read from staging in consecutive cycles: A of
one flit, B of two flits and C of one flit. H marks a header, I an IDLE header, and A0 the first payload word
of A.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 10 10 10 10

   * - Row
     - w0
     - w1
     - w2
     - w3
     - w4
     - w5
     - w6
     - w7
   * - 0
     - A.H
     - A0
     - A1
     - A2
     - A3
     - I
     - I
     - I
   * - 1
     - B.H
     - B0
     - B1
     - B2
     - B3
     - B4
     - B5
     - B6
   * - 2
     - B7
     - C.H
     - C0
     - C1
     - C2
     - C3
     - I
     - I

CRC
---

The CRC is CRC-16/CCITT with polynomial 0x1021, preset 0xFFFF, no reflection and no final XOR. Bits are taken
MSB first, over each payload word in wire order (bit 31 first) and then over header bits 31:16. The payload comes
first because the credit return is chosen by the packer several cycles after the frame builder has seen the
payload. The frame builder keeps the payload CRC in its header queue, and the packer finishes it with the 16
header bits that it inserts. An IDLE header has no payload, so its CRC covers header bits 31:16 alone.

As an example, take a 1-flit frame of type 3 with payload words 0x01234567, 0x89ABCDEF, 0xFEDCBA98 and
0x76543210, sent when the credit return is 5. The payload CRC stored by the frame builder is 0x296E. Header bits
31:16 are 0x3005 (type 3, length 0, return 5), and running the CRC on over them gives 0x6426, so the header word
is 0x30056426. An IDLE header with credit return 5 is 0x00054DAA, and one with return 0 is 0x00001D0F. These
values come from a bitwise model of the CRC as defined here, which also gives the usual check value 0x29B1 for
the ASCII string ``123456789``.

ALIGN rows
----------

During training the TX sends ALIGN rows. On each active slice s the 128 bits are:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Word of the slice
     - Value
     - Meaning
   * - 0
     - 0xA5C30F96
     - fixed pattern
   * - 1
     - 0x5A3CF069
     - fixed pattern
   * - 2
     - {30'd0, s[1:0]}
     - slice number
   * - 3
     - {16'd0, seq[15:0]}
     - ALIGN rows sent since training started, wrapping at 2^16

The RX takes a row as ALIGN when every active slice carries the two pattern words and its own slice number.


Credits
=======

Credit unit and limit
---------------------

The credit unit is one row of the receiver's 128-row FIFO, so each row sent costs one credit. The TX starts traffic
with CREDIT_LIMIT credits, which can be set from 16 to 120 rows (120 after reset). The upper end leaves 8 rows of
the far FIFO, one for the reserve row and seven for ALIGN rows still in the FIFO when traffic starts. The lower end
comes from the deadlock argument below.

Returned credits
----------------

A row is freed when rx_deskew pops it as a whole row. It has then left the macros of all active slices.
credit_manager keeps the count of freed rows modulo 512, starting from zero at the first row that is not ALIGN,
and the packer writes the current count into each header. Because the field is a running count, a header that
is lost or skipped costs nothing for good, as the next good header carries the same rows and more.

A return is applied only from a header that is known to be good. An IDLE header is applied as soon as it is
parsed, because its CRC covers the return. A data header is applied when its frame's CRC passes at the frame's
last word. For a returned count R, credit_manager computes delta = (R - last_R) mod 512, adds delta to the TX
credits and sets last_R = R. The count can move by at most the 121 rows that may be outstanding, well within
9 bits. If several good headers are parsed in one cycle, the last one is applied, which gives the same
result as applying each in turn. Returns reach the TX counter through a pipeline, which is safe because a late
credit only delays a send.

tx_credit_check charges one credit for each row it commits to the packer, a fixed number of cycles before the row
reaches the pins. A decision in a cycle uses the credits held at the start of that cycle. When a return is
applied in a cycle in which a row is charged, both take effect, and C' = C - 1 + delta.

A frame is released when C >= ceil((Bp + P + 4n + 1) / rw), where Bp is the projected residue of the packer, P the
words of released beats not yet read from staging, and rw the row size in words (4 times the TX width). The
released frame's rows are covered from the start, so they leave back to back.

Reserve row and return-only rows
--------------------------------

One row beyond the limit is held in reserve for a credit-return-only row. It may be sent when the credits are
zero, and the next credit that comes back repays it first. At most one reserve row is outstanding. It is
simplest to think of the reserve row as taking the credits to -1. With that view the rules above stand unchanged,
and a return of delta = 1 in the cycle in which the reserve row is sent leaves C = 0 with the reserve free again.

tx_credit_check sends a row of IDLE headers when the packer is empty, no frame can be released in that cycle, and
the freed count has moved on by at least RETURN_THRESHOLD rows from the count carried by the last header sent.
RETURN_THRESHOLD is 4 from release 1.2 and was 8 in releases 1.0 to 1.1. The row costs one credit, or the reserve
row when the credits are zero and the reserve is free.

The threshold must be above 1. A return-only row frees one row at the far die once it is read there. With a
threshold of 1 that one row would make the far die answer with a return-only row of its own, which frees one row
here, and two idle links would exchange return rows forever. With a threshold of 2 or more a single freed row
cannot trigger an answer once the count has been reported, so the exchange stops after at most one answer.

We use 4 so that a far TX running with a small credit limit gets its credits back in steps of 4 rows. Return-only
rows go out only when no frame can be released, so full-width TX throughput does not change. On a link with RX
traffic and an idle TX we send one return-only row per 4 freed rows, twice the traffic of releases 1.0 to 1.1, and
a frame that arrives just after a return-only row can wait one more cycle.

After the far die's traffic stops, the two ends can still exchange a bounded number of return-only rows. Each of
our r_o rows reports at least 4 rows and each of the far die's r_f rows at least 8. Neither end can report more
than the 121 rows that the other end can have outstanding plus the return-only rows that the other end sends, so
4 r_o <= 121 + r_f and 8 r_f <= 121 + r_o. That allows at most 35 rows from us and 19 from the far die, 54 in
all. With 8 at both ends (releases 1.0 to 1.1) the bound was 34.

Deadlock freedom
----------------

The link cannot deadlock on credits while each TX's limit is at least its far end's threshold minus 1, plus 9,
and the fabric takes RX beats without waiting on this link's TX (the interface document, section Integration
rules). Suppose a TX waits for credits for its head frame. Its earlier released rows were covered, so the packer
has drained and Bp = P = 0. The fabric at the far end takes beats, so the rows in the far FIFO are freed in time.
With a threshold of T at the far end, at most T - 1 freed rows can stay unreported, because at T the far TX sends
a return-only row, on the reserve row if it has no credit. The waiting TX therefore gets back at least
limit - (T - 1) credits. The largest frame is 33 words, which needs 9 rows at width 1.

The far die is another chip and keeps its threshold of 8. Our TX therefore needs a limit of at least 7 + 9 = 16,
which is the lower end of CREDIT_LIMIT, and a limit of 16 leaves exactly 9. For the far TX our threshold sets the
bound, which is 3 + 9 = 12 from release 1.2. In releases 1.0 to 1.1 both ends used 8 and both bounds were 16.

Returns ride in the same FIFO as data. While fab_rx_ready is held low, the returns for our TX wait behind the
stalled frame, and our TX slows down once its credits are spent. It picks up again when the fabric takes beats.
End-to-end flow control belongs to the protocol above the link.


Training and traffic
====================

The core derives link_active = LINK_ENABLE and not LINK_DOWN. When link_active rises, the TX samples TX_WIDTH and
CREDIT_LIMIT and the RX samples RX_WIDTH. The sampled values hold until link_active falls.

The TX has three states. When link_active rises it enters TRAINING if TRAIN is set, and otherwise waits in IDLE,
sending nothing, until TRAIN is set. In TRAINING it sends an ALIGN row every core cycle on all active slices.
When TRAIN clears, the TX goes to ACTIVE, loads its credits with the sampled limit (last_R = 0, reserve free),
and its next row is its first row that is not ALIGN. Setting TRAIN again while ACTIVE has no effect until
LINK_ENABLE is cleared.

The RX enters TRAINING when link_active rises. It reads its FIFOs at full rate and drops rows until the head of
every active slice is an ALIGN row with the same sequence count, dropping from the slice that is behind. Then it
sets RX_ALIGNED and is ALIGNED. In ALIGNED it pops whole rows and drops the ALIGN rows, and its first row that is
not ALIGN moves it to TRAFFIC. Framing starts at word 0 of that row, and from that row on the RX counts freed
rows and obeys fab_rx_ready. The RX FIFO overflow check is on from ALIGNED.

The boundary between training and traffic is thus taken from the stream and not from the registers. Each side
starts counting credits at the same row, its first row that is not ALIGN, so TRAIN can clear on the two dies at
different times without losing or inventing credits. Software clears TRAIN only after RX_ALIGNED is set on both
dies, because a TX that stops sending ALIGN rows too early leaves the far RX in TRAINING.

A first traffic row that matched the ALIGN pattern on all active slices would be dropped, and the framing error
that follows would take the link down. This needs a 64-bit match on each slice, and we accept it.


Link down and recovery
======================

Any of these errors takes the link down:

* a CRC error,
* an unknown type (type 0 with a length other than 0),
* an RX FIFO overflow,
* an RX frame timeout.

A wrong length leaves no frame boundary that can be trusted, so the link is not resynchronised on the fly. The
error sets LINK_DOWN, which is sticky, and its cause bit, and counts in ERROR_COUNT. Framing stops, RX_ALIGNED
clears and the TX strobes stop. A CRC error is flagged with fab_rx_error on that frame's last beat, because
frames are passed through rather than stored whole. For the other causes, a frame in progress at the RX output
ends with an extra beat that has fab_rx_last = 1, fab_rx_error = 1 and fab_rx_keep = 2'b00. The interface
document, section Fabric RX beats, gives the exact rule.

The link going down has the same effect on the core as clearing LINK_ENABLE (section Reset of one domain). A
frame cut off on the wire ends in a timeout at the far die. LINK_DOWN and the cause bits clear on a rising edge
of LINK_ENABLE, so software writes LINK_ENABLE = 0, then 1, on both dies and trains again (the interface
document, section Software bring-up).

RX frame timeout
----------------

The unpacker declares a timeout when a frame has been incomplete for 64 core cycles while the RX FIFOs and the
deskew stage of the active slices are empty. The count restarts whenever a word arrives. Without it, a length
bit flipped towards a longer frame on an otherwise idle link hangs the RX with no error. The unpacker waits for
payload words that do not come, the CRC is not checked because the frame does not end, and the far die sends
nothing more because nothing is freed. On a busy link the same fault shows up as a CRC error when the next
frame's words are taken as payload. A correct frame does not wait that long, because its rows leave back to back
and cross into core_clk within a few cycles. With the fabric taking every beat, LINK_DOWN is set at the 75th
core_clk edge after the rising strobe edge of the last row received, or at the 76th when the write pointer is
synchronised an edge late.


Units and pipeline
==================

All units run on core_clk except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 12 44 26

   * - Unit
     - Clock
     - Function
     - Main state
   * - tx_frame_builder
     - core
     - input register, 2-stage payload CRC per beat for the 4 flit counts, staging write, fabric frame position,
       discard of type-0 frames and of frames cut off by link_active falling
     - 64-entry header queue {type, flits - 1, payload CRC}, staging write pointer
   * - tx_staging
     - core
     - 8 macros as one 512-bit x 128 bank, written and read on core_clk, read data registered at once
     -
   * - tx_credit_check
     - core
     - TX state (IDLE, TRAINING, ACTIVE), release of the head frame, read enable and address of all 8 banks in one
       cycle, return-only row decision, command to the packer
     - credit counter, reserve flag, projected residue Bp
   * - tx_packer
     - core
     - inserts the header with the current credit return and finishes its CRC, shifts by words, builds rows of 4, 8
       or 16 words, IDLE padding, ALIGN rows in training, 2 stages
     - residue register, row register
   * - tx_slice (x4)
     - core
     - output flops at the pins, row enable, strobe cell (inverted core_clk, then clock gate)
     - 128 output flops and a row-enable flop
   * - rx_capture (x2)
     - rx_clkN
     - capture flops at the pins (rising edge), write of the macro pair and Gray write pointer (falling edge)
     - 128 capture flops, 8-bit write pointer
   * - rx_deskew
     - core
     - pointer synchronisers, reads of each slice's macro pair, overflow check, training and alignment, pops aligned
       rows of 4 or 8 words, freed-row pulse
     - read pointers, DESKEW_DEPTH x 128 bits per slice
   * - rx_unpacker
     - core
     - parses headers at any word offset, strips them, checks CRC, builds 256-bit beats, passes on verified credit
       returns, detects CRC, type and timeout errors
     - residue register, CRC state, held header, timeout counter
   * - credit_manager
     - core
     - turns verified returns into deltas for tx_credit_check, keeps the freed-row count for the packer
     - last received count, freed-row count
   * - link_control
     - core
     - link_active, LINK_DOWN and cause bits, LINK_ENABLE edge detect, error counters
     - 4 x 8-bit counters
   * - cfg_regs
     - cfg
     - AXI4-Lite slave and registers
     - LINK_CTRL, CREDIT_LIMIT

DESKEW_DEPTH is the block's sizing parameter, 6 to start with and 4 to 8 allowed. It is set after the trial
synthesis to bring the cell count nearest 48,000. SRAMs, clock gates, clock inverters, synchronisers, reset
synchronisers and scan clock muxes sit behind wrapper modules (sram_2p_128x64, clock_gate,
clock_inverter, synchronizer, reset_synchronizer, scan_clock_mux).

The units exchange these signals:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - From, to
     - Signals
   * - link_control to TX and RX
     - link_active, link_train, tx_width[1:0], rx_width, credit_limit[6:0] (sampled by their users when
       link_active rises)
   * - credit_manager to tx_credit_check
     - credit_add_valid, credit_add[7:0] (rows returned this cycle, already a delta)
   * - credit_manager to tx_packer, tx_credit_check and cfg_regs
     - rx_freed_count[8:0]
   * - rx_deskew to credit_manager
     - row_freed (one pulse per freed row, from the first row that is not ALIGN)
   * - rx_unpacker to credit_manager
     - return_valid, return_count[8:0] (from a header known to be good)
   * - TX to link_control and cfg_regs
     - tx_training, tx_active, tx_credits[7:0], tx_reserve_used
   * - RX to link_control and cfg_regs
     - rx_aligned, rx_traffic, err_crc, err_type, err_overflow, err_timeout (one-cycle pulses)
   * - link_control to cfg_regs
     - link_down, cause bits [3:0] (crc, type, overflow, timeout), four 8-bit error counters
   * - cfg_regs to link_control
     - link_enable, link_train, tx_width[1:0], rx_width, credit_limit[6:0], and a toggle per error byte from which
       link_control makes count_clear[3:0]
   * - rx_capture to and from rx_deskew
     - wr_gray[7:0] out (launched on the falling edge of rx_clkN), rd_en and rd_addr[6:0] in, rd_data[127:0] out
       (registered on core_clk, valid 2 cycles after rd_en)

The core units take core_clk (after the scan mux), scan_en and core_rst_sync_n, the output of the core reset
synchroniser.

TX latency
----------

The requirements (section Targets) allow 11 core cycles from acceptance at the fabric port to the first bit at
the slice pins, with credits available and no contention. We measure it from the accepting edge of the frame's
first beat to the core_clk edge that puts its header on the pins. The plan spends 9 cycles on an 8-flit frame,
whose second beat follows one cycle after the first:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Cycles
     - Stage
   * - E0 to E1
     - 1
     - first beat taken into the input register, last beat taken at E1
   * - E2, E3
     - 2
     - CRC of the last beat and staging write
   * - E4
     - 1
     - header queue push
   * - E5
     - 1
     - credit check with the read enable of all 8 banks
   * - E6
     - 1
     - macro read into a register
   * - E7, E8
     - 2
     - packer
   * - E9
     - 1
     - output register at the pins

A frame of one beat is one cycle faster. The frame waits for its last beat because its CRC travels in front of
it. The workload run reports the largest latency over 1-flit, 4-flit and 8-flit frames sent into an idle link as
``tx_latency_cycles``.

From release 1.2 a frame that arrives just after a return-only row can wait one more cycle (section Reserve row
and return-only rows), so the 8-flit frame then takes 10 cycles. At most one TX stage can therefore be added to the
table, because two would give 12 cycles. The limit is in core cycles, so this holds at both speed grades.

Throughput
----------

With 4 slices and 8-flit frames a frame is 33 words (a header and 32 payload words) over 16-word rows. The
staging is read at most once a cycle, and each frame leaves one word more than its two rows carry, so the
packer's residue grows by one word per frame. A staging read is allowed only while the projected residue Bp is at
most 15 words. The packer then never holds more than 32 words (15 plus a first beat of 17) before it sends a row,
and at width 4 its residue after a row is at most 16 words. The sixteenth frame's first beat takes the residue to
16. The next read slot is left empty while the packer sends those 16 words as a row of residue, and the residue
drops to zero. So 32 beats take 33 cycles, which is 1031.25 cycles per 1000 beats against the limit of 1032. The
same figure follows from the rows, as 500 frames of 33 words fill 1031.25 rows of 16 words. The workload run
reports it as ``tx_cycles_per_1000_beats`` and asserts the 32-word bound in each cycle.

A bound of 15 words would not do. A read would then be allowed only while the residue is at most 14 words, and the
fifteenth frame's second beat would find 15 words and wait, the packer would send those 15 words with one IDLE, and
30 beats would take 31 cycles. That is 1033.3 cycles per 1000 beats, over the limit.

On RX, with 2 slices at half the core_clk rate (531.25 MHz at 8.5 Gb/s), a row of 8 words arrives every two core
cycles. The same 33-word frames give four 256-bit beats each, so 1000 beats are 250 frames, 8,250 words and 1031.25
rows, which take 2062.5 core cycles against the limit of 2063. The RX path therefore must not add a bubble to a
steady stream of 8-flit frames at one row per two cycles. Its read side runs at up to one row a cycle, twice the
write rate. The workload run reports ``rx_cycles_per_1000_beats``.


Memories
========

All 12 macros are fakeregfile_128x64 (one write port, one read port, 128 words of 64 bits, bit write mask, all
pins on the west edge on M4, 8.36 x 33.6 µm), used through the wrapper sram_2p_128x64. The kit's simulation model
has the wrong ports, so the project keeps a model of its own for simulation. A write happens at the write clock's
rising edge. The read address is sampled at the read clock's rising edge and the data appear about 218 ps later
(typical), to be registered by the user at the next edge.

The staging uses 8 macros side by side as one bank of 128 entries of 512 bits, one fabric beat per entry, with
both ports on core_clk. The header queue has 64 entries, one per frame, so the staging holds 63 two-beat frames
and the first beat of a 64th. Frames wait there until the far die's credits allow a send, and a frame is read once.

Each RX slice writes a pair of macros (128 rows of 128 bits) on the falling edge of its rx_clk, which is also where
its Gray write pointer advances. The pointers have 8 bits for 128 rows. The write pointer crosses into core_clk
through two-flop synchronisers, and the read port runs on core_clk, driven by rx_deskew. A row that is captured
on a rising edge is written on the following falling edge, so a row does not wait for a later strobe and a burst of
N rows takes N edges.

RX FIFOs while the link is not active
-------------------------------------

While link_active is low, rx_deskew sets each read pointer to the synchronised write pointer in each cycle, so
rows arriving then are dropped and no overflow can be seen. The overflow check comes on in ALIGNED. The die that is
enabled second would otherwise fill its FIFOs with the first die's ALIGN rows, overflow, and start
training from a full, wrapped FIFO that re-enabling does not clear. With the pointers following, a link start
begins from empty FIFOs.

After link_active rises, each read pointer keeps following until its write pointer first moves, so the first row
after a link start is dropped too, which is harmless because training drops rows until the slices are aligned. We
do this because a write pointer that has not been clocked since power-up may not hold its reset value yet. When
the rx_clk reset synchroniser powers up already asserted, its output gives the pointer's asynchronous reset no
edge, and in simulation from a random start (as in the gate-level runs of sign-off) the pointer then takes its
reset value only at the first strobe edge, which can come after the link start.


Resets
======

Synchronisation
---------------

core_rst_n and cfg_rst_n are asynchronous inputs. Each goes through a two-flop reset synchroniser on its clock
(core_clk and cfg_clk), which synchronises both assertion and release. The flops behind it use synchronous reset,
which lets them be scan flops, as the kit's scan flops have no asynchronous reset. We synchronise assertion as
well as release to avoid an untimed path. An asynchronously asserted reset reaches the D inputs of those flops at
any point in the cycle. At one edge some of them would take it and others not, and some could go metastable,
while the running core reads them (it reads the cfg registers and its state directly). With both edges
synchronised the reset net is an ordinary timed path from a flop. In return the clock must run during reset,
and the reset takes effect two to three edges after the pin.

core_rst_n also resets the RX write pointers, through one reset synchroniser per RX domain that asserts
asynchronously and releases on rx_clkN. The write pointers must reset while rx_clk is stopped, so they alone keep
asynchronous-reset flops, and they stay off the scan chains with the reset synchronisers. The capture flops have
no reset. The write pointers leave reset only after two rx_clkN edges, so the first rows after a core reset are
not written. This does no harm because the link is down after a core reset and rows before training are dropped.

The handshake outputs are gated by their domain's synchronised reset: fab_tx_ready and fab_rx_valid by the core
one, and s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid by the cfg one. The
synchronised reset goes low just after a clock edge and holds these outputs low from then on, while the flops
behind take reset at the next edge. No handshake therefore completes on the edge at which the reset takes effect,
and no port accepts a transfer while the logic behind it is in reset. The TX strobes stop in reset. In scan_mode
the reset synchronisers are bypassed and each reset follows its pin.

Reset of one domain
-------------------

A core reset alone clears the core and the RX write pointers and leaves the cfg registers as they are. Afterwards
LINK_DOWN is set, whatever LINK_ENABLE says, because the far die may still hold our rows and reloading credits
would overrun it. The LINK_ENABLE edge detector resets to "was 1", so the link stays down until software writes
LINK_ENABLE = 0, then 1, and trains again. core_rst_n is shared with the fabric, so both restart at a frame
boundary.

A cfg reset alone returns the registers to their reset values, which clears LINK_ENABLE. The core then sees
link_active fall. tx_frame_builder keeps taking the fabric frame in progress up to its last beat and discards it,
then holds fab_tx_ready low. The staging, the header queue and the packer are flushed. The RX ends a frame in
progress at its output with the error beat and flushes, and its read pointers follow the write pointers. LINK_DOWN,
the cause bits and the error counters belong to the core and keep their values. Clearing LINK_ENABLE by a write
has the same effect on the core as a cfg reset.

When both resets are asserted, the block comes out as after power-up, with LINK_DOWN set and LINK_ENABLE clear.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Clocks that must run
   * - core_rst_n
     - 8 core_clk cycles (7.53 ns at 8.5 Gb/s)
     - core_clk. The RX write pointers reset without an rx_clk edge.
   * - cfg_rst_n
     - 4 cfg_clk cycles (7.53 ns at 8.5 Gb/s)
     - cfg_clk

The flops with a reset clear at one edge, and the pipelines without reset carry data whose valid flags clear
with them, so a reset needs no cycles beyond those that take it through the synchroniser. The pin must stay low
until the flops behind have cleared. That takes at most four edges of the domain's clock, two or three for the
synchroniser (depending on whether its first stage catches the first edge) and one for the flops, so cfg_rst_n
needs 4 cfg_clk cycles. For core_rst_n four core cycles would do. We ask for 8, so that both resets have the same
minimum time, which also equals 4 cycles of a running rx_clk at either speed grade. After the pin rises, the
handshake outputs come back two or three edges later.


Floorplan
=========

Outline
-------

The die is the bounding box of an L, with the fabric router in a notch at the northwest corner, about a quarter of
the box. The notch is under hard placement and routing blockage on all layers. The first estimate is 6,900 µm² of
cells (48,000 cells, about 9,500 of them scan flops) and 3,370 µm² of macros (12 x 8.36 x 33.6 µm). At 52%
utilization the L needs (6,900 + 3,370) / 0.52 = 19,750 µm². A box of 140 x 188 µm (26,320 µm²) with an 84 x 78 µm
notch (6,552 µm², 24.9% of the box) gives 19,768 µm². The south leg is then 140 µm long and 110 µm high, and the
east leg, the long one, is 56 µm wide and runs the full 188 µm. The outline is fixed at RTL freeze.

The outline was sized on an early synthesis with 9,739 µm² of cells and macros. The scan swap adds about 605 µm²
for 8,300 scan flops, so the L needs (9,739 + 605) / 0.52 = 19,900 µm² of core. The box is 140.4 x 195.75 µm with a
notch of 77.76 x 88.29 µm (25% of the box), which gives a core of 19,896 µm² inside a 1.08 µm margin. The trial
synthesis of run P1 gave 47,638 cells with DESKEW_DEPTH at 6 and 9,582 µm², which with the scan flops fills 51.2%
of that core, and placed cells, taps and macros fill 52.7%. The notch is narrower than the first estimate so that the east leg is 62.6 µm wide and takes the
two RX macro pairs with their channels beside the strip for the RX logic.

Outline at RTL freeze
---------------------

The RTL is frozen at commit 1610bef (run R2 and later). Its synthesis gives 47,769 cells and 9,580.2 µm², of
which 3,370.8 µm² are the 12 macros. The scan swap replaces 8,333 DFFHQNx1 (0.2916 µm²) with SDFHx1 (0.3645 µm²),
which adds 607.5 µm². The outline then follows from 52% utilization of the L:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Cells and macros of the frozen netlist, with scan
     - 9,580.2 + 607.5 = 10,187.7 µm²
   * - L core needed at 52%
     - 10,187.7 / 0.52 = 19,591.7 µm²
   * - Bounding box (die)
     - 140.4 x 195.75 µm = 27,483.3 µm²
   * - Notch
     - 77.76 x 88.29 µm = 6,865.4 µm²
   * - Die area of the L (box less notch)
     - 20,617.9 µm²
   * - L core inside the 1.08 µm margin
     - 19,896 µm², so the frozen netlist fills 51.2%

The outline of the trial netlist is kept. At 52% exactly the core would be 304 µm² (1.5%) smaller, about 2.2 µm
off the east leg, which is the leg that carries the PHY pins, the RX macro pairs and the strip for the RX logic.
The die area that joins the limits is the bounding box, 140.4 x 195.75 µm = 27,483.3 µm², with the notch of
77.76 x 88.29 µm at its northwest corner.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - south leg, west
     - fabric TX input registers under the notch edge, frame builder and CRC, header queue
   * - south leg, along the south edge
     - the 8 staging macros in one row of four back-to-back pairs with their pins facing routing channels. The
       credit check sits at the middle of the row, and its one-cycle read enable spans the row across the corner
       of the L.
   * - corner (southeast)
     - packer, TX credit counter, cfg registers next to the AXI pins on the south edge
   * - east leg, south two thirds
     - TX0 to TX3, each a column of output flops and its strobe cell at the slice's pins. The packer's 512-bit rows
       climb to them from its last register stage.
   * - east leg, north third
     - RX0 and RX1, capture flops at the pins, each slice's macro pair just west of them, side by side with their
       pins facing east and a pin channel between them
   * - east leg interior, from the RX macros down to about y = 70 µm
     - rx_deskew and rx_unpacker (about 2,300 flops) in a strip along the notch's east inner edge, next to the
       fabric RX pins and clear of the TX output columns

The north third of the east leg is about 56 x 63 µm. With both macro pairs and their channels it leaves about 1,550
µm² for logic. The RX flops alone need about 830 µm², and with their logic the local density would pass 100%, so
rx_deskew and rx_unpacker get the strip along the notch. Macros sit flush with the core edge or at least 14 µm from
it, so that no short row is left without taps. The staging row takes 33.6 µm of the south leg's 110 µm height.

.. list-table:: Region areas at global placement of run P1
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Region (box in µm)
     - Area (µm²)
     - Cells (µm²)
     - Macros (µm²)
     - Local density
   * - south leg, west (x < 77.76, y < 107.46)
     - 8,356
     - 2,543
     - 1,124
     - 35%
   * - corner (x > 77.76, y < 107.46)
     - 6,731
     - 2,694
     - 1,124
     - 48%
   * - east leg, lower two thirds of the part above the notch's south edge
     - 3,687
     - 1,288
     - 562
     - 41%
   * - east leg, north third
     - 1,843
     - 468
     - 562
     - 36%

Local density is the cell area over the area left free by the macros, before taps, timing repair and the clock
tree, which add several points. The table comes from scripts/region_areas.tcl. The corner region holds most of the
packer (1,593 of its 1,772 flops) and the TX slices of TX0 to TX2. The RX logic spreads over the east leg above the
notch's south edge and into the corner (525 of the deskew's 1,658 flops), so the strip along the notch reaches
further south than the plan's y = 70 µm. No region is above 50% before the tree.

Pins
----

The block has about 1,710 signal pins. The east edge carries the PHY strip, 774 pins, with the slices running
south to north as TX0, TX1, TX2, TX3, RX0 and RX1 in the PHY's bump order. Each slice gets 31.3 µm of the 188 µm
edge, so the TX slices fill the south two thirds and the RX slices the north third. Each slice's strobe or clock
pin sits in the middle of its 128 data pins, and the bit order is monotonic. The fabric TX pins (523) go on the
notch's south inner edge (84 µm, about 6.2 pins per µm) and the fabric RX pins (266) on its east inner edge (78 µm,
about 3.4 pins per µm). Those edges are inside the die, so their pins are made by script rather than by the edge
pin placer. AXI, clocks, resets and scan (145 pins) enter on the south edge.

Power
-----

The supplies are VDD and VSS. The grid uses M1 and M2 rails, M5 and M6 straps over the logic and across the
macros' M4 supply pins, and a main mesh on M8 and M9, whose straps are the block's supply pins. Signals route on M2
to M7. Static IR drop is at most 3% per rail (19 mV at 0.63 V), with 2.5 mW for each macro at 8.5 Gb/s and
2.83 mW at 9.6 Gb/s, where the figure is scaled with the clock.


Clock trees and pin timing
==========================

core_clk has about 9,000 sinks. Its root is at the corner of the L, and the tree is built with the M5 wire model
and large buffers. The TX output flops and the strobe cell of each slice hang from one local branch, so that the
slice's 129 outputs switch close together. cfg_clk is balanced to core_clk. Each rx_clk has a small local tree of
about 140 sinks. The targets are those of the requirements (section Targets): insertion at most 350 ps and skew
at most 80 ps for core_clk and cfg_clk, and for each rx_clk insertion at most 350 ps and a spread of at most 80 ps
over one slice's capture flops. SLVT is at most 32% of cells, and LVT is the base Vt. The targets are the same at
both speed grades. Sign-off also holds every port register within 5% of the period of its clock's mean arrival
(section Speed grades gives the window of each grade).

At 8.5 Gb/s the fabric ports leave 941.2 - 376 - 28.2 = 537 ps inside the block for each path to or from the first
register, and the AXI ports leave 1882.4 - 1035 - 56.5 = 791 ps. Section Speed grades gives the budgets at
9.6 Gb/s.

Tree structure
--------------

The structure is set up before the tree builder runs (flow/scripts/clock_plan.tcl) and finished after it
(flow/scripts/clock_finish.tcl).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Structure
   * - core_clk root
     - The core clock mux, whose output is the root, is placed at the L's inner corner, at (79.3, 106.0) µm. The
       centre of the sinks' bounding box, where the tree's top buffer goes, is next to it, so the trunk is short
       and both legs hang from it at about the same distance.
   * - Clock muxes
     - All four clock muxes are swapped to SLVT. The core mux drives a BUFx16f right beside it, which drives the
       tree's first buffers, since the mux alone took 62 ps with a slew of 105 ps there (run C2). The tree builder
       starts its register tree and the TX branches' tree each with a buffer that drives one buffer. Both are
       bypassed after the tree, which takes about 18 ps off core_clk's insertion (run R5).
   * - TX slices
     - Each slice's 128 output flops, its strobe enable flop and its strobe inverter share one BUFx16f branch buffer
       at the slice's middle. The tree builder treats the branch as one sink and builds a small tree below it.
   * - Register files
     - The macros' clock pins leave their nets before the tree is built, and afterwards join the tree of their own
       clock and polarity near the registers around them, not a tree of their own. A macro's core_clk pins get a
       BUFx24 (SLVT) of their own beside the driver of the nearest leaf, driven from that leaf's parent, so that
       they come with that leaf's registers without loading it. On the leaf itself they took its clock-pin slew to
       72 ps at TT (run R2), and on the parent net itself to 0.41 ns (run R3). Placed at the macro, the buffer
       stretched the parent net by up to 84 µm (run R4). Each clock pin loads 25 fF, too much for a BUFx8.
   * - cfg_clk
     - A chain of buffers right after the cfg clock mux brings cfg_clk's mean arrival at the registers to within
       15 ps of core_clk's at the slow corner.
   * - Buffers
     - The trees use BUFx24 and BUFx12f in SLVT, with leaf clusters of at most 16 sinks within 25 µm and the M5
       wire model.
   * - TX strobes
     - A chain of BUFx4f after each strobe's clock gate brings the strobe 42.5 ps after the slice's latest data bit
       at the slow corner, measured in a session with that corner alone. Each buffer adds about 18 ps, and swaps
       of chain buffers, and last of the strobe's port buffer, to the next faster or slower Vt then trim the lag by
       about 5 ps at a time, after the tree and again on the extracted routing. Without the
       chain the strobe left 20 to 50 ps before the latest data bit (run R1), since a flop's clock-to-output path
       with its inverter is longer than the clock gate's.
   * - RX write clocks
     - The tree builder clones each RX write clock inverter once per load. After the tree the clones are replaced
       by two SLVT INVx8 fed from one rx_clk leaf: one at the centre of the 15 write pointer flops, and one
       between the macro pair's write clock pins, which face east on both macros. A clone that carried both the
       macro pins and a flop 27 to 38 µm away left 67.7 ps of clock-pin slew at TT (run R4).
   * - TX output cells
     - Each data bit's output flop, its QN inverter (an INVx3 held against resizing) and its port buffer are placed
       in the row of the bit's pin before detailed placement, the flops in two columns by bit parity. Flops left up
       to 25 µm from their pins spread a slice's data bits over 34 ps at SS (run R4). On the routed database the ECO
       stage swaps port buffers (about -6 or +8 ps) or flops (-16 or +28 ps) to the neighbouring Vt, so that every
       bit of a slice lies in the narrowest band that one such swap reaches (record T1).

Before the tree the strobes are ideal clocks, which leave out their own inverter, clock gate and port buffer. The
constraints give them 50 ps of latency then, so that placement does not chase a TX setup miss that the tree
removes.

The flow repairs timing with the slow and the fast corner loaded in one session. There OpenSTA mixes the corners
in a generated clock's latency, so the checks at the TX pins compare the data of one corner against the strobe of
the other. In our first tree they read 200 ps short for setup and 400 ps short for hold, where a session with one
corner showed the strobe 40 to 50 ps after the data, as planned. The flow therefore leaves the TX pins out of its
own repair after the tree, and their timing is judged one corner a session by sign-off and by the project's
target checks (make targets).

TX strobe timing
----------------

The data of a slice are launched by the rising edge of core_clk, and the strobe is the inverted clock, so its rising
edge comes half a period later, in the middle of the row. The figures in this section are those of the 8.5 Gb/s
grade, and section Speed grades gives the window at 9.6 Gb/s. Half a period is 470.6 ps, the PHY needs 376 ps of
setup, and the setup uncertainty is 28.2 ps, so the data may lag the strobe by 470.6 - 376 - 28.2 = 66 ps.

The slice's output skew is measured as the requirement defines it: every edge of the 128 data bits and of the
strobe at the pins, each early and late with 5% OCV, from the earliest early edge to the latest late one, with the
clock path that the two edges share credited. The strobe comes last, so the skew splits into the strobe's lag after
the latest data bit at the late derate, the data bits' late spread, and the rest of one bit's early-to-late window
below its slice's clock branch, about 25 ps at SS (run record T1). The lag is set to 42.5 ps at the slow corner, the
low side of the planned 40 to 50 ps, and after routing the ECO stage draws each slice's data bits into a band of
about 6 to 8 ps by Vt swaps of their port buffers or flops, so a slice spans about 75 ps of the 80 ps allowed. The
lag is a difference of cell delays and scales with the corner, so at FF it is about 25 to 30 ps and the skew about
45 ps. Setup binds at SS only. Setup margin is then 66 ps plus the lag less the OCV between the strobe's early
edge and the latest bit's late one, about 60 to 70 ps. For hold, the next data leave at the next rising edge,
470.6 ps after the strobe's launching edge, so the hold margin is 470.6 ps less the PHY's 60 ps, 10 ps of
uncertainty and the skew, over 300 ps.

RX capture hold
---------------

RX data change no earlier than 150 ps after their rx_clk edge at the pin. At a capture flop, hold needs
150 + 0.95 d >= 1.05 I, where d is the delay from the pin to the flop and I the rx_clk insertion delay. The
150 ps is fixed outside the block, so hold binds at SS, where the tree is slowest. At 200 ps of insertion each
input needs about 63 ps of padding, and at FF almost none. Hold is therefore repaired at both corners, and the
rx_clk tree is kept under about 140 ps of insertion at SS, where 1.05 x 140 = 147 ps leaves almost nothing to pad.
Setup is far from binding at either speed grade, with the 850 ps maximum input delay leaving about 1 ns of the
1882 ps period at 8.5 Gb/s.


Scan
====

Scan uses muxed scan flops (SDFH). There are 16 chains, 13 on core_clk and one each on cfg_clk, rx_clk0 and
rx_clk1, with 8,333 flops in all (run P3). No chain mixes clock domains. No chain ends on a synchroniser's first stage,
because that stage's output must stay a short, lightly loaded net to give metastability time to resolve. Clock
gates take scan_en on their test pin, so gated flops shift. In scan_mode the reset synchronisers are bypassed, all
clock roots select scan_clk, and the asynchronous-reset flops (the RX write pointers and the reset synchronisers)
stay off the chains. scan_out is tied low in the RTL and the chains are stitched after placement.


Releases and ECO levels
=======================

Release 1.1 is frozen. ECO 1 (release 1.2) changes the function in two places on release 1.1's routed database,
with no flop, port, pin, clock-tree cell or scan chain added or removed. The frozen RTL keeps release 1.1's
values, and the change is applied to a copy of it. The low byte of the ID register gives the ECO level, so
software can tell an ECO 1 part from a release 1.1 part.

Release 2.0 is the 9.6 Gb/s grade (section Speed grades) and release 2.1 its south-edge derivative (section
Derivative S). Both have release 1.2's function and therefore its ECO level, ID and return threshold. The ID does
not tell the speed grades or the outlines apart.

Releases 1.3, 2.2 and 2.3 carry four repairs of the RTL on top of ECO 1's function, one release for each part
offered to the chip: 1.3 at 8.5 Gb/s and 2.2 at 9.6 Gb/s on the east-edge outline, and 2.3 as derivative S. With
the repairs the RTL behaves as follows:

* At a stop of the link (LINK_ENABLE clear, cfg reset or any link-down cause) the RX drops every beat that has not
  been presented, except the last beat of a frame whose CRC failed, which still ends its frame with the error. A
  frame in progress at the output then ends with the error beat alone (section Reset of one domain).
* A credit return applied in the cycle of a reserve row repays that reserve at once (section Reserve row and
  return-only rows).
* The base of the return test is the freed count that the last header sent carried (section Reserve row and
  return-only rows).
* In the IDLE part of a row a word of type 0 with a length is a type error like any other unknown type, and only a
  bad IDLE CRC or another word that does not repeat the IDLE header is a CRC error (section Frames).

The repairs are patches in eco/ applied, after ECO 1's, to a copy of the frozen sources (eco/repair_sources.sh), and
each release is implemented from synthesis of that copy. They add no register field and leave the ID as release
1.2's, so software cannot tell a repaired part from an earlier part of the same ECO level by the ID.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Release
     - ECO level
     - ID (0x000)
     - RETURN_THRESHOLD
   * - 1.0 to 1.1
     - 0
     - 0x56440100
     - 8
   * - 1.2 (ECO 1)
     - 1
     - 0x56440101
     - 4
   * - 2.0, 2.1
     - 1
     - 0x56440101
     - 4
   * - 1.3, 2.2, 2.3 (repaired)
     - 1
     - 0x56440101
     - 4


Speed grades
============

The chiplet has a second part, whose compute die runs the link at 9.6 Gb/s per wire instead of 8.5 Gb/s. The PHY
keeps its 8:1 ratio, so core_clk runs at 1.2 GHz in that part instead of 1.0625 GHz. Release 2.0 is the block for
it. It has the function of release 1.2 (the frozen RTL with ECO 1's patch), the same outline, pin shapes, pin order
and macros, and the same targets. It therefore drops into the same place as the 8.5 Gb/s grade, and the chiplet top
takes either. The 8.5 Gb/s grade stays a product, and ``make signoff`` builds the three repaired releases (1.3, 2.2
and 2.3). The earlier releases are built at their own commits.

Clocks and budgets by speed grade
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Item
     - 8.5 Gb/s (releases 1.x)
     - 9.6 Gb/s (release 2.0)
     - Rule
   * - core_clk, tx_fwd_clk0..3
     - 941.176 ps
     - 833.333 ps
     - 8:1 in the PHY
   * - cfg_clk, rx_clk0, rx_clk1
     - 1882.353 ps
     - 1666.667 ps
     - half the core_clk rate
   * - scan_clk
     - 10 ns
     - 10 ns
     - unchanged
   * - Setup uncertainty, core_clk and tx_fwd_clk / cfg_clk and rx_clk
     - 28.2 / 56.5 ps
     - 25.0 / 50.0 ps
     - 3% of each period, rounded up. Hold uncertainty is 10 ps.
   * - RX data after the rx_clk edge at the pin
     - 150 ps minimum, 850 ps maximum
     - 150 ps minimum, 850 ps maximum
     - PHY clock-to-output and wire, which do not shrink
   * - TX data against the strobe at the pin
     - setup 376 ps, hold 60 ps
     - setup 333 ps, hold 60 ps
     - Setup is 40% of the PHY's period and scales. Hold is the PHY flop's own and stays.
   * - Fabric ports, each way
     - 376 ps
     - 333 ps
     - 40% of the period, taken by the router on the same clock
   * - AXI4-Lite ports, each way
     - 1035 ps
     - 1035 ps
     - mostly wire to the far management neighbour, which does not shrink
   * - Port registers from their clock's mean arrival
     - within 47.1 ps
     - within 41.7 ps
     - 5% of the period
   * - Register file power for IR drop
     - 2.5 mW
     - 2.83 mW
     - scales with the clock

A budget is scaled only where the neighbour's share of the cycle shrinks with the clock. The fabric router and the
PHY's TX flops run on the block's own clock and take 40% of its period, so the fabric budget and the TX setup
scale. The RX window is the PHY's clock-to-output and the wire, and the AXI budget is mostly wire to a far
neighbour. Neither shrinks with the clock, and both stay as they are. Scaled budgets are given in whole
picoseconds: 40% of 833.333 ps is 333.3 ps, given as 333 ps, as 376 ps stands for 40% of 941.176 ps. Note that
dropping the fraction takes it from the neighbour's share and gives it to the block, at both grades.

The SDC gives cfg_clk a period of exactly twice core_clk's, 1666.666 ps at 9.6 Gb/s, 1 fs under the nominal value,
as 1882.352 ps is at 8.5 Gb/s.

The other targets are the same at both grades: 350 ps of clock insertion, 80 ps of skew, 80 ps of RX capture
spread and 80 ps of TX output skew per slice, at most 32% SLVT, 3% static IR drop, signals on M2 to M7 with the
supply on M9, and the cell estimate. The port-register window is the one that tightens. At 9.6 Gb/s the TX slices'
branches and any early tap are built to the 41.7 ps window, because a TX flop 45 ps from the mean, which would pass
at 8.5 Gb/s, fails the grade's clocks check.

The TX strobe rises half a period after the data launch (section TX strobe timing). At 9.6 Gb/s half a period is
416.7 ps, so the data may lag the strobe by 416.7 - 333 - 25 = 58.7 ps before OCV, against 66 ps at 8.5 Gb/s.

TX latency (at most 11 core cycles) and throughput (1032 core cycles per 1000 beats on TX and 2063 on RX) are
goals in core cycles and do not change with the grade. The credit check and the read enable of all 8 staging banks
stay in one cycle at 1.2 GHz, as the requirements fix them, and the path is closed by placement, buffering and Vt
rather than by a register stage. At most one TX stage may be added (section TX latency). The raw rates at the slice
pins are 614.4 Gb/s on TX (512 bits at 1.2 GHz) and 153.6 Gb/s on RX (2 x 128 bits at 0.6 GHz), against 544 and
136 Gb/s at 1.0625 GHz.

Implementation of the 9.6 Gb/s grade
------------------------------------

The 9.6 Gb/s grade is a full implementation and not an ECO. It has its own synthesis, placement, clock trees, scan
order, hold repair and routing at 1.2 GHz, on the 8.5 Gb/s grade's floorplan, macro places, pin placement and
supply pins. scripts/grade_sources.sh writes the release's copy of the sources (ECO 1's patched copy of the frozen
RTL for release 2.0, with the repairs for release 2.2) and a design description with the grade's clocks. ECO 1's
gate patch is not run, since its change is already in the grade's sources, and only the post-route Vt-swap repair
stage runs.

The testbench of the grade runs with +period_ns=0.833333, so the workload's activity for the power and IR drop
checks is that of 1.2 GHz. A testbench at 941 ps would give those checks about 11% too little activity.

constraints/vireo_d2d.sdc holds a table of each grade's periods and budgets, with every number given once. The
mode files func.sdc and shift.sdc select the 8.5 Gb/s grade, and func_9g6.sdc and shift_9g6.sdc the 9.6 Gb/s grade.
The flow takes the grade from VIREO_GRADE, which the Makefile sets. The grade's sign-off configuration,
signoff/vireo_d2d_9g6.toml (vireo_d2d-9g6), carries this section's limits, and its frozen table starts from the
8.5 Gb/s grade's final database and keeps the ports, pins, pin order and outline. ``make 9g6-TARGET`` runs any
target for the grade, with the flow in build/flow-9g6 (flow variant 9g6) and the checks under build/9g6. The
grade's routed figures are in the README and the run records.


Derivative S
============

The chiplet's second link serves a compute die on the chiplet's south edge, so its PHY strip must lie on a
horizontal edge of the block. The east-edge block cannot be turned to suit it. Its rows run east to west, and a
quarter turn would make them run north to south, which the kit's rows cannot do, while a mirror keeps the strip on a
vertical edge. Derivative S is therefore a new implementation of the east-edge 9.6 Gb/s design on another
outline: release 2.1 of release 2.0's, and release 2.3 of release 2.2's, with the repairs. It has that release's
function, speed grade, sources, 12 macros, ports, clocks, modes, constraints and targets, and only its floorplan
differs. Its ECO level and ID (0x56440101) are the east-edge release's, so software cannot tell the two apart by
the ID.

S's sources are made by the east-edge release's rule. scripts/grade_sources.sh writes that release's copy of the
sources into build/s, with the grade's design description. S needs no patch of its own. In run S1 its synthesis
gave release 2.0's netlist, as the two 1_2_yosys.v files differ only in their ``(* src`` attribute lines, and S's
synthesized database had the stage hash fa56acfe that release 2.0's has in run R13.

Floorplan lines for S
---------------------

Three floorplan lines of the requirements are replaced for S alone:

* The fabric router's notch is at the northeast corner of the bounding box instead of the northwest.
* The PHY strip, with TX0 to TX3, RX0 and RX1 in the PHY's bump order, is on the south edge instead of the east
  edge.
* AXI, clocks, resets and scan enter on the west edge instead of the south edge.

Every other line holds as it stands. The fabric ports sit on the notch's inner edges, the starting utilization of
52% fixes the outline, signals use M1 to M7 (the flow routes them on M2 to M7), M8 and M9 carry the supply, and the
static IR drop stays at most 3% per rail.

Outline of S
------------

S's outline is the east block's L turned a quarter clockwise. The east block's long east leg becomes S's south leg
along the PHY strip, its south leg becomes S's west leg, and the notch moves from the northwest corner to the
northeast. The die is 195.75 µm wide and 140.4 µm high, with the same box area as the east block. The notch takes
x = 107.46 to 195.75 µm and y = 62.64 to 140.4 µm. The south leg, the long one, is 195.75 µm long and 62.64 µm high,
and the west leg is 107.46 µm wide and runs the full height. The die's height is 520 row heights of 0.27 µm, of
which the south leg takes 232, and the west leg's width is 1,990 sites of 0.054 µm, so the notch's edges fall on
the row and site grid.

The core lies inside a 1.08 µm margin from the die edges and from the notch. Its box of 193.59 x 138.24 µm less the
notch's keep-out (x = 106.38 to 194.67 µm, y = 61.56 to 139.32 µm) leaves the east block's core area, so the
frozen netlist with scan fills the same share of it (section Outline at RTL freeze):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Bounding box (die)
     - 195.75 x 140.4 µm = 27,483.3 µm²
   * - Notch, at the northeast corner
     - 88.29 x 77.76 µm = 6,865.4 µm², 25.0% of the box
   * - Die area of the L (box less notch)
     - 20,617.9 µm²
   * - Core box inside the 1.08 µm margin
     - 193.59 x 138.24 µm = 26,761.9 µm²
   * - Notch's keep-out in the core
     - 88.29 x 77.76 µm = 6,865.4 µm²
   * - L core
     - 19,896 µm², the east block's
   * - Cells and macros of the frozen netlist, with scan
     - 10,187.7 µm², so 51.2% of the L core

The die area that joins the limits stays the bounding box of 27,483.3 µm², under the goal of 27,484 µm².

Regions of S
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - west leg, north of the staging row
     - fabric TX input registers beside the fabric TX pins on the notch's west inner edge, frame builder and CRC,
       header queue
   * - west leg, staging row
     - the 8 staging macros in one row just north of the south leg, in four face-to-face pairs, with the staging
       inputs' hold buffers in their channels, and the strip between the row's east end and the notch beside the
       fabric TX pins
   * - corner (southwest)
     - the staging read register under the row, packer, TX credit counter, TX0 to TX2 and the west end of TX3
       along the south edge (section TX output bands), link control, credit manager, the cfg registers next to the
       AXI pins on the west edge, and core_clk's root and the core reset synchroniser at the L's inner corner
   * - long leg, west two thirds
     - the east end of TX3's band, and the west end of rx_deskew and rx_unpacker
   * - long leg, east third
     - RX0 and RX1, with the capture flops in a band along the pins, each slice's reset synchroniser beside its
       rx_clk pin, and each slice's macro pair above them. Above the pairs a strip under the notch's south inner
       edge holds rx_deskew and rx_unpacker beside the fabric RX pins.

Data flows round the L as in the east block. Fabric TX beats come in at the notch and pass through the frame
builder into staging from the north, the read data leave the row southwards into the packer at the corner, and the
packer's rows run west and east along the south edge to the four TX bands. RX comes in along the south edge's east
third, passes through the macro pairs into the deskew and unpacker under the notch, and leaves on the notch's south
inner edge.

The plan's first floorplan put the staging row at the north core edge (run S1). The register files' clock pins lie
near the macros' north edge, so there they faced the edge, 43 and 49 µm from the nearest register leaf for banks 1
and 0, and bank 0's read clock reached 352.6 ps of insertion with 91.8 ps of skew against 350 and 80. The macros
cannot flip to bring the pins south, since they are placed N or MY only. With the row at the south end of the west
leg the clock pins face the frame builder, the read data's channels open towards the packer, and the credit check's
read enables gained about 49 ps at placement (run S2).

The regions of run S2's placement (3_place.odb) are boxes in the die's coordinates. The west leg is cut at the
staging row's south and north edges, and the band of the row also holds the strip between its east end and the
notch. The long leg east of the corner is cut at two thirds of the die's width (x = 130.50 µm), so that its east
third holds both RX macro pairs.

.. list-table:: Region areas at placement of run S2
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Region (box in µm, x1 y1 x2 y2)
     - Area (µm²)
     - Cells (µm²)
     - Macros (µm²)
     - Local density
   * - west leg, north of the row (0 95.18 107.46 140.40)
     - 4,859
     - 1,655
     - 0
     - 34%
   * - west leg, staging row (0 61.58 92.38 95.18)
     - 3,104
     - 92
     - 2,247
     - 11%
   * - west leg, beside the row (92.38 61.58 107.46 95.18)
     - 507
     - 254
     - 0
     - 50%
   * - corner (0 0 107.46 61.58)
     - 6,618
     - 3,035
     - 0
     - 46%
   * - long leg, west two thirds (107.46 0 130.50 62.64)
     - 1,443
     - 774
     - 0
     - 54%
   * - long leg, east third (130.50 0 195.75 62.64)
     - 4,087
     - 1,229
     - 1,124
     - 41%

Local density is taken as in section Regions, from scripts/region_areas.tcl. The frame builder lies north of the
row (1,895 flops) and beside it (246), the staging read register under the row (449 flops) and the packer in the
corner (1,739). The deskew and the unpacker spread west of the RX macros and into the corner, with 771 and 520
flops in the long leg's east third, 426 and 163 in its west part and 463 and 235 in the corner. That west part,
23 µm wide between the corner and the RX macros, also takes 90 of TX3's flops and is the densest region at 54%.

At that placement every setup class but the TX output ports had at least +22.2 ps (RX deskew), and the credit check
to the banks' read enable had +90.4 ps over 101.9 µm, with the path kept to one cycle. The TX ports read short
before the tree, as in release 2.0, because the ideal strobe has no chains yet.

Macro places of S
-----------------

The macros are not rotated, since fakeregfile_128x64 has its pins on M4 along its west edge. Each is placed N or
MY, and an MY macro has its pins on its east edge.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Macro
     - Orientation
     - x (µm)
     - y (µm)
   * - staging banks 0, 2, 4, 6
     - MY
     - 1.080, 23.905, 46.730, 69.555
     - 61.584 to 95.184
   * - staging banks 1, 3, 5, 7
     - N
     - 15.545, 38.370, 61.195, 84.020
     - 61.584 to 95.184
   * - RX0 (u_ram_high, u_ram_low)
     - MY, N
     - 133.230, 155.590
     - 11.904 to 45.504
   * - RX1 (u_ram_high, u_ram_low)
     - MY, N
     - 163.950, 186.310
     - 11.904 to 45.504

The staging row runs from the west core edge eastwards, its bottom on the first M4 track above the notch's
keep-out height, so that the macros' pins sit on M4 tracks. The banks form four pairs in bank order. In each pair
the MY macro faces the N macro across a shared pin channel, and the pairs meet back to back. The west leg's core is
105.30 µm wide, from x = 1.08 µm to the notch's keep-out at 106.38 µm. The row stops 14 µm short of the keep-out,
at x = 92.38 µm, to leave a strip along the notch's west inner edge for the fabric TX pins' escape and their input
registers. The eight macros take 8 x 8.36 = 66.88 µm of the remaining 91.30 µm, and the other 24.42 µm make four
channels of 6.105 µm.

Each RX slice's pair faces itself across a 14 µm channel, MY then N, over the slice's pins in the long leg's east
third. RX1 is flush with the east core edge and RX0 meets it back to back, so the two pairs take
2 x (2 x 8.36 + 14) = 61.44 µm from x = 133.23 µm to the core edge at 194.67 µm. Below the pairs a band of 10.8 µm,
snapped up to the M4 pitch (y = 11.904 µm), holds the capture flops along the RX pins. Above them the strip to the
notch's keep-out at y = 61.56 µm is 16.06 µm high and holds the deskew and unpacker beside the fabric RX pins.

The staging channels are 6.1 µm rather than the east block's 14 µm because the west leg is narrower than the east
block's south leg, 107.46 µm against 140.4 µm. Channels of 14 µm would need 56 µm of the 24.4 µm left beside the
macros. Back-to-back pairs would need five channels, with the end macros 14 µm from the edges (review row R36).
The east block keeps its macros flush with an edge or at least 14 µm from it so that no short row is left without
taps. On this kit a 6.1 µm channel still gets its taps. Each of a channel's 124 rows is 2.05 µm long between the
macros' 2 µm halos and takes two tap cells, 248 in each channel (run S1). For S the rule is therefore held as flush
or at least 6 µm between macros, with each macro at least 14 µm from the notch's keep-out, and the floorplan check
(scripts/check_floorplan.tcl) holds S to it. The staging inputs need hold buffers. In run S2 they took 367
(32.9 µm²), about 8 µm² in each channel's 70 µm² of rows.

Pins of S
---------

S has the east block's 1,708 signal pins. The pins are made by script after the grid, with the edge placer of
flow/scripts/pins.tcl, on the tracks of their edge that are clear of the supply straps. Pins on a horizontal edge
are on M5 and pins on a vertical edge on M4.

.. list-table::
   :header-rows: 1
   :widths: 20 16 7 7 18 32

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (µm)
     - Order
   * - south edge (y = 0)
     - TX0 to TX3, RX0, RX1
     - 774
     - M5
     - x = 1.08 to 194.67
     - west to east TX0, TX1, TX2, TX3, RX0, RX1, each slice data[0] to [63], its strobe or clock, data[64] to
       [127]
   * - notch, west inner edge (x = 107.46)
     - fabric TX
     - 523
     - M4
     - y = 62.64 to 139.32
     - from the inner corner northwards fab_tx_valid, fab_tx_ready, fab_tx_last, fab_tx_keep, fab_tx_type,
       fab_tx_data[0] to [511]
   * - notch, south inner edge (y = 62.64)
     - fabric RX
     - 266
     - M5
     - x = 107.46 to 194.67
     - from the inner corner eastwards fab_rx_valid, fab_rx_ready, fab_rx_last, fab_rx_error, fab_rx_keep,
       fab_rx_type, fab_rx_data[0] to [255]
   * - west edge (x = 0), under the staging row
     - AXI4-Lite, clocks, resets
     - 111
     - M4
     - y = 1.08 to 60.58
     - south to north the AXI4-Lite ports in alphabetical order, then core_clk, cfg_clk, scan_clk, cfg_rst_n,
       core_rst_n
   * - west edge (x = 0), above the staging row
     - scan
     - 34
     - M4
     - y = 97.18 to 139.32
     - south to north scan_in[i] and scan_out[i] in pairs from chain 0 to 15, then scan_en, scan_mode

The 774 PHY pins over the 193.59 µm of the south core edge give each slice of 129 pins about 32.3 µm, so TX0 to TX3
fill the west two thirds of the edge and RX0 and RX1 the east third, under their macro pairs. The fabric TX pins
have 76.68 µm of the notch's west inner edge (about 6.8 pins per µm) and the fabric RX pins 87.21 µm of its south
inner edge (about 3.1 pins per µm). Both notch edges start with their handshake pins at the inner corner, beside
the core reset synchroniser, whose output gates fab_tx_ready and fab_rx_valid (review row R32). The clocks and
resets sit at the north end of their run, level with the inner corner and the core clock root. They stop 1 µm
below the staging row and the scan pins start 2 µm above it, because the row's macros lie flush with the west core
edge and leave no escape for a pin beside them.

Power grid of S
---------------

The shared grid script (flow/scripts/pdn.tcl) holds no figure of the outline, since its pitches and offsets count
from the core, so S uses it unchanged and the grid generator draws it for S's core. It has the M1 and M2 rails,
the M5 and M6 straps, and M7 to M9 every 10.8 µm, with the M8 and M9 straps as the supply pins. No strap enters the
notch. Run S1's floorplan database has 49 straps on M7 to M9 for each net, and none of them lies in the notch.

Clock structure of S
--------------------

S's clock structure is release 2.0's (section Tree structure), with four items that follow the outline and the
hold buffer trim:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Structure
   * - core_clk root
     - flow/scripts/clock_plan_s.tcl runs the shared clock_plan.tcl and then moves the core clock mux, its select
       inverter and the BUFx16f root buffer to S's inner corner, the notch's southwest corner, at (105.96, 61.14) µm
       just inside the core.
   * - TX slices
     - Each slice's branch buffer sits at the centre of its loads, along the south edge: TX0 at (16.8, 3.0), TX1 at
       (48.6, 2.9), TX2 at (80.6, 3.1) and TX3 at (112.5, 3.1) µm (run S1).
   * - register file clock buffers
     - flow/scripts/clock_finish_s.tcl runs the shared clock_finish.tcl, which hangs each macro's clock pins on
       a buffer beside the nearest register leaf's driver, and then moves any such buffer that lies more than
       20 µm from its pins into the pin channel beside them. The staging row's west pair has no register leaf
       near its clock pins (34 and 28 µm away in run S2, where bank 0's write clock reached 359.2 ps at SS), and
       the move brings its clocks level with the other banks'.
   * - hold buffer trim
     - clock_finish_s.tcl then runs flow/scripts/hold_trim.tcl on the tree's hold repair: each HB4xp67 is tried as
       HB1xp67, HB2xp67 and HB3xp67, and the first that keeps the 10 ps margin at both corners is kept. S's fabric
       TX data registers lie beside their ports, where the tree reaches them 27 to 40 ps after the reference
       register of the port delays, and repair gave each bit two whole HB4xp67 (run record H1).
   * - reset synchronisers
     - flow/scripts/synchronizer_place_s.tcl places them before detailed placement: the core synchroniser just
       inside the inner corner beside the fabric handshake pins whose outputs it gates, each RX synchroniser just
       above its rx_clk pin inside its slice, and the cfg synchroniser at the west edge beside cfg_rst_n (review
       row R32).

The rest is as in release 2.0: cfg_clk balanced to core_clk, the macros' clock pins set aside before the tree and
hung on the register tree after it, the RX write clocks, and the strobe chains trimmed to their lag.

TX output bands
---------------

flow/scripts/tx_output_place_s.tcl runs after the shared tx_output_place.tcl, which finds each data bit's output
flop, inverter and port buffer. It then moves them from the east edge to a band of rows along the slice's pins on
the south edge. The port buffers take the 2 rows at the core edge, the inverters the next 2 and the flops the next
8, each cell under its pin and the cells of a kind spread over their rows in turn. Each kind gets as many rows as
its cells need at 70% fill over the span of the slice's pins, and each slice's band is 12 rows (3.24 µm) deep
(runs S1 and S2). A column of a slice's 129 flops, as on the east block's vertical edge, would put the far flops 35 to 50 µm
from their pins (review row R35).

Flow and sign-off of S
----------------------

S is flow variant s, in build/flow-s, with flow/config_s.mk on top of the 9.6 Gb/s grade's settings. Its geometry is in
scripts of its own (footprint_s.tcl, macro_place_s.tcl, pins_s.tcl, detail_place_s.tcl with tx_output_place_s.tcl
and synchronizer_place_s.tcl, clock_plan_s.tcl, clock_finish_s.tcl and hold_trim.tcl in flow/scripts), and the shared scripts
that rebuild the earlier releases stay as they are (review row R33).
``make s-TARGET`` runs any target for S (flow/s.mk). S's sign-off configuration, signoff/vireo_d2d_s.toml
(vireo_d2d-s), carries the locked limits of signoff/vireo_d2d_s.limits.toml, and its frozen table starts from
the east-edge 9.6 Gb/s final database and keeps the ports alone, since S's pins, pin order and outline differ by design.

S's hand-off views name the cell vireo_d2d_s, so that one chip can hold both links. scripts/rename_views.py renames
the views as built, and their read-back and the model comparison run on the renamed files. The integration notes
list the files (section East-edge and south-edge links).

S's routed figures are in the README and in the records of runs S1, S2, R15 and the later signing runs.


Protocol model results
======================

The credit protocol is checked by two Murphi models in model/, which ``make model`` runs outside CI in about
four and a half minutes. The message model has two link ends with a 4-row FIFO, a limit of 2 plus the reserve, a
running count modulo 16 and a return threshold of 2. It checks that no FIFO overflows, that credits stay between 0
and the limit and are conserved, that frames stay in order, and that from every reachable state each end can still
send and drain. The cycle model follows tx_credit_check and tx_packer at widths 1, 2 and 4 with frames of 1, 4, 5
and 8 flits and a limit of 16. It checks the residue bound, that the packer and the projection agree, that no row
is sent without a credit or the reserve, that a frame's rows leave back to back, and that credits are conserved.
Both pass. What they leave out is listed in model/README.rst: frames that span rows in the message model, CRC
errors, link down, resets and word values.

The models settled the following rules, which the sections above already state:

* The read gate tests the residue before the read (Bp <= 15). Testing it after the read gives 1033.3 cycles per
  1000 beats. The residue then reaches 16 words at width 4, 24 at width 2 and 28 at width 1.
* The release check counts the residue. Without it the last row of the residue can leave with no credit.
* Returns are applied in stream order. A return-only row applied while the frame ahead of it still waits for its
  CRC result turns the older count into a delta of nearly 512.
* A TX's credit limit must be at least the far end's return threshold minus 1, plus 9 (the rows of the largest
  frame at width 1). Our lower clamp of 16 therefore changes together with the far die's threshold of 8.
* A return threshold of 1 makes two idle links answer each other's return-only rows forever. With 2 or more at
  each end the exchange ends after a bounded number of rows. The models use 2 at both ends, so for the unequal
  thresholds of release 1.2 (4 here, 8 at the far die) the bound rests on the argument in section Reserve row and
  return-only rows.
* Software clears TRAIN on one die only after the other reports RX_ALIGNED, because an RX still in training drops
  a data row and its credit without notice. At most 7 ALIGN rows (FIFO rows minus limit minus 1) may still be
  unread when the first data row arrives.
* A fabric whose fab_rx_ready waits on this link's TX progress deadlocks the link, which is why the interface
  document states that rule.

Each counterexample is written as a scenario for the testbench in model/README.rst.
