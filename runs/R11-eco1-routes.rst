=======================================================
R11: ECO 1 routes, the route-session probe and sign-off
=======================================================

Record R10 left ECO 1's gate patch (5 cells, 2 moved pins) without a clean route. This record covers the probe of
the route session (review row R23), the three routes A, B and C (row R19, amended), the sign-off of the chosen
route and the signing run. Every route started from the same patched database: the plan of commit a24e741 (the new
XOR's output net renamed eco1_bit2, so that the SPEF reader no longer took its nodes for the cell's pins), the
5 cells placed in free runs with all start cells locked, the touched nets' wires destroyed and their guides made by
``global_route -start_incremental`` / ``-end_incremental`` (build/flow/.../eco1/6_0_eco1_grt.odb). Runs A, B and C
were made side by side at 4 threads, each in a work folder of its own; the chosen route runs at 8 threads.

Route session and probe
-----------------------

The ECO's route session is now the flow's route step (eco/eco1_route_session.tcl): ``load_design`` of the
database and SDC, ``erase_non_stage_variables route``, ``set_propagated_clock [all_clocks]``, and
``detailed_route`` with the arguments that the flow's step builds from the same variables, followed by its antenna
loop. The call is the flow's own::

    detailed_route -output_drc .../6_0_eco1_probe_drc.rpt -output_maze .../6_0_eco1_probe_drc.maze.log
      -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

What differs from the flow's route step: the start is a routed database (release 1.1's final one with its fill
removed) rather than the global-route database, and the DRC report and maze log have the stage's own names.

``make eco1-probe`` (eco/eco1_probe.tcl) destroys the wires of 20 ordinary signal nets, two to five pins each and
evenly spaced in name order (_01260_ to u_rx_capture1.u_ram_low.read_data[14]), and routes them in that session.
Pin access found an access point for every pin (``#stdCellPinNoAp = 0``, 446 unique instances), and the router
then stopped in its first pass:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Probe
     - Start
     - Router
   * - P1
     - release 1.1's 6_final.odb, 20 nets (commit a24e741)
     - ``[ERROR DRT-1231] Pin u_rx_deskew.g_slice\[1\].store\[2\]\[70\]$_DFFE_PP_/SE does not have access point``
       after 406 s
   * - P2
     - the flow's own 5_2_route.odb, before release 1.1's Vt swaps and fill (``ECO1_PROBE_START``)
     - the same DRT-1231 on the same pin after 386 s
   * - P3
     - P1 with the flop's SE net net10451 (41 pins) routed again as well (``ECO1_PROBE_EXTRA=net10451``)
     - clean: 26, 1, 1, 1 and 0 violations over five passes, 829 s

P2 shows that neither release 1.1's repair nor its fill causes the error: the router stops on this pin on the
flow's own routed database, in a session set up as the flow's. P3 shows that it goes once the pin's own net is
routed again. So the session setup is not the cause that R23 supposed; the error comes with routing over kept
wires, on a pin that the flow's route, starting with no wires, had connected. The probe therefore does not meet
R23's bar, and no setting of the session that we found does. Every route below handles it as the flow's notes for
such ECOs advise: the named pin's net loses its wires too and the route runs again.

Route A: held wires made special
--------------------------------

Commits a24e741 and 18f153a. The patched database was written as DEF, and in a scratch session read from that DEF
every net with wires was made special: its wiring, read from the DEF, became special wires and vias of exactly
the same shapes (53,055 nets, 1,064,735 shapes). The 13 nets without wires (the 11 touched and 2 new ones) were
routed alone on their guides from the patched database, in the flow's route session. The router ended clean in
two passes (14, then 0 violations, 118 to 134 s over three runs), and the 13 nets' wiring was spliced into the
patched database; no other wire or via changed. cells_added 5, nets_rerouted 13.

After the Vt-swap repair (3 cells, setup at SS from -10.3 to +12.5 ps) sign-off passed every check but equiv
(below) and routing::

    FAIL  routing      5 of 7 items passed, 597 s
            fail rules/Corner_Spacing/M2: 2 ...: _31086_ and _31087_ at 118.249 79.587 um, _36680_ and
              eco1_return_due at 119.730 78.705 um
            fail rules/Corner_Spacing/M3: 3 ...: _07590_ and eco1_bit2 at 124.875 124.440 um, _14446_ and
              eco1_return_due at 130.851 79.081 um, _19771_ and _31046_ at 115.731 80.059 um

Each error is a convex corner of a rerouted net too close to a held net's wire. The router does not check corner
spacing between a route and special wires, so the scratch route could not see them. A repair pass of the flow's
route over the spliced database, with every net a normal one again (commit 85513b0), stopped first on the same
DRT-1231, then with net10451 routed again went 21, 2, 2, 2, 1 and stayed at 1 violation for the remaining
iterations (1,340 s). Route A is not clean.

Route B: window rip-up
----------------------

Commit a24e741. The wires of every signal net whose shapes cross a window of 3 global-route cells (1.71 um) round
each new cell and each cell with a moved pin were destroyed, found from the nets' wire and via shapes: 492 nets,
505 to route with the patched ones; clock nets kept their wires. The first route stopped on DRT-1231 at the same SE
pin after 425 s. With net10451 routed again the second went 1,702, 425, 417, 394, then 393 for 60 iterations
(1,315 s): 171 end-of-line keep-out, 170 shorts, 29 metal spacing, 15 end-of-line spacing and 8 cut errors, spread
over the window nets and net10451's new route. (The stage then stopped on its own report parser, which did not
read two-word types such as ``Metal Spacing``; fixed in 8633a38.) Route B is not clean.

Route C: detailed re-route of the signal nets
---------------------------------------------

Commit a24e741, 4 threads. Every signal wire was destroyed (52,241 nets, 52,254 to route); the clock nets kept
their wires (785 nets with wires) and every net its global guides. No DRT-1231 came, since net10451 is among the
rerouted nets. The router went 13,852, 1,155, 625, 5, 1, 1 and 0 violations in 1,766 s, against the flow's own
route of 14,442 to 0 in 838 s at 8 threads. Route C is clean and is the route of release 1.2. make builds only C
(eco/eco1_reroute.tcl, ``make eco1-route``, from commit 1efec04 at the flow's 8 threads); A's and B's scripts stay
in the commits named above.

Repair and sign-off of route C
------------------------------

The working build of commit 1efec04 took route C through the release's Vt-swap repair (flow/scripts/eco.tcl),
finishing and the GDS. The repair swapped 4 cells (place8556 to BUFx5, place8413 to BUFx3, _65990_ to AND2x2 L,
_66023_ to XOR2x2 L)::

    Before repair (5_3_fillcell.odb, hold margin 3 ps, setup margin 5 ps)
      worst setup slack, slow (ps)             -12.46
      worst hold slack, fast (ps)                1.34
    After repair
      worst setup slack, slow (ps)              10.46
      worst hold slack, fast (ps)                3.93

``make eco1-signoff`` then ran every ECO part. The command passed 28 checks, among them frozen (ports, pins, pin
order, outline, clock tree and placement against release 1.1's final database), routing, DRC, LVS, rtl and
gatesim; equiv stayed open on its tool row and record failed for want of a recorded row, which the signing run
writes::

    OPEN  equiv        5 of 6 items passed, 513 s
            error registers: 83 of 8371 registers' next states are undecided: u_rx_unpacker.part_high[0], ...
    SIGNOFF FAIL vireo_d2d-eco1 (not signed off): 28 passed; failed: record; open: equiv; ...

The project's parts passed: the equivalence stand-in (83 of 83 proved) and its fault case, the targets (``PASS
targets: 0 failed``) and their 37 fault cases, the scan shift simulation of the ECO netlist (16 chains, 871 shifts)
and its faults, the reset simulation of the patched RTL and its fault, the hold classes against release 1.1's
bounds (1,537 buffers and 147.29 um2 against 2,313 and 168.6) and their two faults, and the plan's fault case.
``make eco1-paths`` crashed on its first run, since a path end was read after the next search had freed it; fixed
in 11e62ca, it gives:

.. list-table:: Worst slack into the changed registers, ps (through the return test in brackets)
   :header-rows: 1

   * - Group
     - Setup at SS, release 1.1
     - Setup at SS, ECO 1
     - Hold at FF, release 1.1
     - Hold at FF, ECO 1
   * - credit counter (tx_credits, tx_reserve_used)
     - 128.0 (132.0)
     - 10.5 (10.5)
     - 24.0 (87.2)
     - 24.4 (149.8)
   * - report base
     - 132.8 (242.8)
     - 120.9 (120.9)
     - 45.0 (152.4)
     - 44.6 (211.1)
   * - packer command (stage_return)
     - 194.2 (345.8)
     - 198.1 (222.6)
     - 51.9 (73.7)
     - 52.6 (136.6)
   * - read data bit 0
     - 459.6
     - 279.7
     - 54.2
     - 54.4

The return test into the credit counter is now the design's worst setup path, at +10.5 ps: the new cells sit in free
runs up to 40 um from their fan-in (the placement of R10l), and the rebuilt difference bit adds two XOR levels.

Equivalence
-----------

The equiv check compares the ECO netlist with the patched RTL's synthesis (files.synth). It left 83 registers
undecided in both sign-offs of this record: u_tx_frame_builder.crc1_flit_crc (51) and u_rx_unpacker.part_low and
part_high (32), all CRC state. The patched RTL's synthesis has 300 more cells than release 1.1's, and its XOR trees
for these registers are built differently; release 1.1's equiv passed because its netlist came from the same synthesis.
The command runs ABC with a fixed effort (``&fraig -x -C 50000; &sat -a -z -C 50000``), which ``patience = 4`` did not
change; ABC on the same remainder with 2,000,000 conflicts had not finished after 10 minutes. The rtl check, which
compares with the RTL itself, rests the same registers (112 points) on random cycles in release 1.1's sign-off as
well.

signoff/pending holds the item as a tool row. ``make eco1-equiv-standin`` (eco/eco1_equiv_standin.py) reads the
undecided registers from the check's points file and proves, for each, that the function at its D pin in the ECO
netlist equals the one in the synthesis netlist: both are built as BDDs over the cone's leaves (register outputs,
macro outputs and ports, matched by name), with SE at 0. All 83 are proved in 5 s (801 leaves, 206,790 nodes). Its
fault case swaps one XNOR2 for an XOR2 in the cone of u_rx_unpacker.part_high[0] in a copy of the netlist, and 7
registers then fail.

Hand-off views
--------------

``make eco1-views`` built the views of the working build's ECO database, and after the signing run those of
R11's ECO database in its build (build/views-eco1), the ones that release 1.2 hands over. Both compared the models
with the flat block with the same result: ``MODEL SS ok``, ``MODEL TT ok`` and ``MODEL FF ok``, 4,948 values each
over 9 port classes, no credit above 1 ps. Through the models TX data setup and hold read up to 37 ps pessimistic
and scan_out up to 296 ps at SS, as with release 1.1. The pin timing table from ``make eco1-targets`` moves by at
most 1.2 ps from R9's (TX2 setup at SS, 80.7 to 79.5 ps); it is the interface document's table for release 1.2.

Bench runs
----------

The patched bench runs the far TX at limits 16 and 12, widths 1 and 2, 8-flit frames, our TX idle, in
test=single_rows, with a watch that fails the run when neither a fab_rx beat nor a return-only row comes within 88
cycles. The quiet-link bound follows our threshold: 54 with ECO 1, 34 under the frozen-threshold plusarg.

.. list-table:: RX cycles per 1000 beats
   :header-rows: 1

   * - Far limit, width
     - ECO 1
     - Release 1.1 RTL (make eco1-baseline)
   * - 16, 1
     - 4530
     - 5388
   * - 16, 2
     - 2062
     - 2384
   * - 12, 1
     - 6754
     - not run: below the far TX's lowest limit of 16 with threshold 8
   * - 12, 2
     - 2611
     - not run, as above

On the frozen RTL the ECO bench's limit-12 run stalls at width 1 (``far limit 12 at width 1: no fab_rx beat or
return-only row for over 88 cycles``), so the watch has been seen to fail; the cross checks now give 206, 124 and
53 failing lines.

Signing run
-----------

Run R11 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 11e62ca into an empty build
folder, with nothing else landing while it ran. It took 104 min 16 s and ended ``22 passed, 1 failed``.

- Release 1.1 was built again from the frozen RTL and signed off: ``SIGNOFF PASS vireo_d2d: 28 passed``, with every
  figure that runs/signoff.csv records equal to R9's, and its own checks passed with their fault cases.
- ECO 1 started from that database. Its route went 13,852, 1,155, 625, 5, 1, 1 and 0 violations in 871 s at 8
  threads, the repair swapped the same 4 cells to +10.46 ps, and the sign-off gave ``SIGNOFF OPEN vireo_d2d-eco1
  (not signed off): 28 passed; open: equiv``, counted as the run's one failure. Every ECO part besides passed:
  the equivalence stand-in and its fault, the targets and their faults, scan shift, reset and hold classes with
  their faults, the plan's fault case and ``make eco1-paths``, whose 16 lines equal the working build's.
- ``--record`` added the 20 figures of vireo_d2d-eco1 to runs/signoff.csv and left vireo_d2d's unchanged.

.. list-table:: ECO 1 against its targets (run R11)
   :header-rows: 1

   * - Target
     - Bound
     - R11
   * - Standard cells added, removed, resized
     - at most 40
     - 5, 0, 4
   * - Start cells moved, clock tree
     - none, unchanged
     - cells_moved 0; frozen 6 of 6
   * - Nets rerouted
     - recorded
     - 52,254 routed, 35,410 with changed wiring (nets_rerouted)
   * - Setup, func at SS
     - at least +5 ps
     - +10.5 ps
   * - Hold, every mode and corner
     - at least 0
     - +3.9 ps (func and shift at FF)
   * - make targets, release 1.1's hold-cell bounds
     - pass
     - pass; 1,537 buffers, 147.29 um2
   * - Power at the workload
     - within 1% of 138.59 mW
     - 138.56 mW
   * - Static IR drop
     - rerun
     - 2.42% (16.9 mV)
   * - Equivalence with the patched RTL's synthesis
     - pass
     - open (tool row), 83 of 83 proved by the stand-in

Release runs
------------

On a clean checkout of commit 2d22cf2 (R11's figures recorded), reading R11's build:

- ``signoff run signoff/vireo_d2d.toml --release``: ``SIGNOFF PASS vireo_d2d: 29 passed``, every figure within the
  record.
- ``signoff run signoff/vireo_d2d_eco1.toml --release``: ``SIGNOFF FAIL vireo_d2d-eco1 (not signed off): 29 passed;
  failed: equiv``. A release run allows no open item, so the tool row counts as a failure; the record check passed
  (22 of 22).

What failed or was not checked
------------------------------

- Release 1.2 is not signed off, on equiv alone (above). The BDD stand-in covers only the 83 registers that the
  command left undecided; every other register is the command's own proof.
- Review row R23's bar is not met: the route session stops on DRT-1231 at an untouched pin whenever that pin's net
  keeps its wires, on the flow's own routed database too. Route C meets no such pin, since it reroutes every
  signal net.
- Route A's repair pass and route B were not run further: A's last violation and B's 393 were left as the router
  left them, and A's final DRC report was lost when a second make of the same stage emptied its folder; its counts
  come from the router's log.
- The new cells stay in the free runs chosen for R10l, up to 40 um from their fan-in, which makes the return test
  the worst setup path (+10.5 ps). Placing them next to their fan-in was not tried with route C.
