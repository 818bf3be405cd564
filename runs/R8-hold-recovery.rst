============================================
R8: hold recovery, scan order and hold cells
============================================

Trials of the hold recovery on the frozen RTL, each in a build folder of its own that starts from run R7's placed
database (3_place.odb, which the changes below leave as it was), 8 threads from the tree on. Trials A and B stopped
at global route; R8, R8b and R8c ran the whole flow in the working build folder. Hold buffers are counted by
``scripts/hold_classes.tcl`` (``make hold-classes``), which counts every cell that hold repair inserted, hold
cells included.

Where the hold buffers came from
--------------------------------

R7 carried 4,626 hold buffers (337.2 um2), every one a BUFx2_ASAP7_75t_R, 4,291 from the tree's repair and 335 from
global route. Two classes held most of them.

Scan shift links (1,461). The chains are stitched at placement by location, before the tree exists. In R7's tree
only 4,251 of the 8,317 links joined two flops of one clock leaf, 2,017 joined sibling leaves and 2,049 leaves
further apart, and those took nearly all the shift buffers.

Fabric inputs (2,698, 2,561 of them on fab_tx_data). A fab_tx_data bit at FF in R7's final database, from
``report_checks -path_delay min -from fab_tx_data[100] -format full_clock_expanded`` on 6_final.odb with its SPEF
and the func constraints::

    173.6 ^ clkbuf_leaf_19_core_clock_root10498_regs/Y (BUFx24_ASAP7_75t_SL)
    175.6 ^ u_tx_frame_builder.queue_entry[46][3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    175.6 v input external delay
    188.9 v hold13739/Y (BUFx2_ASAP7_75t_R)
      ... five more buffers, four of them hold buffers
    246.1 v u_tx_frame_builder.write_data[100]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

    200.9 ^ clkbuf_leaf_34_core_clock_root10498_regs/Y (BUFx24_ASAP7_75t_SL)
    203.1 ^ u_tx_frame_builder.write_data[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     10.0  213.1   clock uncertainty
      0.0  213.1   clock reconvergence pessimism
      5.4  218.5   library hold time

The minimum input delay of 0 counts from the reference register's clock pin, reached on the early derate, and the
capturing register's clock comes on the late derate, with no reconvergence credit between them. The two clock paths
share the tree down to clkbuf_4_2_0 (133.7 ps early, 154.1 late), so the pin needs about 42 ps of data delay where
its own path gives about 10, and BUFx2 gives 12 to 14 ps a cell.

Two fixes were open. A clock tap that clocks the input registers a tree level earlier would shorten the capture
clock, but the same registers launch into the staging macros' data inputs, which already need about 50 ps of hold
themselves, and the credit check and read enable run across the corner of the L on that clock, so the padding would
move rather than go. The kit's hold cells do the same padding with less area: at FF, driving their own input,
HB4xp67 gives 38.3 ps for 0.102 um2 against 14.4 ps for 0.073 um2 from BUFx2 (slew 10 ps, RVT Liberty). The flow's
dont-use list bars them only because the platform's list bars every *xp* cell. The hold cells were chosen, and the
clock structure is unchanged. Their pin access and DRC were checked on this block before the signing run: global
route's pin access step reported no pin without an access point in trial A, detailed routing ended with no
violation in R8, R8b and R8c, and in R8b, with 1,548 hold cells placed, sign-off's DRC and LVS passed.

Changes
-------

- flow/scripts/scan_order.tcl, run after the tree and before hold repair: each chain keeps its flops, domain,
  length, ports and last flop (placement chose it as no synchronizer's first stage) and is stitched again by clock
  leaf, the leaves in the order of a walk through the tree, nearest neighbour within a leaf. The chain file that the
  scan shift simulation reads is written again.
- flow/scripts/hold_cells.tcl: setup repair runs with the dont-use list as it is, then hold repair with the named
  hold cells freed, and the list is restored. Hold repair takes the one cell of the best delay per area, so the tree
  stage frees HB1xp67 to HB4xp67 and gets HB4xp67.
- Trial B on: global route frees HB1xp67 alone (below).
- R8b on: a hold cell at each chain's first SI (below).
- R8c on: a BUFx2 on each link that leaves the leaf of a flop driving an output port (below).

Trials
------

Trial A (scan order, hold cells at both stages). The tree's repair found 993 endpoints below its 10 ps margin and
inserted 1,318 HB4xp67, worst miss -57.2 ps on the fabric inputs. After the scan order 7,481 links join flops of
one leaf, 628 sibling leaves and 208 leaves further apart. Global route found its worst hold at -6.6 ps, every miss
within 17 ps of the margin, and inserted 258 more HB4xp67, 26.3 um2 for misses that one smaller cell covers.

Trial B (global route with HB1xp67 alone, 13.1 ps at FF for 0.058 um2). Global route inserted 207 HB1xp67 in place
of 258 HB4xp67, and setup after its repair was +1.1 ps against A's +3.2. The orders of A and B differed, because
the tree walk ranked sibling nets by their handles; siblings are now ranked by name first, and two runs of the
order on one database gave the same chain file.

.. list-table:: Hold buffers at global route by class (count, area in um2)
   :header-rows: 1

   * - Class
     - R7
     - A
     - B
     - R8b
   * - Register file inputs
     - 326 (23.8)
     - 276 (28.2)
     - 264 (24.5)
     - 268 (24.7)
   * - Fabric inputs
     - 2,698 (196.7)
     - 1,038 (105.9)
     - 1,001 (99.4)
     - 1,016 (100.2)
   * - Scan shift
     - 1,461 (106.5)
     - 140 (14.3)
     - 139 (12.1)
     - 142 (12.6)
   * - cfg to core
     - 14 (1.0)
     - 6 (0.6)
     - 6 (0.6)
     - 6 (0.6)
   * - Core to core
     - 118 (8.6)
     - 113 (11.5)
     - 114 (9.9)
     - 113 (9.9)
   * - RX write side and other
     - 9 (0.7)
     - 3 (0.3)
     - 3 (0.3)
     - 3 (0.3)
   * - Total
     - 4,626 (337.2)
     - 1,576 (160.9)
     - 1,527 (146.8)
     - 1,548 (148.4)

R8: the whole flow
------------------

R8 ran B's settings through detailed route, which ended with no violation, and stopped in the ECO stage::

    Before repair (5_3_fillcell.odb, hold margin 3 ps, setup margin 5 ps)
      worst setup slack, slow (ps)              33.85
      worst hold slack, fast (ps)               -5.48
      hold endpoints below margin                   7
    ...
    ECO: Vt swaps left misses: 1 hold endpoints below 3 ps (u_rx_deskew.g_slice[1].store[1][113]$_DFFE_PP_/SI)

That endpoint is the first flop of chain 9, 190 um from scan_in[9], fed by a BUFx12f_R that repair had put on the
long wire. Global route had seen the link 10 ps or more above zero, and extraction gave 0.7 ps at FF, with no cell
on the path that a Vt swap could slow. Placement's chains have the same long first links (up to 230 um); in R7 the
tree's repair had padded this one. Each chain's first SI now takes its input through an HB4xp67 placed beside the
flop (16 cells, counted with the hold buffers), so hold repair sees the link with that cell in place.

R8b: the whole flow with the first-link cells
---------------------------------------------

The tree's repair inserted 1,312 HB4xp67 and global route 220 HB1xp67, which with the 16 first-link cells made
1,548 hold cells (148.4 um2). Detailed route ended with no violation, and the ECO stage mended every endpoint with
10 hold swaps and 9 strobe swaps (setup +30.9 ps at SS, hold +3.22 ps at FF on its own extraction). The whole
sign-off run passed every check but the record, whose cell area was R7's (7,505 um2 against 7,703.1), with power at
138.58 mW and DRC and LVS clean with the hold cells in place. The target checks failed on TX skew::

    FAIL tx_skew: TX1 SS: the 129 outputs spread over 147.7 ps (strobe 529.5, data 381.8 to 485.6), at most 80
    FAIL tx_skew: TX3 SS: the 129 outputs spread over 84.5 ps (strobe 467.9, data 383.4 to 421.5), at most 80
    FAIL tx_skew: TX1 FF: the 129 outputs spread over 83.2 ps (strobe 330.1, data 246.9 to 291.3), at most 80

The late bits came from the new order. u_tx_slice1.tx_data[45] passed its bit to a flop 94 um away and
u_tx_slice3.tx_data[126] to one 47 um away, each wired straight to the flop's QN, which then took 104 ps at SS
(8.0 fF, slew 108 ps) before the output inverter. In R7 both links were short or buffered. The flow leaves the TX
outputs out of its repair, because with both corners in one session it mixes them in the strobe's latency, so
nothing mended them. A link that leaves the leaf of a flop that drives an output port now takes its bit through a
BUFx2 beside that flop (96 links), and no such flop's QN runs more than 17 um to an SI.

R8c: the whole flow with the link buffers
-----------------------------------------

The tree's repair inserted 1,302 HB4xp67 and global route 219 HB1xp67. Detailed route ended with no violation, and
the ECO stage mended the four endpoints below its margin with five hold swaps, and trimmed two strobes::

    After repair
      worst setup slack, slow (ps)              27.16
      worst hold slack, fast (ps)                3.60
      TX0 to TX3 strobe lag, slow (ps)          44.6, 42.7, 46.5, 43.7
      Vt swaps                                      7

``make targets`` passed every target, with TX skew of 51.2 to 56.7 ps at SS and 29.1 to 34.4 ps at FF. The final
database holds 1,537 hold cells (147.3 um2), against R7's 4,626 (337.2 um2)::

    class                   buffers   area um2  endpoints  shared
    register file inputs        261      24.32        386     148
    fabric inputs              1025     100.76       8919       0
    scan shift                  130      11.47        128       0
    cfg to core                   6       0.61         11       2
    core to core                112       9.81        116       1
    RX write side                 2       0.20          2       1
    other                         1       0.10          1       1
    total                      1537     147.29

The same fab_tx_data bit at FF now takes two HB4xp67 where R7 had five BUFx2::

    173.2 ^ u_rx_unpacker.idle_word[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    174.6 ^ fab_tx_data[100] (in)
    213.8 ^ hold10867/Y (HB4xp67_ASAP7_75t_R)
    226.5 ^ input829/Y (BUFx2_ASAP7_75t_L)
    260.8 ^ hold10868/Y (HB4xp67_ASAP7_75t_R)

The clean-checkout signing run R9 uses these settings. Its tree and its netlist and placement at global route
equal R8c's, its ECO stage made the same swaps, and its sign-off figures equal R8c's.

Before and after
----------------

Sign-off figures are the whole sign-off run's (func and shift, SS for setup and FF for hold); TX skew and insertion
are ``make targets``. TT was not timed in these runs; R9's views give it for R8c's settings (record R9).

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8b
     - R8c
   * - Hold buffers (area)
     - 4,626 (337.2 um2)
     - 1,548 (148.4 um2)
     - 1,537 (147.3 um2)
   * - Power at the workload (mW)
     - 139.53
     - 138.58
     - 138.59
   * - Setup at SS (ps)
     - +12.4
     - +30.9
     - +27.2
   * - Hold at FF (ps)
     - +3.0
     - +3.2
     - +3.6
   * - TX output skew, worst at SS / FF (ps)
     - 68.2 / 40.2
     - 147.7 / 83.2 (failed)
     - 56.7 / 34.4
   * - core_clk insertion / skew at SS (ps)
     - 334.5 / 65.0
     - 332.6 / 63.4
     - 331.6 / 61.2

The hold-buffer bound was also run once on R7's final database, which it must fail::

    FAIL hold buffers: 4626 buffers, at most 2313
    FAIL hold buffers: 337.24 um2, at most 168.6

Not run in R8 to R8c: the views and the release checks, which R9 ran.
