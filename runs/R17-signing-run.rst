====================================================
R17: signing run of releases 1.3, 2.2 and 2.3
====================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit a541cc7 with an empty build, on 15 cores,
from 14:26 to 16:39: 132 minutes. Three chains ran side by side: release 1.3 (8.5 Gb/s, flow variant base) at 8
threads, release 2.2 (9.6 Gb/s, 9g6) at 7 and release 2.3 (derivative S, s) at 8. All three synthesized to the same
47,743 cells and wrote their GDS between 15:29 and 15:33. The three recording sign-off runs then took turns on
build/record.lock (release 1.3, 2.2, then 2.3), while each chain's other parts went on beside them. The working build of
derivative S at commit 0567224 (record H1) ran beside it until 15:40, and a rebuild of release 1.2 at commit
72041aa from 15:50, both at a lower priority.

The run's summary::

    chain release-1-3: 12 passed, 0 failed
    chain release-2-2: 12 passed, 0 failed
    chain release-2-3: 14 passed, 0 failed
    38 passed, 0 failed

Verdicts
--------

::

    SIGNOFF PASS vireo_d2d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vireo_d2d-9g6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vireo_d2d-s: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Part, each release
     - 1.3
     - 2.2
     - 2.3
   * - targets, targets-fault
     - 0 failed; 12 rules failed by 40 cases, 0 missed
     - the same
     - the same
   * - scan-sim, scan-sim-fault
     - every chain flushed; 3 faults caught
     - the same
     - the same
   * - reset-sim, reset-sim-fault
     - 18 control outputs known; 2 faults caught
     - the same
     - the same
   * - hold-classes, hold-classes-fault
     - 1,529 buffers, 151.28 µm²; 2 faults caught
     - 1,273 buffers, 125.61 µm²; 2 faults caught
     - 1,799 buffers, 133.93 µm²; 2 faults caught
   * - views (built, read back, compared at SS, TT and FF)
     - ``MODEL ok 4948 values over 9 port classes, no credit above 1 ps`` at each corner
     - the same
     - the same, renamed to vireo_d2d_s
   * - views-read-fault, views-compare-fault
     - 7 and 1 faults caught
     - 7 and 1
     - 19 and 3
   * - views-rename-check, views-rename-fault
     - \-
     - \-
     - 16 views checked as vireo_d2d_s; 7 faults caught

Releases 1.3 and 2.2 came out as in R16: their final netlists, DEF and SPEF equal R16's line for line (dates
aside), their pin timing tables and hold classes are the same, and the record check's figures of both in
runs/signoff.csv did not change. The GDS files differ in their time stamps. Release 2.3's final netlist and DEF equal
those of H1's working build, whose flow had the same inputs from the tree on.

Figures
-------

.. list-table:: Slow corner unless named
   :header-rows: 1

   * - Figure
     - 1.3
     - 2.2
     - 2.3
   * - setup, hold (ps, worst over modes and corners)
     - +27.0, +3.3
     - +5.7, +3.3
     - +5.1, +3.5
   * - core_clk insertion, skew (ps)
     - 313.2, 56.9
     - 325.9, 56.7
     - 344.3, 69.7
   * - TX skew with OCV, SS / FF (ps)
     - 70.5-75.5 / 38.3-39.7
     - 72.5-74.2 / 41.0-42.5
     - 70.0-76.6 / 41.3-42.8
   * - strobe lag, SS / FF (ps)
     - 41.8-44.7 / 20.2-21.8
     - 43.4-44.8 / 23.8-25.7
     - 40.8-44.8 / 22.8-24.5
   * - ECO stage Vt swaps (TX data, strobe, hold, setup)
     - 320, 2, 6, 0
     - 142, 5, 1, 7
     - 183, 3, 8, 1
   * - hold buffers (count, µm²)
     - 1,529, 151.28
     - 1,273, 125.61
     - 1,799, 133.93
   * - power (mW), IR drop
     - 138.36, 2.42%
     - 156.10, 2.73%
     - 155.33, 2.66%
   * - cells routed, SLVT, utilization of the L
     - 51,569, 5.6%, 55.3%
     - 51,599, 5.7%, 55.3%
     - 51,890, 5.7%, 55.2%

Release 2.3's hold trim at the tree: ``Hold trim: 1113 of 1612 HB4xp67 made smaller (774 HB1xp67, 154 HB3xp67, 185
HB2xp67), 41.49 um2 less``. Its hold classes::

    class                   buffers   area um2  endpoints  shared
    register file inputs        377      25.46        481     158
    fabric inputs              1146      91.17       9001       0
    scan shift                   86       5.50         83       0
    cfg to core                  21       1.44         41       0
    core to core                167      10.18        167       0
    other                         2       0.19          3       0
    total                      1799     133.93

The bench's workload figures are unchanged (TX latency 9, 1032 and 2062 cycles per 1000 beats), and so are its
far-die figures at low limits (5146, 2080, 8244 and 2594 at 8.5 Gb/s; 5500, 2078, 8220 and 2562 at 9.6 Gb/s).

Pictures and pin tables
-----------------------

``make doc/images/layout.png``, ``make layout-9g6`` and ``make layout-s`` on R17's databases gave the README's
pictures. The interface document's pin timing tables are R17's pin_timing.rst of each release; those of releases
1.3 and 2.2 equal R16's.

Release runs
------------

On a clean checkout of the release commit dcd773f reading R17's build (``signoff run signoff/NAME.toml --release``,
4 threads each, side by side)::

    SIGNOFF PASS vireo_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vireo_d2d-9g6: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vireo_d2d-s: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check passed 22 of 22 figures. ``.ci/run`` on a clean checkout of dcd773f with an empty HOME passed
18 of 18 parts in 30 minutes beside the release runs.

ECO 1's equiv tool row, tried again
-----------------------------------

Release 1.2 was rebuilt at commit 72041aa in a checkout of its own (``make eco1-gds``: release 1.1's flow, ECO 1's
gate patch and re-route), beside R17 at a lower priority, and ``signoff run signoff/vireo_d2d_eco1.toml --only
equiv`` (signoff 1.6d, the installed version) ran on it::

    OPEN  equiv        5 of 6 items passed, 272 s
    error registers: 83 of 8371 registers' next states are undecided: u_rx_unpacker.part_high[0], ...

83 registers undecided, the count of R11, R12 and R15, among them the unpacker's partial words, so signoff/pending
keeps the tool row as it is. Only the equiv check ran on this build.

Not made
--------

The comparison of the GDS structures that releases 2.2 and 2.3 share by name was not repeated.
