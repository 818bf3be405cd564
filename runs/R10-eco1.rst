=====================================
R10: ECO 1 on release 1.1's database
=====================================

ECO 1 lowers the return threshold from 8 to 4 (E1) and sets the ID's low byte to 1 (E2), as patches to a copy of the
frozen RTL and testbench (eco/), and as a gate patch on release 1.1's routed database (eco/eco1_plan.py,
eco/eco1_patch.tcl, eco/eco1_route.tcl). The runs below are the benches, the gate patch trials in the working build
(R10a to R10l), and run R10 itself, a ``make signoff SIGNOFF_ARGS=--record`` from an empty build.

Benches
-------

The ECO bench (``make eco1-bench``, ``signoff run signoff/vireo_d2d_eco1.toml --only lock,design,bench``) passed all
12 runs on the patched RTL (bench 19 of 19 items, 64 s)::

    FIGURE tx_latency_cycles 9
    FIGURE tx_cycles_per_1000_beats 1032
    FIGURE rx_cycles_per_1000_beats 2062
    FIGURE far_limit16_width1_rx_cycles_per_1000_beats 4530
    FIGURE far_limit16_width2_rx_cycles_per_1000_beats 2062

The workload run still meets the locked goals (latency at most 11 cycles, TX at most 1032 and RX at most 2063
cycles per 1000 beats). The same bench on the frozen RTL, told the frozen threshold and ID (``make eco1-baseline``),
passed and gave release 1.1's figures for the far die's minimum limit:

.. list-table:: RX cycles per 1000 beats, far TX at limit 16 with 8-flit frames and our TX idle
   :header-rows: 1

   * - Width
     - Release 1.1 (threshold 8)
     - ECO 1 (threshold 4)
   * - 1
     - 5388
     - 4530
   * - 2
     - 2384
     - 2062

At width 2 the far TX now keeps the full row rate. Over seeds 2 to 8 of the same run the width-1 figure spread over
4488 to 4560 with the ECO and 5320 to 5436 without.

``make eco1-cross`` runs each bench on the other RTL, and each fails in the bench alone (the design check passes):

- The frozen bench on the ECO RTL: 206 failing lines, every run. The first of each is the ID check (``after
  power-on reset, ID: register 000 reads 56440101, expected 56440100 under mask ffffffff``). The single-row test
  also prints ``2 return-only rows after 10 single rows, expected 1`` and ``return-only row on the reserve came
  4294967233 cycles after the eighth row``, the unsigned wrap of finding R18.
- The ECO bench on the frozen RTL: 117 failing lines, every run, first the ID (``reads 56440100, expected
  56440101``).
- The ECO bench on the frozen RTL told the frozen ID, so that the threshold alone fails it: 46 failing lines in 9
  of the 12 runs, for example ``0 return-only rows after 4 single rows, expected 1`` (single_rows) and ``mixed at
  full rate: 6 freed rows of ours never reported to the far die`` (mixed). workload, rx_stall and the two errors
  runs pass there.

Gate patch plan
---------------

The plan reads the start database's own netlist. Simulating both synthesized netlists from the same biased random
register and input values found one register whose next state changed (read data bit 0 of the AXI slave); E1's
registers are reached only when a frame waits with a small unreported count, which random values did not hit, so
they are found from the changed comparison instead::

    E1: nets equal to unreported >= 8: _31087_, net7607
    E1: return test driven by _66030_ (OAI21x1_ASAP7_75t_R), net _31087_
    E1: registers whose next state reads the return test: 19
    E1: borrow into bit 2 = _31049_ | _31051_ (no single net carries it)
    E1: eco1_return_due equals unreported >= 4 on all 2^18 register values
    \u_cfg_regs.s_axi_rdata[0]$_SDFFE_PN0P_: _26480_ (from OAI22x1_ASAP7_75t_R) OR _04475_ & _26393_, by AO21x1;
      exhaustive over 21 inputs
    Patched netlist against the ECO synthesis: 0 of 8367 registers differ (8192 random values, fresh seed)
    Cells added: 5; pins moved: 2

The 19 registers are the credit counter (tx_credits and tx_reserve_used), report_base and the packer's return
command (stage_return). As finding R21 expected, synthesis kept only the borrow into bit 3, so bit 2 of the
difference is rebuilt: the borrow out of bits 1:0 as the OR of two existing nets, the XOR of the two count bits and
the XOR with the borrow, then the OR into the return test, 4 cells. E2 is one AO21 term into the read mux. With
``ECO1_PLAN_FAULT=skip_registers`` the plan leaves E2 out, and its final comparison fails on that register
(``make eco1-plan-fault``).

Route trials
------------

Every trial started from the same start database and the same plan, with the 5 cells legalized with all start cells
locked, the wires of the touched nets destroyed, and ``global_route -start_incremental`` / ``-end_incremental``.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Trial
     - Change
     - Result
   * - R10a
     - first run
     - The router stopped 40% into its first pass: ``[ERROR DRT-1231] Pin
       u_rx_deskew.g_slice\[1\].store\[2\]\[70\]$_DFFE_PP_/SE does not have access point``, a flop at (107.5, 157.9)
       um far from every new cell. The caught error text is only ``DRT-1231``, so the stage stopped.
   * - R10b
     - the pin read from the stage's log
     - The instance was looked up without its escaped brackets and not found.
   * - R10c
     - name as printed; the wires of net10451 (the flop's SE net, 41 pins) destroyed and the route run again
     - The route completed, but with 17 shorts between the rerouted nets and their neighbours at the new cells,
       unchanged over 64 iterations.
   * - R10d
     - the named nets' guides remade by a second incremental global route in the session
     - The next route started from 14,588 violations: the second call rewrote the whole design's guides. Stopped.
   * - R10e
     - the wires of the 20 nets named in the violations destroyed, guides kept
     - The same 17 shorts at the same places, twice.
   * - R10f, g
     - new cells in the middle of the nearest run of fill cells, four free sites each side
     - 10 shorts, again at the new cells (R10f only repaired the run list's sort).
   * - R10h
     - from the second report, the nets of every cell within 2 um of a violation routed again (504 nets)
     - The same 10 shorts.
   * - R10i
     - detailed route in a session of its own, from the database with the new guides
     - The same 10 shorts.
   * - R10j
     - plan takes the inputs with the fewest pins (rx_freed_count[2] and _31046_ for the count bits, _26393_ for E2)
     - 9 shorts, still at the new cells, for example ``Short, net:net7588 net:eco1_borrow2, (115.6270, 81.6120) -
       (116.0870, 81.6300) on Layer M2``.
   * - R10k
     - R10j with ``-min_access_points 3`` (separate work folder)
     - The same 9 shorts.
   * - R10l
     - new cells only in runs whose middle 16 sites no M2 or M3 wire or V1 to V3 via crosses (free_runs.py)
     - The cells went 15 to 40 um from their fan-in, and the shorts moved onto the new long routes, for example
       ``Short, net:_26480_ net:net8597, (111.7040, 16.0640) - (111.7890, 16.0960) on Layer M6`` four times along
       one wire. Stopped in its second route.

The shorts in R10c to R10j lie across the new cells' pins, on M2 tracks that existing nets use over the fill
cells. The router keeps the wires of nets it was not asked to route, and the new pins' only access points were
under those wires. Routing the neighbours again did not move the shorts, because each neighbour's guide still
crosses the same cell.

The shorts in R10l lie along the new routes rather than at the cells, so the limit is the router's rather than the
placement's: with the design's other wires kept, a rerouted net overlaps them instead of going round. Clearing this
takes either a router that moves kept wires or routing each patched net by hand in the free tracks, and neither was
tried. The trials ran the patch stage and its routes alone; the Vt-swap repair, finishing and sign-off of the ECO
database never ran, so no slack, power, IR drop or frozen-layout figure exists for it.

Run R10
-------

``make signoff SIGNOFF_ARGS=--record`` from an empty build and an empty HOME, on a clean checkout of commit
941511e, moved to 837e001 (changes under eco/ alone) before its ECO parts started. It took 69 minutes. Release
1.1's parts passed, with figures equal to R9's, so runs/signoff.csv did not change::

    SIGNOFF PASS vireo_d2d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=7509.9 ... power_mw=138.59 setup_slack_ns=0.027156 hold_slack_ns=0.003596
    targets-fault: 12 rules failed by 37 cases, 0 missed
    SCAN SHIFT PASS: 16 chains, 871 shifts
    PASS hold buffers: 1537 buffers, at most 2313
    11 passed, 9 failed

ECO 1's reset simulation and its fault cases passed on the patched RTL. Its nine parts on the ECO database failed,
each in the patch stage: the patched RTL's synthesis had run in the flow variant's folder, because a later
definition of the same make variable replaced its ORFS call, and the stage then cleared that folder and could not
find the netlist. Commit 2dd7201 gives the synthesis its own call; the stage itself then fails on the route as in
the trials.

.. list-table:: Release 1.1 against ECO 1
   :header-rows: 1

   * - Figure
     - Release 1.1 (R9, R10)
     - ECO 1
   * - ID
     - 0x56440100
     - 0x56440101 (ECO bench)
   * - Return threshold, rows
     - 8
     - 4
   * - RX cycles per 1000 beats, far TX at limit 16, width 1 / 2
     - 5388 / 2384
     - 4530 / 2062
   * - Workload TX / RX cycles per 1000 beats, latency
     - 1032 / 2062, 9
     - 1032 / 2062, 9
   * - Standard cells changed by the gate patch
     - \-
     - 5 added in the plan, not routed
   * - Routing violations after the patch
     - 0
     - 9 to 17 in every trial

Not run: the ECO database's sign-off, targets, scan shift simulation, hold-cell classes, changed-path slack and
views, and both ``signoff run --release`` runs of release 1.2.
