====
Runs
====

One row per run that produced figures. Slack is in ps, func mode at the slow corner unless the record says
otherwise, and area is the standard-cell area without taps. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - B1
     - 4e04efc
     - bench on RTL (12 runs)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - B1-bench.rst
   * - M1
     - 4e04efc
     - mutants on RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - M1-mutants.rst
   * - P1
     - 97f2f07
     - detailed placement, scan stitched
     - -16.8
     - -249.3
     - not repaired
     - \-
     - \-
     - 10,488
     - P1-trial-placement.rst
   * - B2
     - 72d2ad1
     - bench on RTL (12 runs), clean checkout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - B2-bench.rst
   * - M2
     - 72d2ad1
     - mutants on RTL, clean checkout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - M2-mutants.rst
   * - P2
     - 72d2ad1
     - detailed placement, scan stitched
     - -27.8
     - -319.5
     - not repaired
     - \-
     - \-
     - 10,478
     - P2-placement.rst
   * - P3
     - 3f39bd5
     - detailed placement, both corners loaded
     - -34.9
     - -380.5
     - not repaired
     - 0 (trial route)
     - \-
     - not measured
     - P3-placement.rst
   * - C1
     - 3ef9e7c to 5f5c78a
     - clock tree trials on P2's placement
     - \-
     - \-
     - 4,745 buffers
     - \-
     - \-
     - \-
     - C1-clock-tree-trials.rst
   * - R1
     - 5f5c78a
     - GDS, whole sign-off, own checks
     - -6.2 (TX pins)
     - \-
     - -1.0 at FF
     - 0
     - 0
     - 7,623
     - R1-first-route.rst
   * - C2
     - 852642b
     - clock tree with the root at the inner corner
     - \-
     - \-
     - 8,054 buffers
     - \-
     - \-
     - \-
     - C2-clock-tree-inner-corner.rst
   * - R2
     - 1610bef (sign-off on 0dad4f5)
     - GDS, whole sign-off, own checks, views
     - +4.9
     - \-
     - -3.2 at FF
     - 0
     - 0
     - 7,684
     - R2-route-and-signoff.rst
   * - R3
     - 17878cd
     - GDS, part of the sign-off run
     - \-
     - \-
     - -0.5 at FF
     - 0
     - 0
     - \-
     - R3-macro-pins-up.rst
   * - R4
     - 1c2776d
     - GDS, whole sign-off, own checks, views
     - +8.3
     - \-
     - +2.7 at FF
     - 0
     - 0
     - 7,872
     - R4-macro-clock-buffers.rst
   * - R5
     - cb23f83 to 10ddb83
     - GDS without ECO, timing and layout checks of sign-off, own checks
     - +8.2
     - \-
     - -5.7 at FF
     - 0
     - 0
     - 7,709
     - R5-closure-trial.rst
   * - R6
     - e7c2cb6 (flow), 8df04c4 (ECO stage)
     - GDS with the ECO stage, whole sign-off, own checks
     - +12.4
     - \-
     - +3.0 at FF
     - 0
     - 0
     - 7,703
     - R6-eco-stage.rst
   * - R7
     - 5a5931c (clean checkout)
     - make signoff: GDS with the ECO stage, whole sign-off (SIGNOFF PASS, recorded), own checks, scan and
       reset simulations
     - +12.4
     - \-
     - +3.0 at FF
     - 0
     - 0
     - 7,703
     - R7-signing-run.rst
   * - R7 release
     - 7e3ff79 (clean checkout, R7's build)
     - signoff run --release (SIGNOFF PASS, 29 passed, record within 2%)
     - +12.4
     - \-
     - +3.0 at FF
     - 0
     - 0
     - 7,703
     - R7-signing-run.rst
   * - R7 views 1.0.1
     - 99953f6 (view scripts), R7's build
     - make views: late and early models, hand-off SDCs, model comparison at SS, TT and FF (4,948 values each,
       no credit above 1 ps), read and comparison faults
     - +12.4
     - \-
     - +3.0 at FF
     - 0
     - 0
     - 7,703
     - R7-views-1.0.1.rst
   * - R7 release 1.0.1
     - 412aee9 (clean checkout, R7's build)
     - signoff run --release (SIGNOFF PASS, 29 passed, record within 2%); make views with its comparison
     - +12.4
     - \-
     - +3.0 at FF
     - 0
     - 0
     - 7,703
     - R7-views-1.0.1.rst
   * - R8 A, B
     - 2233829 (scan order and hold cells), R7's placement
     - tree and global route: 1,576 and 1,527 hold buffers at global route
     - +3.2, +1.1 at global route
     - \-
     - \-
     - 0
     - \-
     - \-
     - R8-hold-recovery.rst
   * - R8
     - 2233829, R7's placement
     - GDS flow, stopped in the ECO stage on one scan_in link that swaps cannot mend
     - +33.9 before the ECO
     - \-
     - -5.5 at FF before the ECO
     - 0
     - 0
     - \-
     - R8-hold-recovery.rst
   * - R8b
     - 8552d59 (first-link hold cells), R7's placement
     - GDS with the ECO stage, whole sign-off (only the record failed), own checks (TX skew failed on slices 1 and 3)
     - +30.9
     - \-
     - +3.2 at FF
     - 0
     - 0
     - 7,505
     - R8-hold-recovery.rst
   * - R8c
     - 4b9501e (port-driver link buffers), R7's placement
     - GDS with the ECO stage, whole sign-off (only the record failed, not recorded), own checks
     - +27.2
     - \-
     - +3.6 at FF
     - 0
     - 0
     - 7,510
     - R8-hold-recovery.rst
   * - R9
     - 4b9501e (clean checkout)
     - make signoff: GDS with the ECO stage, whole sign-off (SIGNOFF PASS, recorded), own checks, scan and
       reset simulations, hold-buffer bounds (1,537 buffers, 147.3 um2)
     - +27.2
     - \-
     - +3.6 at FF
     - 0
     - 0
     - 7,510
     - R9-signing-run.rst
   * - R9 views 1.1
     - 4b9501e, R9's build
     - make views: late and early models, hand-off SDCs, model comparison at SS, TT and FF (4,948 values each,
       no credit above 1 ps), read and comparison faults, TX reconvergence credit
     - +27.2
     - \-
     - +3.6 at FF
     - 0
     - 0
     - 7,510
     - R9-signing-run.rst
   * - R9 release 1.1
     - 91fc951 (clean checkout, R9's build)
     - signoff run --release (SIGNOFF PASS, 29 passed, record within 2%)
     - +27.2
     - \-
     - +3.6 at FF
     - 0
     - 0
     - 7,510
     - R9-signing-run.rst
   * - R10 benches
     - 999ee1d's patches (unchanged since)
     - ECO 1 bench on the patched RTL (12 of 12 pass), both cross checks (each fails), release 1.1's figures from
       the ECO bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - R10-eco1.rst
   * - R10a to R10l
     - working build, c9f27e6 to 2dd7201
     - ECO 1 gate patch: plan (5 cells), placement and incremental route; every route left 9 to 17 shorts
     - \-
     - \-
     - \-
     - \-
     - 9 to 17
     - \-
     - R10-eco1.rst
   * - R10
     - 941511e, then 837e001 (clean checkout)
     - make signoff --record: release 1.1 SIGNOFF PASS (28 passed, figures as R9), own checks pass; ECO 1 parts
       failed (no ECO database)
     - +27.2
     - \-
     - +3.6 at FF
     - 0
     - 0
     - 7,510
     - R10-eco1.rst
   * - R11 probe P1 to P3
     - a24e741, 4679ef4 (working build)
     - route session on release 1.1's routed databases, 20 nets routed again: P1 and P2 stopped on DRT-1231, P3
       (the pin's net routed too) clean
     - \-
     - \-
     - \-
     - \-
     - 0 (P3)
     - \-
     - R11-eco1-routes.rst
   * - R11 route A
     - a24e741, 18f153a, 85513b0 (working build)
     - held nets as special wires: router clean, sign-off routing 5 corner-spacing errors; repair pass ended at 1
     - +12.5
     - \-
     - +3.6 at FF
     - \-
     - 5, then 1
     - 7,510
     - R11-eco1-routes.rst
   * - R11 route B
     - a24e741 (working build)
     - 492 window nets routed again: 393 violations after 64 iterations
     - \-
     - \-
     - \-
     - \-
     - 393
     - \-
     - R11-eco1-routes.rst
   * - R11 route C
     - a24e741 (4 threads), 1efec04 and 11e62ca (8 threads, working build)
     - every signal net routed again: clean; ECO sign-off 28 passed, equiv open (tool row), ECO targets met
     - +10.5
     - \-
     - +3.9 at FF
     - \-
     - 0
     - 7,510
     - R11-eco1-routes.rst
   * - R11
     - 11e62ca (clean checkout, empty build)
     - make signoff --record: release 1.1 SIGNOFF PASS (28 passed, figures as R9); ECO 1 SIGNOFF OPEN (28 passed,
       equiv open on its tool row); 22 of 23 parts passed
     - +10.5
     - \-
     - +3.9 at FF
     - 0
     - 0
     - 7,510
     - R11-eco1-routes.rst
   * - R11 release 1.2
     - 2d22cf2 (clean checkout, R11's build)
     - signoff run --release: vireo_d2d SIGNOFF PASS (29 passed); vireo_d2d-eco1 SIGNOFF FAIL (29 passed, equiv)
     - +10.5
     - \-
     - +3.9 at FF
     - 0
     - 0
     - 7,510
     - R11-eco1-routes.rst
   * - R12 placement
     - ad8575e (working build, 4 threads)
     - 9.6 Gb/s grade placed at 833.333 ps, ideal clocks; every class but the TX ports within 6 ps of zero or better
     - -34.8 (TX ports before the strobe chains), +5.9 inside
     - -1,560.7
     - not repaired
     - 0
     - \-
     - \-
     - R12-9g6-grade.rst
   * - R12
     - fddb32e (working build, 4 and 7 threads)
     - 9.6 Gb/s grade to GDS: SIGNOFF PASS vireo_d2d-9g6 (29 passed); targets, scan shift, reset and hold classes
       pass; views compared at SS, TT and FF
     - +6.8
     - \-
     - +4.2 at FF
     - 0
     - 0
     - 7,482.9
     - R12-9g6-grade.rst
   * - R13
     - fddb32e (clean checkout, empty build)
     - make signoff --record: release 1.1 SIGNOFF PASS (28 passed, figures as R9); ECO 1 SIGNOFF OPEN (28 passed,
       equiv open on its tool row); 9.6 Gb/s grade SIGNOFF PASS (29 passed, figures as R12); 31 of 32 parts passed
     - +27.2 / +10.5 / +6.8
     - \-
     - +3.6 / +3.9 / +4.2 at FF
     - 0
     - 0
     - 7,482.9 (grade)
     - R13-signing-run.rst
   * - R13 release 2.0
     - 8c33f62 (clean checkout, R13's build)
     - signoff run --release: vireo_d2d-9g6 SIGNOFF PASS (30 passed); vireo_d2d SIGNOFF PASS (29 passed)
     - +6.8 (grade)
     - \-
     - +4.2 at FF
     - 0
     - 0
     - 7,482.9
     - R13-signing-run.rst
   * - R14
     - 8c33f62 (clean checkout, empty build)
     - make signoff --record on the release commit: the same verdicts and figures as R13; 31 of 32 parts passed,
       the summary counting both chains
     - +27.2 / +10.5 / +6.8
     - \-
     - +3.6 / +3.9 / +4.2 at FF
     - 0
     - 0
     - 7,482.9 (grade)
     - R13-signing-run.rst
   * - S1
     - de55668 (working build, 4 and 8 threads)
     - derivative S, first floorplan, to GDS: every sign-off check passed but the record (no row yet); core_clk
       insertion 352.6 ps and skew 91.8 ps at the staging row's west end, hold-buffer area 180.78 um2
     - +7.1
     - \-
     - +5.9 at FF
     - 0
     - 0
     - 7,525.5
     - S1-south-floorplan.rst
   * - S2
     - 2c0900e (working build, 4 and 8 threads)
     - derivative S, staging row at the south end of the west leg, to GDS: every sign-off check passed but the
       record; hold buffers within bounds; core_clk insertion 359.2 ps and skew 82.4 ps at bank 0
     - +8.2
     - \-
     - +3.7 at FF
     - 0
     - 0
     - 7,540.0
     - S2-south-staging-row.rst
   * - R15
     - 83bee92 (clean checkout, empty build)
     - make signoff --record: release 1.1 SIGNOFF PASS (28 passed, figures as R9); ECO 1 SIGNOFF OPEN (28 passed,
       equiv open on its tool row); 9.6 Gb/s grade SIGNOFF PASS (29 passed, figures as R13); derivative S SIGNOFF
       PASS (29 passed); 40 of 41 parts passed
     - +27.2 / +10.5 / +6.8 / +8.4
     - \-
     - +3.6 / +3.9 / +4.2 / +2.9 at FF
     - 0
     - 0
     - 7,537 (S)
     - R15-signing-run.rst
   * - R15 release 2.1
     - a3b12f0 (clean checkout, R15's build)
     - signoff run --release: vireo_d2d-s SIGNOFF PASS (30 passed, record 22 of 22)
     - +8.4
     - \-
     - +2.9 at FF
     - 0
     - 0
     - 7,537
     - R15-signing-run.rst
   * - T1
     - 72041aa
     - clock tree of releases 2.0 and 2.1, TX skew analysis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - T1-tx-skew.rst
   * - R16
     - 2a0fe63
     - signing run of releases 1.3, 2.2 and 2.3 (2.2 and 2.3's parts with 87ed88f)
     - +5.7
     - 0.0
     - +3.3
     - 0
     - 0
     - 7,515 to 7,538
     - R16-signing-run.rst
   * - H1
     - 0567224
     - derivative S from the tree to GDS on R16's placement (working build), hold classes
     - +5.1
     - 0.0
     - +3.4 at FF
     - \-
     - \-
     - 7,502
     - H1-hold-trim-s.rst
   * - R17
     - a541cc7
     - signing run of releases 1.3, 2.2 and 2.3, with their views
     - +5.1
     - 0.0
     - +3.3
     - 0
     - 0
     - 7,502 to 7,517
     - R17-signing-run.rst
   * - R17 releases 1.3, 2.2, 2.3
     - dcd773f (clean checkout, R17's build)
     - signoff run --release: vireo_d2d, vireo_d2d-9g6 and vireo_d2d-s SIGNOFF PASS (29, 30 and 30 passed, record 22
       of 22 each)
     - +5.1
     - \-
     - +3.3
     - 0
     - 0
     - 7,502 to 7,517
     - R17-signing-run.rst
