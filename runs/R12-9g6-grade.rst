=====================================================
R12: the 9.6 Gb/s grade from constraints to sign-off
=====================================================

This record covers release 2.0, the 9.6 Gb/s grade with core_clk at 833.333 ps, in the working build at 4 threads
(synthesis to placement) and 7 threads (tree to GDS): the constraints by grade, the grade's sources, synthesis and
bench, the path classes at each stage, and the routed grade's sign-off. Figures of the signing run are in record
R13.

Constraints by grade
--------------------

constraints/vireo_d2d.sdc now takes every period and budget from a table of the two grades. The mode files set the
grade (func.sdc and shift.sdc 8g5, func_9g6.sdc and shift_9g6.sdc 9g6), and the flow and the project's scripts take
it from VIREO_GRADE. The 8.5 Gb/s grade's constraints must stay value for value as frozen. ``make sdc-compare``
reads each mode file of the frozen tree (commit 0a36989) and of the new one on release 1.1's synthesized database
and compares what the timer writes back (write_sdc, 4 digits)::

    PASS sdc-compare: func: 5135 lines written back, equal to 0a36989's
    PASS sdc-compare: shift: 5987 lines written back, equal to 0a36989's

Its fault case (``make sdc-compare-fault``) sets the 8.5 Gb/s fabric budget to 377 ps, and func then differs in 1578
lines, the first being::

    < set_input_delay 376.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {_84222_/CLK}] [get_ports {fab_rx_ready}]
    > set_input_delay 377.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {_84222_/CLK}] [get_ports {fab_rx_ready}]

The hand-off SDC generator (scripts/handoff_sdc.tcl) takes the same table. On release 1.1's final database at SS it
writes func and shift files equal to those of the previous generator in every line but the title, which now names
the grade.

Sources, synthesis and bench
----------------------------

``scripts/grade_sources.sh`` applies ECO 1's patches to a copy of rtl/ and tb/ in build/9g6/eco1 and writes the
grade's design description with core_clk at 0.833333 ns and cfg_clk and rx_clkN at 1.666667 ns. Sign-off hands the
first clock's period to every bench run, so each of the twelve runs carries ``+period_ns=0.833333`` (the runs'
command files show it), and the workload's activity for power and IR drop is that of 1.2 GHz (review row R26).

The frozen synthesis script at ABC_CLOCK_PERIOD_IN_PS = 833 gives 48,069 cells and 9,598.1 um2, the same netlist
as ECO 1's synthesis of the same sources at 941 ps. We compared the two 1_2_yosys.v files of R13's build, and apart
from their ``(* src`` attribute lines they are identical. The cells are mapped by ABC, which the flow runs after
yosys' synth command (SYNTH_ARGS = -noabc only drops the generic abc step at the end of that command), and the
grade's synthesis log shows the period handed to it::

    Setting clock period to 833
    abc -script /opt/orfs/flow/scripts/abc_speed.script -liberty ... -constr .../abc.constr -D 833

Yosys passes -D on only by filling in {D} in its built-in ABC scripts. With -script it has ABC source the file, and
abc_speed.script contains no {D}, so its mapping and sizing commands run without a delay target and the netlist is
the same at 833 and 941 ps. An 8-bit adder mapped with this script at -D 833 and -D 941 gives the same command file
for ABC and the same netlist. This netlist is the grade's equivalence reference.

``signoff run signoff/vireo_d2d_9g6.toml --only lock,design,bench,coverage,mutants``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass (3 and 14 items)
   * - bench
     - 19 of 19 items; tx_latency_cycles 9, tx_cycles_per_1000_beats 1032, rx_cycles_per_1000_beats 2062; far TX at
       limit 12: 6754 (width 1) and 2605 (width 2) RX cycles per 1000 beats
   * - coverage
     - pass (3 items)
   * - mutants
     - pass (2 items), one control survivor: the unpacker's frame flag without its reset, as on releases 1.1 and 1.2

Placement
---------

The grade starts from release 1.1's floorplan: the same outline, macro places, pins and supply pins, from the same
flow scripts. The first placement stopped in tx_output_place.tcl: at 1.2 GHz placement repair had buffered two TX
output chains (place9438 between the flop of tx3_data[82] and its inverter, place8747 between the inverter of
tx3_data[118] and its port buffer). The script now removes such buffers before it moves the three cells to their
pin, which it did for those two; on release 1.1's placement it finds none.

``make 9g6-path-classes`` gives the worst setup path of each class at SS in func mode, with placement estimates,
ideal clocks on 3_place and propagated ones from the tree on. The final column reads the routed database with
extracted parasitics (see below). Slack is in ps, cells is the path's depth and span the Manhattan distance from
start to end point:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (3_place)
     - After the tree (4_cts)
     - Global route (5_1_grt)
     - Final (6_final)
     - Worst path at global route (cells, span)
     - Worst path at 6_final (cells, span)
   * - credit check to the eight banks' read enable
     - +116.0
     - +104.8
     - +104.8
     - +92.3
     - row_width[0] to bank[1]'s ren_in (115 um)
     - row_width[0] to bank[1]'s ren_in (115 um)
   * - credit check to the credit counter
     - +105.1
     - +102.2
     - +102.2
     - +90.7
     - tx_credits[2] to tx_credits[7] (1.7 um)
     - tx_credits[2] to tx_credits[7] (1.7 um)
   * - CRC
     - +44.9
     - +17.3
     - +29.2
     - +10.7
     - queue_read_pointer[1] to header_crc[2] (13, 38 um)
     - queue_read_pointer[0] to header_crc[9] (12, 29 um)
   * - unpacker header parse
     - +18.7
     - +4.1
     - +33.0
     - +9.0
     - position[1] to beat_expected[1] (16, 29 um)
     - position[0] to beat_expected[1] (14, 29 um)
   * - packer
     - +83.6
     - +54.0
     - +54.0
     - +14.2
     - stage_flit_shift[1] to residue_words[477] (11, 23 um)
     - the credit check's row_width[0] to residue_words[216] (8, 37 um)
   * - RX deskew
     - +5.9
     - +2.4
     - +24.6
     - +6.8
     - slice 1's head_data[103] to slice 0's head_data[87] (14, 73 um)
     - the unpacker's position[1] to slice 0's head_data[51] (16, 51 um)
   * - input ports (fabric, AXI)
     - +52.8
     - +2.0
     - +22.2
     - +15.3
     - fab_rx_ready to the unpacker's fab_rx_data[25] (7, 57 um)
     - fab_rx_ready to the unpacker's fab_rx_data[94] (8, 25 um)
   * - output ports (TX)
     - -34.8
     - +71.4
     - +71.4
     - +69.2
     - tx3_data[89] (3, 5 um)
     - tx1_data[114] (3, 4 um)

On 3_place the TX ports read -34.8 ps because the ideal strobe carries only the 50 ps that the SDC gives it before
the tree; once the strobe chains are built they have +71.4 ps. Every other class is within 6 ps of zero or better
at placement, so no class asked for an RTL change, and the credit check and read enable stay one cycle (review row
R25) with over 100 ps to spare. The flow's own repair after the tree took setup from -35.4 to +2.4 ps with 5 cells
resized (4 by Vt) and added 530 hold buffers; at global route it took -31.1 to +1.0 ps with 16 resized (12 by Vt)
and added 123 hold buffers. Global route ended with no overflow (25.9% of the resources, 488,106 um of wire).

The final column was taken on R13's build, whose 6_final.odb is the same file as this build's. We ran
path_classes.tcl by hand with the path-classes rule's settings, CLASS_TREE=1 and sign-off's SS parasitics as
CLASS_SPEF (the flow's own 6_final.spef gives the same table). At the final stage the RX deskew class limits setup.
Its worst path, at +6.8 ps, is sign-off's worst setup path at SS in func mode (+6.832 ps to slice 0's
head_data[51]), and the unpacker header parse follows at +9.0 ps. Every row agrees with sign-off's slack on the same
endpoint to 0.1 ps. The script used to read the SDC before the SPEF, so the port budgets' reference register was
chosen by clock arrivals without wire parasitics (crc1_flit_crc[34] of the frame builder instead of sign-off's
fab_rx_data[140] of the unpacker), and the input ports then read +5.0 ps. It now reads the SPEF before the SDC and
again after it, as sign-off does.

The columns with placement estimates still read the SDC before estimating, so their port classes have a reference
register chosen the same way. At global route, estimating before the SDC as well gives the input ports +29.5 ps
instead of +22.2 ps, with every other class unchanged. Those columns are left as measured.

Route and repair
----------------

Detailed route took 17 minutes at 7 threads and ended with no violation. The Vt-swap repair after routing, the only
repair stage that runs on the grade (review row R30), found no setup miss and one hold miss at FF (-1.2 ps), and
made 5 swaps, 2 for hold and 3 to trim the strobe lag::

    Before repair: worst setup slack, slow 6.83 ps; worst hold slack, fast -1.24 ps; 1 hold endpoint below 0
    After repair:  worst setup slack, slow 6.83 ps; worst hold slack, fast  4.23 ps; strobe lag 42.5 to 46.8 ps

ECO 1's gate patch did not run; nothing in the grade's flow calls it.

Sign-off of the working build
-----------------------------

``make 9g6-signoff-run SIGNOFF_ARGS=--record`` on the working build of commit fddb32e::

    SIGNOFF PASS vireo_d2d-9g6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R9), 941.176 ps
     - Release 2.0, 833.333 ps
   * - Setup, func at SS
     - +27.2 ps
     - +6.8 ps
   * - Hold at FF
     - +3.6 ps
     - +4.2 ps
   * - Port registers of core_clk from their mean (clocks check), SS / FF
     - within 47.1 ps
     - 27.1 / 29.2 ps, within 41.7 ps
   * - Power at the workload
     - 138.59 mW
     - 156.24 mW (+12.7%)
   * - Static IR drop
     - 2.42%
     - 2.72% (19.1 mV)
   * - Standard cells routed
     - 51,555
     - 51,335
   * - SLVT share
     - 4.9%
     - 6.2%
   * - Hold buffers
     - 1,537 (147.3 um2)
     - 1,239 (121.1 um2), 697 of them on the fabric inputs

The bench inside that run took +period_ns=0.833333 (its figures equal those above), so power and IR drop read the
workload's activity at 1.2 GHz (review row R26). The IR drop of 2.72% is under the 3% limit, so the grid below the
supply pins was not strengthened. The equivalence check passed against the grade's own synthesis (6 of 6 items):
unlike ECO 1's patched netlist, the grade's final netlist comes from the same synthesis as its reference.

``make 9g6-targets`` passed (0 failed), with the strobe 42.5 to 46.8 ps after the latest data bit at SS and 24.3 to
29.7 ps at FF (a warning, as for release 1.1). Its port-register lines, measured from the mean of all of a clock's
sinks, give up to 30.2 ps (SS) and 32.5 ps (FF) for the fabric registers and 21.0 and 15.5 ps for the TX output
flops (review row R24). ``make 9g6-targets-fault`` caught all 37 cases, ``make 9g6-scan-sim`` shifted through
16 chains (8,333 scan flops) and its fault run caught 3 faults, the reset simulation and its faults passed, and
``make 9g6-hold-classes`` passed (1,239 buffers, 121.07 um2) with both of its faults caught.

The ECO 1 tool row again
------------------------

With signoff 1.6d, ``signoff run signoff/vireo_d2d_eco1.toml --only equiv`` on release 1.2's database (R11's build)
still leaves the same 83 registers undecided (5 of 6 items passed, 312 s), so the row stays in signoff/pending.

Views of the working build
--------------------------

``make 9g6-views VIEW_THREADS=2`` wrote the grade's views into build/9g6/views from the working build's final
database, each corner's steps in sessions of their own, and read every one back (16 read checks ok). ``make
9g6-views-compare`` then timed the models in a wrapper with each corner's func hand-off SDC against the flat block::

    MODEL SS ok 4948 values over 9 port classes, no credit above 1 ps
    MODEL TT ok 4948 values over 9 port classes, no credit above 1 ps
    MODEL FF ok 4948 values over 9 port classes, no credit above 1 ps

As for release 1.1, only two classes read pessimistic: TX setup and hold by 23.1 to 37.0 ps at SS, 19.9 to 29.2 at
TT and FF (the reconvergence credit that separate strobe and data arcs cannot carry), and scan_out setup by 78 to
294 ps (its func bound leaves the clock tree out, the model's arc does not).

``make 9g6-views-compare-fault`` (fab_rx_data[0]'s early tables 5 ps late) failed the SS comparison on that pin's hold
and early arrival, and ``make 9g6-views-read-fault`` caught its 7 broken copies.
