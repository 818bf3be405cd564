====================================================
R16: signing run of releases 1.3, 2.2 and 2.3
====================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 2a0fe63 with an empty build, on 15 cores,
from 09:29 to 11:29: 120 minutes. Three chains ran side by side: release 1.3 (8.5 Gb/s, flow variant base) at 8
threads, release 2.2 (9.6 Gb/s, 9g6) at 7 and release 2.3 (derivative S, s) at 8. All three synthesized to the same
47,743 cells, and all three GDS were written after about 90 minutes.

Release 1.3's chain passed every part. The chains of 2.2 and 2.3 ended after their GDS without a count, because
flow/grade.mk and flow/s.mk still called SIGNOFF_LOOP, which had left the Makefile with ECO 1's parts, so their
sign-off recipes were empty; the run printed ``9 passed, 2 failed``. Commit 87ed88f makes both call PART_LOOP. It was
picked onto 2a0fe63 in the run's checkout, and ``make 9g6-signoff-grade`` and ``make s-signoff-s`` (both with
``SIGNOFF_ARGS=--record``, in two checkouts so that each writes its own runs/signoff.csv) ran the parts on R16's
databases from 11:42 to 12:16. No flow stage reads the two files, so the databases are those that the fixed commit
builds.

Verdicts
--------

::

    SIGNOFF PASS vireo_d2d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vireo_d2d-9g6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vireo_d2d-s: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Release
     - Parts (sign-off, targets, scan shift, reset simulation, hold classes, each with its fault cases)
   * - 1.3
     - 9 passed, 0 failed
   * - 2.2
     - 9 passed, 0 failed
   * - 2.3
     - 7 passed, 2 failed: ``make hold-classes`` (170.59 µm² against the project's bound of 168.6 µm²) and
       ``make hold-classes-fault``, which runs only after the bound check passes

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
     - +5.8, +3.3
   * - core_clk insertion, skew (ps)
     - 313.2, 56.9
     - 325.9, 56.7
     - 346.8, 65.5
   * - TX skew with OCV, SS / FF (ps)
     - 70.5-75.5 / 38.3-39.7
     - 72.5-74.2 / 41.0-42.5
     - 72.2-73.5 / 42.6-45.7
   * - strobe lag, SS / FF (ps)
     - 41.8-44.7 / 20.2-21.8
     - 43.4-44.8 / 23.8-25.7
     - 42.4-43.7 / 24.7-26.9
   * - ECO stage Vt swaps (TX data, strobe, hold, setup)
     - 320, 2, 6, 0
     - 142, 5, 1, 7
     - 506, 10, 0, 2
   * - hold buffers (count, µm²)
     - 1,529, 151.28
     - 1,273, 125.61
     - 1,716, 170.59
   * - power (mW), IR drop
     - 138.36, 2.42%
     - 156.10, 2.73%
     - 155.39, 2.66%
   * - cells routed, SLVT, utilization of the L
     - 51,569, 5.6%, 55.3%
     - 51,599, 5.7%, 55.3%
     - 51,804, 5.8%, 55.4%

The bench's workload figures are unchanged (TX latency 9, 1032 and 2062 cycles per 1000 beats). Its far-die runs at
low limits read 5146, 2080, 8244 and 2594 cycles per 1000 beats at 8.5 Gb/s and 5500, 2078, 8220 and 2562 at
9.6 Gb/s (limit 16 at width 1 and 2, then limit 12), against release 1.2's 4530, 2062, 6754 and 2611 (R11).

Before the ECO stage the TX data bits spread over 9.5 to 17.9 ps late in a slice, and the stage's band step left
4.8 to 7.0 ps (release 1.3) before trimming the strobe. In release 2.3's hold classes the register file inputs take
367 buffers (34.88 µm²) and the fabric inputs 1,074 (109.18 µm²); release 2.1 held 163.03 µm² in all (R15). The
cause of the rise was not analysed.

Views
-----

``make views``, ``make 9g6-views`` and ``make s-views`` on R16's databases (S's renamed to vireo_d2d_s): every view
read back, and the models against the flat block at SS, TT and FF gave ``MODEL ok 4948 values over 9 port classes,
no credit above 1 ps`` for all nine. Fault cases: release 1.3 7 read and 1 compare, release 2.2 7 read and 1
compare, release 2.3 19 read, 3 compare and 7 rename, all caught, and S's rename check passed. The east-edge read
case that truncates the Liberty file was cut at a byte count and failed on release 2.2's file inside a string
("unterminated string constant") instead of with the expected "syntax error"; it now cuts at a line, as S's case
does, and expects the read's failure, and it was run again on releases 1.3 and 2.2.

Other checks
------------

``make repair-cross`` passed in CI's chain on commit 7bdf358 (each repair test failing on ECO 1's RTL after its
marker, every other part passing) and failed, as it must, with ``REPAIR_CROSS_DESIGN=build/8g5/design.json`` (every
repair test passing on the repaired RTL). ``.ci/run`` on a clean checkout of 7bdf358 with an empty HOME passed
18 of 18 parts, at the lowest priority beside this run (56 minutes).

``.ci/run`` on a clean checkout of the release commit a30986e passed 18 of 18 parts again (22.6 minutes beside the
release runs).

Release runs on a clean checkout of a30986e reading R16's build (``signoff run signoff/NAME.toml --release``, 4
threads each, side by side)::

    SIGNOFF PASS vireo_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vireo_d2d-9g6: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vireo_d2d-s: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check passed 22 of 22 figures. The release commit's repair bench differs from 2a0fe63's only in the
dispatch of the four repair tests (one call site each); the runs and their figures are the same.

Not made: the comparison of the GDS structures that releases 2.2 and 2.3 share by name.

The repairs and the RTL before them
-----------------------------------

The four repairs that releases 1.3, 2.2 and 2.3 carry, with what the RTL of every earlier release did in their
place, as the repair tests found it on ECO 1's RTL (``make repair-cross``):

.. list-table::
   :header-rows: 1

   * - Repair
     - Before it
   * - RX stop (rx_unpacker.sv)
     - at a stop the CRC stage's beat moved to the output once that was free, and across a restart an old-session
       beat could reach the new session
   * - Reserve repayment (tx_credit_check.sv)
     - a return in the cycle of a reserve take left the reserve in use, and a data row then passed the limit by one
   * - Return report base (tx_credit_check.sv)
     - the base of the return test was the freed count at the decision, up to 3 rows older than the count that
       the last header sent carried
   * - IDLE row type (rx_unpacker.sv)
     - a type-0 word with a length in the IDLE part of a row counted as a CRC error
