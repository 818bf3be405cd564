==============================
R7 views: hand-off views of R7
==============================

``make views`` on a copy of run R7's build folder (commit 5a5931c's databases), with the view scripts of the release
commit, then ``make views-read-fault``. Writing the views took 14 minutes, most of it the three timing models.

Views and the read check
------------------------

Each view was read once more in a fresh session by scripts/read_views.sh::

    READ gds ok top cell vireo_d2d, 140.4 x 195.75 um, 191 cells, 45 layers
    READ lef ok macro vireo_d2d 140.4 x 195.75 um, 1710 pins (bottom/M5 145, notch_right/M4 266, notch_bottom/M5
         523, right/M4 774), supplies VDD/M8 VDD/M9 VSS/M8 VSS/M9, OVERLAP outline 20617.8696 um2, OBS on LVTN
         LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad
    READ lib_SS ok cell vireo_d2d, 32 single and 21 bus pins, 4960 arcs, 1 arc sets from core_clk to tx_fwd_clk0
    READ lib_TT ok (the same counts)
    READ lib_FF ok (the same counts)
    READ netlist ok vireo_d2d linked, 54715 instances, 56211 nets, 1708 ports
    READ spef ok read against the netlist of 54715 instances and 56211 nets
    READ sdc_func_SS ok 8 clocks, worst setup 79.2 and hold -13.0 ps on the netlist without parasitics
    READ sdc_func_FF ok 8 clocks
    READ sdc_shift_SS ok 5 clocks
    READ sdc_shift_FF ok 5 clocks
    views-read-fault: 7 faults caught

The LEF was read with a copy of the technology LEF whose OVERLAP layer is restored, since the kit's file has it
commented out. The SDCs were read on the netlist without parasitics, so their slacks only show that every clock,
port and exception resolves. Not read: the GDS with a DRC deck (sign-off's DRC ran on the same GDS), and the TT
model against a flat TT analysis.

Timing model against flat timing
--------------------------------

Before this run the models gave each strobe output arcs from itself only, which OpenSTA drops, and their input
checks missed the block's 5% derates, so RX setup read up to 7.9 ps better than flat. The models are now written
with the strobes' generated clocks removed; scripts/finish_timing_model.py merges each strobe's two real tables
into one negative-unate arc from core_clk and raises each check to its derated margin. The comparison reads the
routed block flat (6_final.odb and 6_final.spef) and the model in a wrapper, one corner a session. Model minus flat,
in ps, over the slices:

.. list-table::
   :header-rows: 1

   * - Quantity
     - SS
     - FF
   * - TX data latest arrival
     - +14.5
     - +8.4 to +8.5
   * - TX data earliest arrival
     - +27.7 to +27.9
     - +16.8 to +17.2
   * - Strobe rise, late
     - +11.8 to +12.5
     - +7.1 to +7.6
   * - Strobe rise, early
     - +31.7 to +32.3
     - +18.8 to +19.2
   * - TX setup slack
     - -12.1 to -12.9
     - -9.3 to -9.9
   * - TX hold slack
     - -13.9 to -15.6
     - -10.2 to -11.5
   * - RX setup slack
     - +1.8 to +1.9
     - +0.9 to +1.0
   * - RX hold slack
     - -1.1 to -1.2
     - -0.9

No slack of the model reads more than 1.9 ps better than flat. The TX slacks read worse because the model cannot
credit the core_clk path that the strobe and its data share (30.3 ps at SS, 20.4 ps at FF). The early arrivals
read 17 to 32 ps later than flat, since each arc is one table from the late analysis; that difference is not
corrected and stays listed in the README. RX setup reads up to 1.9 ps better because the model has no driving cell
on the data inputs.

Pin timing table against sign-off
---------------------------------

The worst TX and RX port slacks of R7's sign-off run (its sta.tsv for func at SS and FF) equal the pin timing
table of the interface document within 0.06 ps on all 24 entries, for example TX0 SS setup 77.956 against 78.0,
RX1 SS hold 27.151 against 27.1 and TX0 FF setup 71.877 against 71.9.
