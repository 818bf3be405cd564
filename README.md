# Vireo-D2D

Vireo-D2D is one bunch-of-wires die-to-die link of the memory chiplet, built as a flat block (`vireo_d2d`) in
ASAP7 on OpenROAD-flow-scripts. It frames 512-bit flit beats from the chiplet fabric, holds them in eight staging
SRAMs until the far die has credits, and sends them on 1, 2 or 4 TX slices of 128 wires, each with a forwarded
strobe. In the other direction it captures two RX slices on their forwarded clocks, crosses them into core_clk
through SRAM FIFOs, aligns the slices, checks the CRC and hands 256-bit beats back to the fabric. Credits ride in
the frame headers. It has about 48,000 cells and 12 SRAM macros in an L-shaped outline around the fabric router's
notch, and comes in two speed grades on the same outline, pins and macros: 8.5 Gb/s a wire with core_clk at
1.0625 GHz and 9.6 Gb/s with core_clk at 1.2 GHz, both at the slow corner. Derivative S (cell `vireo_d2d_s`) is the
9.6 Gb/s design on a second outline, with the PHY strip on the south edge, for the chiplet's link to its south
compute die.

<img src="doc/images/layout.png" alt="Routed release 1.3 at 8.5 Gb/s: the notch in the northwest, staging macros along the south edge, RX macro pairs in the northeast" width="220"> <img src="doc/images/layout-9g6.png" alt="Routed release 2.2 at 9.6 Gb/s, the same floorplan" width="220"> <img src="doc/images/layout-s.png" alt="Routed release 2.3, derivative S: the notch in the northeast, the staging row across the west leg, RX macro pairs in the south leg's east third" width="300">

The pictures are the routed blocks of the signing run R17 on commit a541cc7 (release 1.3 left, 2.2 middle, 2.3
right), without the supply mesh above M7, made by `make doc/images/layout.png`, `make layout-9g6` and `make
layout-s`.

## Releases

The releases offered to the chip are 1.3, 2.2 and 2.3, one for each part. They carry four repairs of the RTL on top
of ECO 1's function (section Releases 1.3, 2.2 and 2.3) and were each implemented again from synthesis.

| Release | Grade and outline | Function | Status | Commit | Signing run |
|---|---|---|---|---|---|
| 1.3 | 8.5 Gb/s, east edge | ECO 1 with the repairs | **signed off**: SIGNOFF PASS, every project check with its faults, views | dcd773f (local tag v1.3) | R17 |
| 2.2 | 9.6 Gb/s, east edge | ECO 1 with the repairs | **signed off**: SIGNOFF PASS, every project check with its faults, views | the same (v2.2) | R17 |
| 2.3 | 9.6 Gb/s, derivative S | ECO 1 with the repairs | **signed off**: SIGNOFF PASS, every project check with its faults, views | the same (v2.3) | R17 |
| 2.1 | 9.6 Gb/s, derivative S | ECO 1 | signed off; TX skew with OCV up to 84.2 ps | a3b12f0 (v2.1) | R15 |
| 2.0 | 9.6 Gb/s, east edge | ECO 1 | signed off; TX skew with OCV up to 82.9 ps | 8c33f62 (v2.0) | R13 |
| 1.2 | 8.5 Gb/s, east edge | ECO 1 gate patch on 1.1 | not signed off: equiv tool row | 2d22cf2 | R11 |
| 1.1 | 8.5 Gb/s, east edge | frozen RTL | signed off | 91fc951 (v1.1) | R9 |
| 1.0.1, 1.0 | 8.5 Gb/s, east edge | frozen RTL | signed off, views only in 1.0.1 | 412aee9, 7e3ff79 | R7 |

The signing run R17 (`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit a541cc7 with an empty
build, 132 minutes) built the three databases from synthesis and signed all three releases off: `SIGNOFF PASS
vireo_d2d: 28 passed`, `SIGNOFF PASS vireo_d2d-9g6: 29 passed` and `SIGNOFF PASS vireo_d2d-s: 29 passed`, and in
each chain the targets, scan shift simulation, reset simulation and hold classes passed with their fault cases and
the hand-off views were built, read back, compared and their fault cases caught (S's renamed, with its rename check
and its faults). The run printed `38 passed, 0 failed` (12, 12 and 14 parts). Releases 1.3 and 2.2 came out as in
run R16 (the same netlists, DEF and SPEF, and the same recorded figures); release 2.3's layout differs from R16's by
the hold trim (record H1).

Releases 2.0 and 2.1 were signed off against a TX output skew that took one edge of each bit at the late derate
alone. Judged by the requirement's own definition, every edge of the 128 data bits and the strobe at both derates
with the shared clock path credited (record T1 shows the project's measure equal to what each slice's hold margin
gives), release 2.0's TX2 reaches 82.9 ps and release 2.1's TX1 to TX3 81.6 to 84.2 ps at SS, over the 80 ps limit;
releases 1.1 and 1.2 reach 79.7 ps. Releases 2.2 and 2.3 replace them.

## Targets and results

The figures are those of the signing run R17 (runs/signoff.csv and record R17). Figures marked as estimates rest on
the register files' Liberty, which is typical only (sign-off derates it by 10%). Where the grades' targets differ,
the 9.6 Gb/s one follows in brackets.

| Target | Specification | Release 1.3, 8.5 Gb/s | Release 2.2, 9.6 Gb/s | Release 2.3, derivative S |
|---|---|---|---|---|
| core_clk period at SS | 941.176 ps (833.333 ps) | met | met | met |
| TX throughput, 8-flit frames at width 4 | at most 1032 cycles per 1000 beats | 1032 | 1032, bench at 0.833333 ns | 1032 |
| RX throughput, 8-flit frames at width 2 | at most 2063 cycles per 1000 beats | 2062 | 2062 | 2062 |
| TX latency, idle link with credits | at most 11 core cycles | 9 | 9 | 9 |
| Cell count | about 48,000 | 47,743 after synthesis (Yosys), 51,569 routed | 47,743 after synthesis (the same netlist as release 1.3's), 51,599 routed | 47,743 after synthesis, 51,890 routed |
| Setup in func and shift at SS, TT and FF, extracted | no negative slack | met, worst +27.0 ps (func at SS) | met, worst +5.7 ps (func at SS) | met, worst +5.1 ps (func at SS) |
| Hold in func and shift at SS, TT and FF, extracted | no negative slack | met, worst +3.3 ps (at FF) | met, worst +3.3 ps (at FF) | met, worst +3.5 ps (at FF) |
| Port registers about their clock's mean arrival (sign-off's clocks check) | within 5% of the period: 47.1 ps (41.7 ps) | met | met | met |
| core_clk insertion and skew at SS | at most 350 ps and 80 ps | 313.2 ps and 56.9 ps | 325.9 ps and 56.7 ps | 344.3 ps and 69.7 ps |
| cfg_clk insertion and skew at SS | at most 350 ps and 80 ps | 313.2 ps and 3.3 ps, mean 29.5 ps after core_clk's | 290.9 ps and 3.4 ps, mean 3.6 ps before core_clk's | 285.9 ps and 4.2 ps, mean 20.9 ps before core_clk's |
| rx_clk insertion and capture spread at SS | at most 350 ps and 80 ps | 161.7 and 195.9 ps; 10.9 and 15.7 ps | 167.5 and 188.4 ps; 6.8 and 15.0 ps | 154.7 and 172.7 ps; 14.1 and 9.2 ps |
| TX per-slice output skew, every edge with OCV | at most 80 ps at SS and FF | 70.5 to 75.5 ps at SS, 38.3 to 39.7 ps at FF | 72.5 to 74.2 ps at SS, 41.0 to 42.5 ps at FF | 70.0 to 76.6 ps at SS, 41.3 to 42.8 ps at FF |
| TX strobe after the latest data bit (plan, review row R12) | 40 to 50 ps | 41.8 to 44.7 ps at SS; 20.2 to 21.8 ps at FF | 43.4 to 44.8 ps at SS; 23.8 to 25.7 ps at FF | 40.8 to 44.8 ps at SS; 22.8 to 24.5 ps at FF |
| SLVT share of cells | at most 32% | 5.6% | 5.7% | 5.7% |
| Die area (goal of the locked limits) | at most 27,484 µm² | 27,483 µm² (140.4 x 195.75 µm box) | 27,483 µm², the same outline | 27,483 µm² (195.75 x 140.4 µm box) |
| Utilization of the L | 52% at RTL freeze | 55.3% routed | 55.3% routed | 55.2% routed |
| Static IR drop per rail | at most 3%, with 2.5 mW (2.83 mW) per register file | 2.42% (16.9 mV) at 138.4 mW, an estimate | 2.73% (19.1 mV) at 156.1 mW, an estimate | 2.66% (18.6 mV) at 155.3 mW, an estimate |
| Clock-pin slew at TT | at most 60 ps | met on every clock pin in both modes | met | met |
| Slew, capacitance, fanout | Liberty's limits, fanout 48 | met | met | met |
| DRC, LVS, antennas | clean | DRC and LVS pass, no antenna rules in the kit | the same | the same |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 |
| Hold buffers (release 1.1's own bound) | at most 2,313 and 168.6 µm² | 1,529 (151.3 µm²) | 1,273 (125.6 µm²) | 1,799 (133.9 µm²) |
| Power at the workload | at most release 1.1's R7 figure of 139.53 mW at 8.5 Gb/s; recorded at 9.6 Gb/s | 138.36 mW | 156.10 mW, bench at 0.833333 ns | 155.33 mW |

## What is closed and what is open

Closed: the specification, interface document and review table, the Murphi models of the credit protocol, the frozen
RTL (commit 1610bef) with ECO 1's patch and the four repairs applied to a copy, the testbench with the repair's
tests, coverage, the constraints for both modes with the resets timed in shift mode, the flow to GDS with the
project's own clock structure, scan chains ordered by clock leaf after the tree, hold repair with the kit's hold
cells, the ECO stage on the routed database with the TX data band and the strobe trim, and releases 1.3, 2.2 and
2.3: their sign-off in one run, R17, with every project script and its fault cases, and their hand-off views with
their read-back, comparison and fault cases. signoff/pending holds one tool row, for ECO 1's equiv check of release
1.2, which the current build does not make. It was run again with signoff 1.6d, the installed version, on release
1.2 rebuilt at commit 72041aa (record R17): the command still leaves 83 of 8,371 registers undecided, as before.

The sign-off's one mutant survivor, the unpacker's frame flag without its reset, is proved equivalent by our own
induction proof in `make test`, now on the repaired unpacker. The core reset sets LINK_DOWN on the same edge, so
the flag it keeps is cleared one cycle later while the unpacker is held idle. Sign-off still counts it as a
survivor, because its own proof does not finish in time.

The ECO stage (flow/scripts/eco.tcl) repairs hold below 3 ps, slew, capacitance and setup below 5 ps on the
extracted routing by swapping cells to another Vt of the same footprint, draws each TX slice's data bits into a
narrow band and trims the strobe lag the same way. It does not buffer: incremental global routing after buffering
crashed the detailed router on a net that repair had split, and a full re-route lost 36 ps of setup, so a miss that
swaps cannot mend stops the flow with its name.

Hold repair takes the kit's hold cells, which the platform's dont-use list bars with every other *xp* cell. They
are freed for hold repair alone (flow/scripts/hold_cells.tcl), and DRC and LVS pass with them in place.
In derivative S the tree's hold repair is followed by a trim (flow/scripts/hold_trim.tcl): each HB4xp67 is tried
as HB1xp67, HB2xp67 and HB3xp67, and the first that keeps the 10 ps margin at both corners on its own paths and on
the cells of the net that feeds it is kept. S's fabric TX data bits enter beside registers that the tree reaches
27 to 40 ps after the reference register of their port delays, and repair had given each two whole HB4xp67 where
one and a smaller cell hold (record H1). The east releases' flow has no trim.

Open:

- Release 2.3's core_clk insertion is 344.3 ps at SS, 5.7 ps under the limit of 350 ps, and its TX1 output skew
  with OCV 76.6 ps at SS, 3.4 ps under 80 ps.
- The ID register reads 0x56440101 in releases 1.3, 2.2 and 2.3 as in 1.2, 2.0 and 2.1, so software cannot tell a
  repaired part by it; no new ID was asked for.
- The strobe lag at FF is about 20 to 22 ps, since the lag is a difference of cell delays; holding 40 ps at FF would
  take the SS skew past 80 ps (review row R12).
- The strobe lag's trim moves in steps of about 5 ps, and its swap loop can swap the same chain buffer back in the
  next round, so a lag ends within about 2.5 ps of 42.5 ps where the steps allow, and the tree stage left lags of
  35 to 45 ps before the ECO stage trimmed them.
- The far die's RX rates at low credit limits with our TX idle are slower than in release 1.2 (limit 16 at width 1:
  5146 cycles per 1000 beats against 4530), since return-only rows now wait for 4 rows beyond the count that the
  far die has seen, and for a header row on its way. No limit applies to these figures.
- The fabric input registers take most of the hold cells (993 of 1,529 in release 1.3), two HB4xp67 on most
  fab_tx_data bits in releases 1.3 and 2.2, whose flow has no hold trim; in release 2.3 the trim left 1,146 buffers
  of 91.2 µm² there. The fabric ports' minimum input delay of 0 counts from the reference register's clock pin on
  the early derate, against the capturing register's late clock path with no reconvergence credit. Clocking those
  registers earlier was not tried (runs R5 and R8).
- Through the timing models the TX setup and hold slacks read 20 to 37 ps worse than the routed block timed flat,
  because separate arcs for the strobe and its data cannot carry the reconvergence credit of the core_clk path that
  they share, and scan_out reads worse because its func-mode bound leaves the clock tree out; both are pessimism,
  never credit (run record R9).
- The models are exact for the sign-off driver, a BUFx4_ASAP7_75t_L at each input; how far another driver at a clock
  pin moves them has not been measured. The models carry the block's derates, so the top sets derate 1.0 on the
  instance.
- The target script's port-register spread is measured from the mean of all of a clock's sinks; sign-off's clocks
  check measures it from the port registers' own mean, and only sign-off's figure is held to the 5% window.
- `duplicates` pairs S's geometry scripts with the east block's, scripts/views_rename_fault.sh with the other view
  fault runners, and eco/eco1_paths.tcl's and eco1_probe.tcl's openings with other scripts' (ECO 1's scripts run at
  commit 72041aa).
- The views' read-back does not check the SPEF's design name; only S's rename check catches a SPEF left as
  vireo_d2d.
- No picture of the congestion map was made for S; records S1 and S2 give global route's congestion by layer.
- Release 1.2 is not signed off (equiv tool row), and releases 2.0 and 2.1 exceed the TX skew as now measured
  (section Releases); releases 1.3, 2.2 and 2.3 replace them.

The design review table names a test or run for each finding. The bench runs named there pass, the Murphi
models pass, R12's pin timing table is in the interface document (run R9), R13's hold at both corners holds
for the RX capture flops (R9), and R14's crossing check passes in the whole sign-off run. Of ECO 1's rows, R18, R20 and R22 pass in the ECO bench and `make eco1-cross`, R19 (amended) is met by route C
with its targets, R21 by the frozen-layout check and the rtl check with equiv open as above, and R23 is not met
(record R11). Of the 9.6 Gb/s grade's rows, R24 is met by sign-off's clocks check (core_clk's port registers within
29.2 ps of their mean against 41.7), R25 by the credit check's slack of over +100 ps at placement and after the
tree with the path kept to one cycle, R26 by the bench at 0.833333 ns behind the power and IR figures, R27 by the
locked limits and the integration notes' budget table, R28 by the latency of 9 cycles with no stage added, and R30
by the grade's flow, which runs only the Vt-swap repair after routing (record R12); R29 needs no test. Of derivative
S's rows, R31 is met by S's sources, equal file for file to release 2.0's with the same netlist (record S1), R32 by
the synchronizers beside their pins, with fab_tx_ready and fab_rx_valid at +77.9 and +216.2 ps of setup and rx_clk's
insertion at 160.8 and 171.8 ps (records S2 and R15), R33 by S's own scripts with the earlier releases' figures
equal in R15 (their stage hashes only up to the tree, see Open), R34 by the specification's section Derivative S,
R35 by S's TX bands with their skew of at most 60.9 ps and strobe lag of 43.1 to 46.5 ps at SS, and R36 by the
face-to-face staging pairs with the credit check at +90.4 ps at placement (record S2); R37 needs no test.

## Releases 1.3, 2.2 and 2.3 (the repairs)

Releases 1.3, 2.2 and 2.3 carry four repairs of the RTL, each held to a rule of the interface document or the
specification. The repairs are in eco/repair-rtl.patch, applied after ECO 1's patch to a copy of the frozen
sources (eco/repair_sources.sh), and scripts/grade_sources.sh writes each release's copy with its grade's clocks
into build/8g5, build/9g6 and build/s.

| Repair | Rule | RTL |
|---|---|---|
| RX stop | At a LINK_ENABLE clear, a cfg reset or a link-down cause other than CRC, a beat already presented is completed, and no further beat of its frame follows the error beat; a frame none of whose beats was presented is dropped (interface document, Fabric RX beats) | rx_unpacker.sv: at a stop the CRC stage's beat is dropped, except the last beat of a frame whose CRC failed |
| Reserve repayment | A credit return applied in the cycle of a reserve row repays that reserve first (interface document, Concurrent requests) | tx_credit_check.sv: the row is charged a credit and the reserve freed when a return comes in the cycle of the reserve take |
| Return report base | A return-only row goes out once the freed count has moved on by 4 rows from the count that the last header sent carried (specification, Reserve row and return-only rows) | tx_credit_check.sv: the base is taken at the edge where the packer writes the count into a header, including headers in residue rows and IDLE fill, and no return-only row is decided while a header row is on its way |
| IDLE row type | A type-0 word with a length is an unknown type and a type error (specification, Frames) | rx_unpacker.sv: such a word in the IDLE part of a row raises TYPE_ERROR |

The repair's tests are in the project's bench (eco/repair-tb.patch). Sign-off takes at most twelve bench runs, so
each runs at the end of an existing run after a line `then test NAME`: return_threshold after single_rows,
reserve_return after rx_stall, idle_type after both errors runs and rx_stop after link_enable. `make repair-cross`
(in CI) runs the repaired bench on ECO 1's RTL and holds each repair test to a failure after its marker, and every
other part to a pass:

    fails as it should: test=single_rows, return_threshold: return-only row in cycle 22837 carries 12, 3 rows beyond the last header sent
    fails as it should: test=rx_stall,watchdog=250000, reserve_return: reserve trial: delta 1 on far row 2 of 1-flit frames: 1 credits, reserve 1, expected 0 and 0
    fails as it should: test=errors, idle_type: word 6 of a row with 4 data words: LINK_STATUS 00000102, expected LINK_DOWN with cause bit 9 alone
    fails as it should: test=errors,seed=2, idle_type: (the same line)
    fails as it should: test=link_enable, rx_stop: RX stop, LINK_ENABLE clear in a 2-beat frame: beat 1 after the stop is keep 11 last 1 type 15 error 0 word0 e166e8b2, expected keep 00 last 1 type 15 error 1 word0 00000000

Run on the repaired RTL instead (`make repair-cross REPAIR_CROSS_DESIGN=build/8g5/design.json`), the check fails,
naming each test that passed.

The workload's figures stay as before (TX latency 9 cycles, 1032 TX and 2062 RX cycles per 1000 beats). The bench's
far-die runs at low credit limits, which no limit bounds, read slower RX rates with our TX idle, since return-only
rows now go out 4 rows after the count that the far die has actually seen, and not while a header row is on its way
(cycles per 1000 beats at limit 16, width 1 and 2, then limit 12):

| Far TX credit limit and RX width | Release 1.2 (R11) | Release 1.3 | Releases 2.2 and 2.3 (bench at 0.833333 ns) |
|---|---|---|---|
| 16, width 1 | 4530 | 5146 | 5500 |
| 16, width 2 | 2062 | 2080 | 2078 |
| 12, width 1 | 6754 | 8244 | 8220 |
| 12, width 2 | 2611 | 2594 | 2562 |

TX output skew. scripts/targets/measure_targets.tcl now writes every edge of each slice's 128 data pins and its
strobe, early and late, with the clock path behind it, and check_targets.tcl takes the worst pair less the pessimism
of the clock path that both share. The figure equals the one that the slice's hold margin gives (record T1). The
skew is the strobe lag after the latest bit (the plan's 40 to 50 ps), the data bits' late spread and about 25 ps of
one bit's own window, so the ECO stage on the routed database now draws each slice's data bits into the narrowest
band that one port buffer or flop Vt swap reaches, and then trims the strobe lag to 42.5 ps, the low side of the
plan's window (flow/scripts/eco.tcl, TX_STROBE_LAG in flow/config.mk). On release 2.0's rebuilt database this took
the skew from 75.3 to 82.9 ps to 72.4 to 74.1 ps at SS (T1).

Resets in shift mode. With scan_mode the reset synchronisers are bypassed, so core_rst_n and cfg_rst_n act directly
on the scan flops' resets, the RX write pointers' clears and the handshake gates. constraints/vireo_d2d.sdc now
times them in shift mode (and in the flow) as scan_clk inputs with the scan ports' 0 and 4000 ps, so setup, hold,
recovery and removal are checked; the functional max delay and its hold false path apply in func mode alone,
where their reason holds. `make sdc-compare` holds every other statement equal to release 2.1's.

Each release's views were built in run R17 by the view parts of `make signoff` (`make views`, `make 9g6-views` and
`make s-views`, S's renamed to vireo_d2d_s), read back and compared with the flat block at SS, TT and FF (4,948
values each, no credit above 1 ps), and their fault cases were caught (record R17). The pin timing tables in the
interface document are R17's. On a clean checkout of the release commit dcd773f (local tags v1.3, v2.2, v2.3)
reading R17's build, `signoff run --release` ended `SIGNOFF PASS vireo_d2d: 29 passed`, `SIGNOFF PASS vireo_d2d-9g6:
30 passed` and `SIGNOFF PASS vireo_d2d-s: 30 passed`, each with its record check passing 22 of 22 figures. `.ci/run`
on a clean checkout of dcd773f with an empty HOME passed 18 of 18 parts.

## Release 2.0 (9.6 Gb/s grade)

The sections from here to Using the repository describe earlier releases as they were built at their own commits.
At the current commit the same rules build releases 2.2 and 2.3 from the repaired sources, and ECO 1's targets
(`make eco1-*`) run at commit 72041aa.

The chiplet's second part runs the link at 9.6 Gb/s a wire, so core_clk is 1.2 GHz (833.333 ps) and cfg_clk and
rx_clkN 600 MHz. Release 2.0 has release 1.2's function (the frozen RTL with ECO 1's patch) and the same outline,
pins, pin order, macro places and supply pins, so the chiplet top takes either grade in the same place. It is a
full implementation, not an ECO: its own synthesis, placement, trees, scan order, hold repair, routing and the
post-route Vt-swap repair at 1.2 GHz. ECO 1's gate patch does not run, since its change is already in the sources.

| Item | 8.5 Gb/s (releases 1.x) | 9.6 Gb/s (release 2.0) |
|---|---|---|
| core_clk and tx_fwd_clkN | 941.176 ps | 833.333 ps |
| cfg_clk and rx_clkN | 1882.353 ps | 1666.667 ps |
| Setup uncertainty | 28.2 / 56.5 ps | 25.0 / 50.0 ps |
| Fabric, each way | 376 ps | 333 ps |
| TX setup and hold against the strobe | 376 ps, 60 ps | 333 ps, 60 ps |
| RX data after rx_clk, AXI each way | 150 to 850 ps, 1035 ps | unchanged |
| Register file power for IR drop | 2.5 mW | 2.83 mW |

How it is built:

- constraints/vireo_d2d.sdc gives each grade's periods and budgets once. func.sdc and shift.sdc select the 8.5 Gb/s
  grade, func_9g6.sdc and shift_9g6.sdc the 9.6 Gb/s one, and the flow takes the grade from VIREO_GRADE. Written
  back by the timer, release 1.1's func and shift constraints equal those frozen at commit 0a36989 (`make
  sdc-compare`, in CI, with a fault case that must differ).
- `scripts/grade_sources.sh` copies ECO 1's patched sources to build/9g6 with a design description whose core_clk
  is 0.833333 ns, so every bench run gets `+period_ns=0.833333` and the power and IR checks read 1.2 GHz activity.
- `make 9g6-TARGET` runs any target for the grade: its flow in build/flow-9g6 (flow variant 9g6,
  flow/config_9g6.mk), its checks under build/9g6, its sign-off with signoff/vireo_d2d_9g6.toml (name
  vireo_d2d-9g6), whose frozen table starts from release 1.1's final database and keeps ports, pins, pin order and
  outline.

No RTL change was needed. At placement every path class but the TX ports, whose ideal strobe lacks its chains, was
within 6 ps of zero or better, the credit check with the eight banks' read enable had +116 ps and kept its one
cycle (review row R25), and the flow's own repair closed the rest with 5 cells resized after the tree and 16 after
global route (record R12, table of path classes). The first placement stopped where repair had buffered two TX
output chains; tx_output_place.tcl now removes such buffers before it places the chain at its pin.

The signing run R13 (`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit fddb32e with an empty
build, 101 minutes) ended `SIGNOFF PASS vireo_d2d-9g6: 29 passed` (not applicable: antenna, rebuilt, levels,
faults, record), and the grade's targets, scan shift, reset simulation and hold classes passed with their fault
cases. Release 1.1 passed again with R9's figures and release 1.2 ended OPEN on its tool row alone, as in R11: 31 of
the run's 32 parts passed, the one failure being ECO 1's sign-off run. The summary line that the run printed,
`9 passed, 1 failed`, under-counted the first chain; the chain runner is fixed and record R13 gives the counts from
the chain logs. The grade's database equals that of the working build (record R12) stage by stage. Setup is +6.8
ps at SS, hold +4.2 ps at FF, power 156.24 mW (12.7% above release 1.1's, with the bench at 0.833333 ns), IR drop
2.72%, so the grid was left as it is. The fabric inputs took 697 hold buffers, against 1,025 in release 1.1; an
earlier tap for their registers was not tried.

Release 2.0 is commit 8c33f62, which records R13's figures. On a clean checkout of it reading R13's build, `signoff
run signoff/vireo_d2d_9g6.toml --release` ended `SIGNOFF PASS vireo_d2d-9g6: 30 passed` (record 22 of 22), and
release 1.1's configuration passed its release run too (29 passed). A second `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of 8c33f62 (run R14, 94 minutes) gave the same verdicts and figures, and its summary, with
the fixed chain runner, read `31 passed, 1 failed`.

Release 2.0 hands over its own views, built by `make 9g6-views` on R13's build into build/9g6/views: the layout,
the abstract, late and early models at SS, TT and FF, netlist, SPEF and hand-off SDCs for func and shift at each
corner, whose title names the grade. Their comparison with the flat block passed at SS, TT and FF (4,948 values each,
no credit above 1 ps), with the same pessimism on TX setup and hold (20 to 37 ps) and on scan_out as release 1.1's.
The grade's pin timing table is in the interface document, section Pin timing at 9.6 Gb/s, and the integration
notes give each grade's budgets and views.

## Release 2.1 (derivative S, the south-edge link)

The chiplet's other link serves the compute die on its south edge, so it needs the PHY strip on a horizontal edge.
The east-edge block cannot be turned (rows run east-west) and a mirror keeps the strip on a vertical edge, so
derivative S is release 2.0's design implemented again on its own outline: the same function, grade, sources,
macros, ports, clocks, modes, constraints and targets. Three floorplan lines of the specification are replaced for
S alone: the router's notch is at the northeast corner, the PHY strip runs along the south edge (TX0 to TX3, then
RX0 and RX1, west to east), and AXI, clocks, resets and scan enter on the west edge. The outline is the east block's
L turned a quarter clockwise, 195.75 x 140.4 µm with the notch of 88.29 x 77.76 µm, the same box and core areas.

How it is built:

- `make s-TARGET` runs any target for S: flow variant s in build/flow-s (flow/config_s.mk on top of release 2.0's
  settings), checks in build/s, sign-off with signoff/vireo_d2d_s.toml (name vireo_d2d-s), whose frozen table
  keeps release 2.0's port list.
- S's geometry is in scripts of its own (flow/scripts/*_s.tcl: footprint, macro places, pins, TX output bands,
  reset synchronizers, clock root and register file clock buffers). The scripts that rebuild releases 1.1, 1.2
  and 2.0 are unchanged, and S shares them where they hold no outline figure (grid, scan, hold cells, repair,
  parasitics, path classes).
- S's sources are release 2.0's, written by the same rule into build/s, and its synthesis netlist equals release
  2.0's (record S1).
- S's hand-off views name the cell vireo_d2d_s (GDS, LEF, Liberty, netlist, SPEF), renamed by
  scripts/rename_views.py and read back and compared under that name.

Three floorplans were tried, each from the last one's reports (records S1 and S2, and R15 for the third):

| Run | Floorplan | Result |
|---|---|---|
| S1 | the plan's: staging row flush with the north core edge | every sign-off check passed; core_clk insertion 352.6 ps and skew 91.8 ps, since the register files' clock pins, near the macros' north edge, faced the core edge 49 µm from the nearest register leaf; hold-buffer area 180.78 µm² against 168.6 |
| S2 | staging row at the south end of the west leg, clock pins facing the frame builder; reset synchronizers beside their pins (review row R32) | hold buffers within bounds (166.07 µm²), credit check +90.4 ps at placement; bank 0's clock still 34 µm from its leaf, insertion 359.2 ps, skew 82.4 ps |
| R15 | S2's floorplan, with any register file clock buffer more than 20 µm from its pins moved beside them | every target met |

The signing run R15 (`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 83bee92 with an empty
build, three chains side by side) gave `SIGNOFF PASS vireo_d2d-s: 29 passed` (not applicable: antenna, rebuilt,
levels, faults, record), and S's targets, scan shift, reset simulation and hold classes passed with their fault
cases. Setup is +8.4 ps at SS (RX deskew limits it, as in release 2.0), hold +2.9 ps at FF, power 155.67 mW, IR
drop 2.66%, so the grid was left as it is. The credit check with the read enable of all eight banks kept its one
cycle. The frozen check holds S's port list to release 2.0's final database. S's placement in R15 is that of the
working build of run S2 (the same database hash).

Release 2.1 is commit a3b12f0 (local tag v2.1), which records R15's figures. On a clean checkout of it reading
R15's build, `signoff run signoff/vireo_d2d_s.toml --release` ended `SIGNOFF PASS vireo_d2d-s: 30 passed` (not
applicable: antenna, rebuilt, levels, faults), with the record check passing 22 of 22 figures.

S's views, built by `make s-views` on R15's build into build/s/views, were renamed to vireo_d2d_s, read back and
compared with the flat block at SS, TT and FF (4,948 values each, no credit above 1 ps), with their fault cases
caught. S's pin order and pin timing table are in the interface document, section Pins and pin timing of
derivative S, and the integration notes say which views go with which link and how both links sit in one chip.

## ECO 1 (release 1.2)

ECO 1 changes the function of the frozen block in two places. E1: our TX sends a return-only row once the freed
count has moved on by 4 rows since the last header sent (8 before), so a far TX with a small credit limit gets its
credits back sooner. E2: the ID register reads 0x56440101, whose low byte is the ECO level. The far die keeps its
threshold of 8, so our TX still needs a limit of 16 and the far TX now needs 12. rtl/, tb/, design.json and
constraints/ stay as frozen; eco/eco1-rtl.patch and eco/eco1-tb.patch are applied to a copy in build/eco1 by
`make eco1-sources`, and signoff/vireo_d2d_eco1.toml (name vireo_d2d-eco1) reads that copy with the same locked
limits. The specification, interface document, integration notes, model notes and review rows R18 to R23 describe
the change by release.

The gate patch (eco/eco1_plan.py, eco/eco1_patch.tcl) adds 5 cells to release 1.1's routed database and moves 2
pins: 4 cells rebuild bit 2 of the unreported difference and the return test, and one AO21 term sets read data
bit 0. Every start cell stays where it was. The patched database is then routed again (eco/eco1_reroute.tcl):
every signal net on its global guides, in the flow's own route session, with the clock nets keeping their wires.
Routing only the patched nets did not end clean in three different ways (record R11): with every other wire kept
(R10), with every other net held as special wires (route A, 5 corner-spacing errors that the router does not see
against special wires), and with the 492 nets round the new cells routed again (route B, 393 violations). The
Vt-swap repair of release 1.1 (flow/scripts/eco.tcl) then swaps 4 cells.

| ECO target | Bound | Measured | Run |
|---|---|---|---|
| ECO bench on the patched RTL | every run passes | 12 of 12, bench 19 of 19 items | R11 |
| Frozen bench on the ECO RTL, ECO bench on the frozen RTL | each fails | 206 and 124 failing lines in every run; 53 in 9 runs with the frozen ID given | R11 |
| Workload throughput and latency (locked goals) | at most 1032 / 2063 cycles per 1000 beats, 11 cycles | 1032 / 2062, 9 | R11 |
| Far TX at limit 16 and at limit 12, 8-flit frames, our TX idle: RX cycles per 1000 beats | recorded; the link never stalls | limit 16: 4530 at width 1, 2062 at width 2 (5388 and 2384 with release 1.1); limit 12: 6754 and 2611 | R11 |
| Standard cells added, removed or resized | at most 40 | 5 added, 0 removed, 4 resized | R11 |
| Start cells moved, clock tree | none moved, tree unchanged | 0 moved; frozen ports, pins, pin order, outline, clock tree and placement pass | R11 |
| Nets rerouted | recorded | 52,254 routed again, 35,410 with changed wiring | R11 |
| Setup, func at SS | at least +5 ps | +10.5 ps (release 1.1: +27.2) | R11 |
| Hold, every mode and corner | at least 0 | +3.9 ps at FF | R11 |
| Power at the workload | within 1% of 138.59 mW | 138.56 mW | R11 |
| Static IR drop | rerun, at most 3% | 2.42% (16.9 mV) | R11 |
| Equivalence with the patched RTL's synthesis (equiv) | pass | open: 83 CRC registers undecided by the command; proved by the BDD stand-in | R11 |
| Equivalence with the patched RTL (rtl), DRC, LVS, routing, gate simulation | pass | pass | R11 |

The figures are from the signing run R11: one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit 11e62ca with an empty build, which took 104 minutes. It signed release 1.1 off again (`SIGNOFF PASS
vireo_d2d: 28 passed`, every recorded figure equal to R9's) and gave `SIGNOFF OPEN vireo_d2d-eco1 (not signed
off): 28 passed; open: equiv`. Of the 23 parts of `make signoff`, 22 passed: every project check of both releases
with its fault cases, the equivalence stand-in and `make eco1-paths`; the one failure is the ECO's sign-off run,
which is OPEN rather than PASS. The working build of commits 1efec04 and 11e62ca gave the same figures.

Release 1.2 is commit 2d22cf2, which records R11's figures. On a clean checkout of it reading R11's build,
`signoff run signoff/vireo_d2d.toml --release` ended `SIGNOFF PASS vireo_d2d: 29 passed`, and `signoff run
signoff/vireo_d2d_eco1.toml --release` ended `SIGNOFF FAIL vireo_d2d-eco1 (not signed off): 29 passed; failed:
equiv`, since a release run allows no open item; its record check passed (22 of 22 figures). Release 1.2's views are
those of `make eco1-views` on R11's ECO database: the layout, abstract, late and early models at SS, TT and FF,
netlist, SPEF and hand-off SDCs, whose comparison with the flat block passed at all three corners (4,948 values
each, no credit above 1 ps); its pin timing table is in the interface document. Release 1.1 (tag v1.1, commit
91fc951) stays the signed-off release with R9's views, and R11 built it again with R9's figures. The layout picture
is R9's, since ECO 1 adds 5 cells and reroutes the signal nets without a visible change at that scale.

Sign-off's equiv check leaves 83 registers undecided: the CRC state of the TX frame builder and the unpacker's
partial words. The patched RTL's synthesis built their XOR trees differently from release 1.1's netlist, and the
command's SAT effort is fixed (patience only lengthens its time-outs). The same registers rest on random cycles in
the rtl check of release 1.1 too. signoff/pending holds the item as a tool row, and `make eco1-equiv-standin`
proves all 83 next states equal with BDDs in 5 s (eco/eco1_equiv_standin.py); its fault case, one XOR gate
swapped in a copy of the netlist, fails 7 of them. Until the command decides them, vireo_d2d-eco1 ends SIGNOFF
OPEN, not PASS, so release 1.2 is **not signed off**.

## Release 1.1

Release 1.1 recovers hold-repair area and power with the RTL frozen, and hands over the views of the new signing run
R9. The changes against release 1.0.1 (run records R8 and R9):

- The scan chains are stitched again after the tree (flow/scripts/scan_order.tcl). Each chain keeps its flops,
  domain, length, ports and last flop, and runs leaf by leaf in the order of a walk through the tree. Links between
  flops of one leaf went from 4,251 to 7,481 of 8,317, and the scan shift class from 1,461 hold buffers to 130.
  A link that leaves the leaf of a flop driving an output port is buffered beside that flop, and each chain's first
  flop takes scan_in through a hold cell.
- Hold repair uses the kit's hold cells, freed for hold repair alone (flow/scripts/hold_cells.tcl): HB4xp67 at the
  tree, where the fabric inputs miss by up to 57 ps, and HB1xp67 after global route, where every miss is within
  17 ps of the margin. The fabric inputs went from 2,698 buffers to 1,025.
- `make hold-classes` holds the final database to this release's bounds, at most 2,313 hold buffers and 168.6 µm²
  (half of R7's), and `make hold-classes-fault` checks that bounds just below the count and the area fail. Both run
  in `make signoff`.
- The view recipes in flow/flow.mk call scripts (scripts/make_views.sh, views_compare.sh, views_compare_fault.sh,
  views_read_fault.sh, model_timing.sh, tx_crpr.sh), and the comparison's fault case names
  scripts/shift_pin_tables.py in place of an inline program.

| Figure | R7 (releases 1.0, 1.0.1) | R9 (release 1.1) | Bound |
|---|---|---|---|
| Hold buffers | 4,626 | 1,537 | at most 2,313 |
| Hold buffer area | 337.2 µm² | 147.3 µm² | at most 168.6 µm² |
| Power at the workload | 139.53 mW | 138.59 mW | at most 139.53 mW |
| Setup, func at SS | +12.4 ps | +27.2 ps | at least +5 ps |
| Hold at FF | +3.0 ps | +3.6 ps | at least 0 |
| Static IR drop, VDD | 2.42% | 2.42% | at most 3% |
| Standard cells, routed | 54,703 | 51,555 | |
| Die outline | 140.4 x 195.75 µm with the notch | unchanged | unchanged |

Release 1.1 hands over the same set of views as release 1.0.1, built from R9's database: the layout, the abstract
(whose pins are R7's), late and early models at SS, TT and FF, the netlist and SPEF, and the hand-off SDCs for func
and shift at each corner. Their comparison with the flat block passed at SS, TT and FF (4,948 values each, no credit
above 1 ps), with the same pessimism on TX setup and hold and on scan_out as before. The reference registers' clock
arrivals in the hand-off SDCs moved with the new tree (the integration notes list them), so a top that read release
1.0.1 reads these files again. The pin timing table of the interface document is R9's.

Release 1.1 is commit 91fc951 (tag v1.1). `signoff run signoff/vireo_d2d.toml --release` on a clean checkout of it,
reading R9's build, ended `SIGNOFF PASS vireo_d2d: 29 passed` with every figure within the record (the run table,
row R9 release 1.1). Release 1.0.1 stays at its tag v1.0.1 (commit 412aee9) with R7's views.

## Release 1.0.1

Release 1.0.1 is a release of views only. Its design and databases are those of the signing run R7 (commit
5a5931c); the commits since change the view scripts, documents and run records, and nothing that `make signoff`
builds, so the signing run was not repeated. What changed against release 1.0 (run record R7 views 1.0.1):

- Two timing models per corner, a late one for the top's max analysis and an early one for its min analysis, each
  measured on the routed block as it was signed off, with the derates and the sign-off driver and load.
- Hand-off SDCs at TT too, whose fabric, AXI and scan delays move by the reference register's late clock arrival
  (-max) and early arrival (-min), as at sign-off, in place of one mean insertion measured without the driver.
- `make views` times the models in a wrapper with the hand-off SDC against the flat block on every port, at SS, TT
  and FF, and fails where a model gives the top more than 1 ps of credit; `make views-compare-fault` breaks one
  early table and checks that the comparison fails. On R7 every fabric, AXI, RX, reset, TX-arrival and strobe
  value agrees with flat within 0.01 ps at all three corners, and only the TX slacks and scan_out read pessimistic.
- Timed the same way, release 1.0's views gave the top up to 193 ps of hold credit (fab_tx_ready at SS), 52 ps of
  setup credit on the fabric inputs and 2.3 ps on RX setup; use release 1.0.1's views instead.

| View | Files |
|---|---|
| Layout | `6_final.gds` |
| Abstract | `vireo_d2d.lef`, with the L as an OVERLAP shape and obstructions over the L alone |
| Timing models | `vireo_d2d_SS.lib`, `vireo_d2d_TT.lib`, `vireo_d2d_FF.lib` (late, `read_liberty -max`) and `vireo_d2d_SS_early.lib`, `vireo_d2d_TT_early.lib`, `vireo_d2d_FF_early.lib` (early, `-min`) |
| Netlist and parasitics | `6_final.v`, `6_final.spef` |
| Constraints for the top | `vireo_d2d_func_SS.sdc`, `vireo_d2d_func_TT.sdc`, `vireo_d2d_func_FF.sdc`, `vireo_d2d_shift_SS.sdc`, `vireo_d2d_shift_TT.sdc`, `vireo_d2d_shift_FF.sdc` |
| Model comparison | `compare/SS.rpt`, `compare/TT.rpt`, `compare/FF.rpt` |
| Pin timing table | the interface document, section Slice pin timing (run R7 at that release, R9 since release 1.1) |
| Integration notes | the document Vireo-D2D integration notes, in doc/ |

Release 1.0.1 is commit 412aee9 (tag v1.0.1). `signoff run signoff/vireo_d2d.toml --release` on a clean checkout
of it, reading R7's build, ended `SIGNOFF PASS vireo_d2d: 29 passed` with every figure within the record. `make
views` on the same checkout passed its read check and its comparison at SS, TT and FF, and gave the same SDCs,
LEF and comparison reports as the views run; its models differ from that run's only in the order of two equal
reset checks (the run table, row R7 release 1.0.1).

## Release 1.0

Release 1.0 is commit 7e3ff79 (tag v1.0). Its design is that of the signing run R7 on commit 5a5931c; the commits
between them change documents, run records and the view scripts, and nothing that `make signoff` builds, so the
signing run was not repeated. `signoff run signoff/vireo_d2d.toml --release` on a clean checkout of 7e3ff79,
reading R7's build, ended `SIGNOFF PASS vireo_d2d: 29 passed` with every figure within the record (the run table,
row R7 release).

Its views were built by the view scripts of that commit from R7's final database (the record of R7's views): one
timing model per corner from the late analysis, and hand-off SDCs at SS and FF. Release 1.0.1 replaces both.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test, in five chains side by side (logs in build/chains): signoff's lock, design, bench, coverage and mutants checks for releases 1.3 and 2.2 (the repaired sources at each grade), and the lock and design checks for derivative S; the flows of both grades and of S through global placement with `signoff run --early` on each placed database, and the floorplan and scan check of releases 1.3 and 2.3 with their fault cases; the 8.5 Gb/s grade's constraints written back against release 2.1's (`make sdc-compare`); the unpacker reset proof and the four-state reset simulations, each with its fault cases; the repair's tests on ECO 1's RTL (`make repair-cross`) |
| `make bench-local` | The bench runs of design.json with Verilator outside signoff, from random flop states |
| `make model` | The Murphi models of the credit protocol (outside CI, about five minutes) |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make gds` | The flow stages of release 1.3; each rebuilds only when the content of its inputs changes. `make route` ends with the ECO stage on the routed database |
| `make signoff` | Everything from a clean checkout to the three GDS, in three chains side by side: release 1.3's flow, then its whole sign-off run (only `SIGNOFF PASS` passes), `make targets`, the scan shift simulation of the final netlist, the four-state reset simulation and the hold buffers by class against their bounds, each with its fault cases, and the hand-off views built, read back and compared, with the fault cases of the read and the comparison; release 2.2's flow and the same parts for it (`make 9g6-signoff-grade`); and release 2.3's (`make s-signoff-s`), with the rename check of S's views and its fault cases. `SIGNOFF_ARGS=--record` records the figures |
| `make 9g6-TARGET` | Any target for the 9.6 Gb/s grade (release 2.2): `make 9g6-gds`, `9g6-signoff-run`, `9g6-targets`, `9g6-views`, `9g6-views-compare` and so on, in build/flow-9g6 and build/9g6 |
| `make s-TARGET` | Any target for derivative S (release 2.3): `make s-gds`, `s-signoff-run`, `s-targets`, `s-views` (built, renamed to vireo_d2d_s, read back and compared), `s-views-rename-check`, `s-views-rename-fault`, `s-check-floorplan` and so on, in build/flow-s and build/s; `make layout-s` makes S's picture |
| `make base-sources`, `make repair-cross` | The repaired copy of the sources with the 8.5 Gb/s clocks in build/8g5 (eco/repair_sources.sh through scripts/grade_sources.sh); the repaired bench on ECO 1's RTL, where each repair test must fail after its marker line and every other part pass |
| `make sdc-compare`, `make sdc-compare-fault` | The 8.5 Gb/s grade's func and shift constraints, written back by the timer, against release 2.1's, with the resets' shift timing checked on its own, and two changed budgets that must fail |
| `make path-classes` | The worst setup path of each class at SS with its depth and span (`CLASS_STAGE=4_cts` and so on for later stages) |
| `make targets` | The project's own target checks on the routed database: clock insertion and skew, RX capture spread, TX output skew with OCV, SLVT share, utilization, clock-path slew, and the pin timing table |
| `make views` | Hand-off views in build/8g5/views from the final database: GDS; the LEF abstract with the L as an OVERLAP shape and obstructions over the L alone; a late and an early Liberty model at SS, TT and FF, measured on the routed block (scripts/views.tcl, scripts/pin_drive.tcl, scripts/finish_timing_model.py); netlist; SPEF; self-contained SDCs for func and shift at SS, TT and FF. Every view is then read back (scripts/read_views.sh), and the models are timed against the flat block on every port (`make views-compare`). `make views-read-fault` and `make views-compare-fault` check that broken copies fail; `make views-tx-crpr` gives the TX reconvergence credit that the models cannot carry; `make views-compare-old OLD_VIEWS=DIR` times an earlier release's views the same way (report only) |
| `make scan-sim`, `make reset-sim` | Scan shift through every chain of the final netlist; four-state reset simulation of the RTL in Icarus |
| `make hold-classes` | The hold buffers of the final database by class of path, and those that global route added (scripts/hold_classes.tcl); fails above 2,313 buffers or 168.6 µm². `make hold-classes-fault` checks that bounds just below the count and the area fail |
| `make unpacker-proof` | Induction proof in SymbiYosys that the repaired unpacker's frame flag needs no reset (about three minutes) |

ECO 1's gate patch, its route session, probe, path report, equivalence stand-in and views (`make eco1-*`, eco/eco1.mk
and the scripts in eco/) are not needed by the current releases and stay in the tree outside the build and CI. They
run at commit 72041aa, where release 1.1's frozen build is still `make gds`.

The build folder is `build/`. It can be a link to a cache folder, and it is never committed.

Tools: the installed `signoff` command is the project's sign-off and is needed for `make test`. The flow needs
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, OpenROAD and OpenSTA. The bench needs
Verilator, the reset and scan simulations Icarus Verilog 13, and the unpacker proof SymbiYosys with Yices. The
models need Rumur (Debian package rumur) and a C compiler. The documents are reStructuredText.

| Folder | Contents |
|---|---|
| rtl/ | the design, one module per file; `vireo_d2d.sv` is the top |
| sim/ | the simulation model of the register-file macro |
| tb/ | the testbench, the far-die model, the reference model, the reset and scan simulation benches |
| formal/ | the harness of the unpacker reset proof |
| model/ | Murphi models of the credit protocol |
| constraints/ | the SDC for the flow with each grade's periods and budgets, and the mode files of each grade |
| flow/ | the OpenROAD-flow-scripts configuration of each grade and of derivative S, and the project's Tcl hooks, clock structure included (S's own hooks end in _s.tcl) |
| eco/ | ECO 1's RTL and testbench patches and the repair's (applied after them), the copy and description scripts; ECO 1's gate patch plan and stage, route session and re-route, and equivalence stand-in (run at commit 72041aa) |
| signoff/ | the sign-off configurations of releases 1.3 (vireo_d2d), 2.2 (vireo_d2d-9g6) and 2.3 (vireo_d2d-s), ECO 1's (release 1.2), their shared settings, the locked limits of each and the pending list |
| scripts/ | the project's own checks, target measurements, views and report scripts |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs, the recorded sign-off figures and a record of each run that decided something |
| tests/cases/ | inputs that the project's own checks are tested with |
