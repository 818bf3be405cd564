========================
Vireo-D2D design review
========================

The plan was reviewed against the requirements by working concrete cases through it, and each row below is a
fault that such a case showed, with the fix that the specification now contains. R1 to R13 were found in the first
plan, and R14 to R17 when the revised plan was worked through again. R18 to R22 were found when the plan for ECO 1
was worked through against the specification, the RTL and the testbench, and R19 was amended and R23 found on the
gate patch's route trials (run record R10). R24 to R30 were found when the plan for the 9.6 Gb/s grade was worked
through against the requirements and the rest of the plan, and R31 to R37 when the plan for derivative S was worked
through in the same way. The last column names the test or run that must pass for the row to count as covered. The
README lists which of them pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A lone row, such as a 1-flit frame on 2 slices or a credit-return-only row, was captured but not written,
       because the strobe idled high and the macro write waited for an edge that did not come.
     - serious
     - The strobe is inverted and then gated, so it idles low. RX captures on the rising edge and writes the macro
       pair and the write pointer on the falling edge.
     - test=single_rows
   * - R2
     - The frame builder's CRC covered the header before the packer had chosen its credit return, so nearly every
       frame carried a wrong CRC.
     - serious
     - The CRC runs over the payload first and the header bits last. The builder stores the payload CRC and the
       packer finishes it.
     - test=mixed (CRC of every frame with changing returns), and a mutant of the finishing step caught in the
       mutation run
   * - R3
     - With fab_rx_ready low, the returns for our TX wait behind the stalled frame. A fabric that made
       fab_rx_ready wait on our TX would deadlock the link.
     - serious
     - No receiver-side fix exists, as a full FIFO takes no further row. The integration rule forbids the
       dependence, and TX slows down while RX is stalled.
     - test=rx_stall, Murphi message model
   * - R4
     - Reading staging once a cycle gave 33 words per 2 cycles against 32 sent, so the packer's residue overflowed
       at full rate.
     - serious
     - tx_credit_check projects the residue and leaves a read slot empty when it is too high (bound in R17).
     - test=workload (residue assertion, throughput)
   * - R5
     - A 1-flit frame that opened a row waited for later frames to fill it and reached the pins in cycle 12.
     - serious
     - The packer sends a row in every cycle in which it holds a word.
     - test=workload (latency of 1-, 4- and 8-flit frames)
   * - R6
     - Clearing TRAIN on the two dies at different times lost or invented credits, and one direction stuck after
       127 rows.
     - serious
     - The boundary is taken from the stream. Both sides start counting at the first row that is not ALIGN, and
       the limit is at most 120 rows.
     - test=train_skew, Murphi message model
   * - R7
     - Header fields were used before their CRC was checked. A flipped credit bit gave 259 credits, a lost return
       stayed lost, and a wrong length left the unpacker reading payload as headers.
     - serious
     - The credit return is a running count modulo 512, applied only from a good header. Any CRC error takes the
       link down.
     - test=errors
   * - R8
     - Clearing LINK_ENABLE between the beats of an 8-flit frame sent its first half as a good 4-flit frame.
     - serious
     - fab_tx_ready stays high to the frame's last beat, and the whole frame is discarded.
     - test=link_enable
   * - R9
     - A core reset alone left the link marked enabled while the far die still held our rows.
     - serious
     - After a core reset LINK_DOWN is set until software cycles LINK_ENABLE and trains again.
     - test=resets
   * - R10
     - AWREADY and WREADY stayed high to the edge at which reset took effect, so a write was lost and BVALID did not
       come.
     - serious
     - Handshake outputs are gated by their domain's synchronised reset.
     - test=resets
   * - R11
     - The RX logic did not fit the north third of the east leg, about 1,550 µm² beside the macros against 830 µm²
       for the RX flops alone.
     - serious
     - rx_deskew and rx_unpacker get a strip along the notch's east inner edge down to about y = 70 µm. Region
       areas come from the trial synthesis, and the notch may move.
     - placement run density map and floorplan check
   * - R12
     - The TX strobe's OCV was taken as 25 ps. With no path credit it is 5% of both whole paths, 40 to 45 ps,
       which left about 24 ps of setup margin.
     - minor
     - Each slice's data stay within about 25 ps, and the strobe comes 40 to 50 ps after the latest bit, inside
       the 80 ps spread. The lag is held at SS, where setup binds. It scales with the corner to 24 to 29 ps at FF
       (run R6), and 40 ps at FF would need about 70 ps at SS, beyond the 80 ps spread there.
     - per-slice pin timing table
   * - R13
     - RX capture hold binds at SS, where 150 + 0.95 d must reach 1.05 x 200 ps and each input needs about 63 ps
       of padding. Repair at FF alone would miss it.
     - serious
     - Hold is repaired at both corners, and the rx_clk tree is kept under about 140 ps at SS.
     - hold at both corners in the signoff run
   * - R14
     - An asynchronously asserted reset reached synchronous-reset flops that the running core reads, on an untimed
       path, so some took it at one edge and others a cycle later or went metastable.
     - serious
     - The core and cfg reset synchronisers synchronise assertion as well as release. Only the RX write pointers
       keep asynchronous assertion.
     - the crossings check of the sign-off run (reset scheme), test=resets. RTL simulation resets every bit on
       one edge, so the bench alone cannot show this case.
   * - R15
     - The die that entered training second overflowed its RX FIFO with the other die's ALIGN rows, and
       re-enabling did not clear it.
     - serious
     - While the link is not active the read pointers follow the synchronised write pointers, and the overflow
       check starts in ALIGNED.
     - test=train_skew (one die enabled long before the other), test=link_enable
   * - R16
     - A length bit flipped on an idle link left the RX waiting for payload that never came, with no error.
     - serious
     - An RX frame timeout of 64 core cycles, counted while the FIFOs and deskew are empty, takes the link down.
     - test=errors (length error on an idle link)
   * - R17
     - A residue bound of 15 words left one read slot empty every 30 beats, giving 1033.3 cycles per 1000 beats
       against the limit of 1032.
     - serious
     - The bound is 16 words (a read only while the residue is at most 15), which gives 1031.25.
     - test=workload (throughput)
   * - R18
     - The single-row test (ten 1-row frames into an idle TX at widths 2/2) expected exactly one return-only row,
       reporting 8. With a threshold of 4 two go out, reporting 4 and 8. In the reserve case at limit 16 the
       reserve row leaves after the fourth far row, about 80 cycles before the eighth, and the unsigned difference
       wraps past RETURN_ROW_BOUND (48). The far-die model checked return-only rows against our TX's threshold.
     - serious
     - Every expectation derived from a threshold follows the one it depends on, the DUT's (4) or the far
       die's (8).
     - ECO bench, test=single_rows; make eco1-cross (passing on the ECO RTL and its gate netlist, failing on the
       frozen RTL)
   * - R19
     - In run R6 incremental global routing after buffering crashed the detailed router on a net that repair had
       split, and a full re-route lost 36 ps of setup. From release 1.1's +27.2 ps that would leave about -9 ps
       against the ECO's target of +5 ps. The gate patch changes net pins too and is rerouted the same way.
     - serious
     - Repair swaps Vt first and adds a buffer only where no swap mends a path, and there is no full re-route. If
       the detailed router stops with DRT-1231, the wires of the nets it names are destroyed too and the route is
       run again.
     - run record R10 (ECO 1), with the router's lines and the slack of the changed paths before and after
   * - R19, amended
     - R10c to R10l: with every other net's wires kept as ordinary shapes, each route ended with 9 to 17 shorts
       against kept wires, unchanged after those nets were routed again (R10e, R10h) and in a fresh session
       (R10i). Moving the cells moved the shorts onto the new routes (R10l). The rule against a full re-route
       left no way to finish.
     - serious
     - Three routes, each a stage of its own and tried in this order: A holds every other net as special wires
       and routes the patched nets alone, B routes again every signal net whose shapes cross a window round the
       changed cells, C routes every signal net again on its global guides. Release 1.2 takes the first that
       routes clean and meets the ECO's targets.
     - run record R11 (ECO 1 routes): each attempt's router lines, violations, nets rerouted and changed-path
       slack
   * - R20
     - QUIET_RETURN_BOUND (34) came from thresholds of 8 at both ends. With 121 rows unread in our FIFO, 3
       unreported here and 7 at the far die, our TX sends 32 return-only rows and the far die 4, 36 in all.
     - minor
     - The bound is recomputed from 4 r_o <= 121 + r_f and 8 r_f <= 121 + r_o, at most 54, in the patched
       testbench and the documents, the model notes included.
     - ECO bench, test=mixed (quiet-link check with the bound of 54)
   * - R21
     - unreported is read only by return_due. With a threshold of 8 synthesis kept only the borrow into bit 3, so
       no net carries bit 2 of the difference.
     - minor
     - The gate patch rebuilds bit 2 from rx_freed_count[2], report_base[2] and the borrow out of bits 1:0, about
       4 to 6 cells, found by a query from the borrow net.
     - frozen-layout cell figures and equivalence check of the ECO sign-off (vireo_d2d-eco1: frozen, equiv)
   * - R22
     - Releases 1.0 to 1.1 carry two netlists and all read 0x56440100, so a low byte that counted netlist
       revisions would already be 1.
     - minor
     - The low byte of ID gives the ECO level, 0 for releases 1.0 to 1.1 and 1 for ECO 1.
     - test=workload register checks in the frozen and ECO benches
   * - R23
     - Every R10 trial stopped on DRT-1231 at an untouched flop's SE pin
       (u_rx_deskew.g_slice[1].store[2][70]), which the flow's own route had connected. The ECO's route session
       did not set up pin access as the flow's route step does.
     - serious
     - The ECO's route session is the flow's route step, with the same setup and arguments. It is probed on the
       unchanged database by routing 20 ordinary nets again, which must end clean with no DRT-1231 on an
       untouched pin.
     - run record R11: the probe's router lines and violation count
   * - R24
     - Sign-off holds port registers within 5% of the period of their clock's mean arrival, which is 41.7 ps at
       833 ps and not 47 ps. A TX flop 45 ps from the mean fails the grade's clocks check.
     - serious
     - The TX slices' branches and any early tap are built to the 41.7 ps window.
     - the clocks check of the grade's sign-off run (vireo_d2d-9g6), and the port-register spread at SS and FF from
       the target script (make 9g6-targets)
   * - R25
     - The plan offered a register stage on the credit check and the banks' read enable, which the requirements fix
       to one cycle.
     - serious
     - The path stays one cycle at 1.2 GHz and is closed by placement, buffering and Vt.
     - that path's slack at placement and after routing in the grade's run records
   * - R26
     - A testbench at 941 ps gives the power and IR checks at 1.2 GHz about 11% too little activity.
     - serious
     - The grade's testbench runs with period_ns at 0.833333.
     - the grade's power and IR figures, with the testbench period in the run record
   * - R27
     - Scaling the AXI budget (1,035 to 917 ps) and the RX maximum (850 to 753 ps) gives the block 118 and 97 ps
       that the top cannot give.
     - serious
     - AXI stays at 1,035 ps and RX at 150 to 850 ps. Only budgets shared with a neighbour on the same clock
       scale.
     - the grade's limits (vireo_d2d-9g6), and the budget table for each grade in the integration notes
   * - R28
     - With ECO 1 a frame that meets a return-only row takes 10 cycles, so two added TX stages would give 12
       against the limit of 11.
     - minor
     - At most one TX stage is added.
     - the testbench's latency figure, and the count after a return-only row in the specification (section TX
       latency)
   * - R29
     - 596 and 149 Gb/s were payload rates, where the requirements' 544 and 136 Gb/s are raw.
     - minor
     - The raw rates at 9.6 Gb/s are 614.4 and 153.6 Gb/s.
     - none needed, as the goals are the cycle figures
   * - R30
     - "The ECO stage" could mean ECO 1's gate patch, which finds nothing to change in the grade's sources.
     - minor
     - Only the post-route Vt-swap repair runs for the grade.
     - the grade's flow log
   * - R31
     - Built from ECO 1's patched copy alone, S would miss any patch that release 2.0 needed on top of it. There is
       none today.
     - minor
     - S takes release 2.0's sources by the same rule, and a change of S's own would be a patch with its lines in
       the reports.
     - the hash of the sources and of the design description against release 2.0's, in record R15, S's signing
       run
   * - R32
     - With the core reset synchroniser at the west edge, fab_tx_ready arrived at about 496 ps against the
       475.3 ps left inside the block at 9.6 Gb/s (-21 ps). The RX reset synchronisers, 145 and 177 µm from their
       rx_clk pins, cost the rx_clk trees about 98 ps.
     - serious
     - The core reset synchroniser sits at the inner corner beside the fabric handshake pins, each RX reset
       synchroniser beside its rx_clk pin, and the cfg reset synchroniser at the west edge.
     - the handshake outputs' slack and the rx_clk insertion in record R15, S's signing run
   * - R33
     - Making the earlier releases' floorplan scripts read their geometry from a configuration edits the scripts
       from which releases 1.1 and 1.2 are rebuilt.
     - serious
     - S's geometry is in scripts of its own, and the shared scripts stay as they are.
     - releases 1.1, 1.2 and 2.0 in the signing run, with figures and stage hashes equal to those of runs R9, R11
       and R13, and a diff of flow/ that touches only S's files and the rules that select them
   * - R34
     - The plan replaced three binding floorplan lines of the requirements without listing them.
     - minor
     - The plan and the specification list the three lines and state that every other line holds.
     - the specification, section Derivative S
   * - R35
     - A column of 129 flops beside a slice's pins on a horizontal edge puts the far flops 35 to 50 µm from their
       pins.
     - minor
     - Each TX slice is a band of rows along its pins, with each cell under its pin.
     - S's TX per-slice skew and strobe lag in record R15, S's signing run
   * - R36
     - Four back-to-back staging pairs in the 107.46 µm west leg need five channels and end macros 14 µm from the
       edges, which leaves channels of about 4.2 µm.
     - minor
     - Four face-to-face pairs meet back to back, with the end macros' backs at the row's ends, and leave four
       channels of 6.1 µm.
     - macro places, region densities and the credit check's slack at placement in run records S1 and S2
   * - R37
     - The comment of the limits copied for S described the notch at the northwest corner.
     - minor
     - The comment names the northeast corner. The figure stays 27,484 µm², since S's box has the east block's
       area.
     - none needed
