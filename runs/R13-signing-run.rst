==========================================
R13: signing run of releases 1.1, 1.2, 2.0
==========================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit fddb32e with an empty build, on 15 cores,
from 16:27 to 18:09: 101 minutes. The two chains ran side by side, each with its own log (build/chains):
release 1.1's flow, its checks and then ECO 1's patch, route and checks at 8 threads, and the 9.6 Gb/s grade's flow
and checks at 7 threads. Both GDS were written after 40 and 44 minutes; the grade's sign-off waited for the
recording lock while release 1.1's ran.

Verdicts
--------

::

    SIGNOFF PASS vireo_d2d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN vireo_d2d-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vireo_d2d-9g6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Chain
     - Parts
     - Result
   * - releases 1.1 and 1.2
     - release 1.1's sign-off, targets, scan shift, reset simulation and hold classes with their faults; ECO 1's reset
       simulation, gate patch, plan fault, sign-off, equivalence stand-in with its fault, targets, scan shift and hold
       classes with their faults, changed paths
     - 22 passed, 1 failed: ``make eco1-signoff-run``, which is OPEN on its tool row and not PASS
   * - release 2.0
     - the grade's sign-off, targets, scan shift, reset simulation and hold classes, each with its fault cases
     - 9 passed, 0 failed

So 31 of the 32 parts passed, and the one failure is ECO 1's open equiv item, as in R11.

The summary line that ``make signoff`` printed at the end was wrong: ``9 passed, 1 failed``. The chain runner took
each chain's last log line for its count, and when a chain fails, make's own error line follows the count, so the
first chain counted as one failed part without its 22 passes. The verdicts and exit status were right (the run
failed, as it must with ECO 1 open), and each chain's log holds its true count. The runner now takes the last count
line of each log; on copies of this run's logs it gives ``31 passed, 2 failed`` with a third, missing chain counted as
one failed part, which is how the fault is caught.

Figures
-------

Every recorded figure of release 1.1 and ECO 1 equals R11's (and release 1.1's equals R9's): setup +27.2 ps and
+10.5 ps, hold +3.6 ps and +3.9 ps, power 138.59 and 138.56 mW. ``make eco1-paths`` gave the same 16 lines as R11.
The grade's database equals the working build's of record R12 at every stage: each ORFS stage's odb hash, from
1_synth (fa56acfe) to 6_1_fill (32ab26b2), is the same in both builds, and the final netlists are identical. Its
figures are therefore those of R12: setup +6.8 ps at SS, hold +4.2 ps at FF, power 156.24 mW, IR drop 2.72%, 51,335
standard cells, 1,239 hold buffers (121.07 um2), SLVT 6.2%, and the sign-off's port registers of core_clk within
27.1 ps of their mean at SS and 29.2 ps at FF.

The path classes of this run's final database at SS in func mode, read with sign-off's SS parasitics, are the final
column of record R12's class table. RX deskew limits setup there at +6.8 ps, on the path from the unpacker's
position[1] to slice 0's head_data[51] (16 cells, 51 um), and the unpacker header parse follows at +9.0 ps.

Views of release 2.0
--------------------

``make 9g6-views VIEW_THREADS=2`` and ``make 9g6-views-compare`` on this run's build, in the same checkout after the
run, read every view back and compared the models with the flat block::

    MODEL SS ok 4948 values over 9 port classes, no credit above 1 ps
    MODEL TT ok 4948 values over 9 port classes, no credit above 1 ps
    MODEL FF ok 4948 values over 9 port classes, no credit above 1 ps

Their hand-off SDCs and late models at SS and FF equal those of the working build's views in record R12, line for
line apart from the models' dates.

Release 2.0
-----------

Release 2.0 is commit 8c33f62, which records R13's figures. On a clean checkout of it reading R13's build::

    signoff run signoff/vireo_d2d_9g6.toml --release   SIGNOFF PASS vireo_d2d-9g6: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/vireo_d2d.toml --release       SIGNOFF PASS vireo_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's record check passed with 22 of 22 figures within the record.

Second signing run on the release commit (R14)
----------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of the release commit 8c33f62 with an empty build, from
18:31 to 20:05 (94 minutes), with the fixed chain runner. It gave the same three verdicts, every recorded figure
equal to R13's (runs/signoff.csv unchanged) and the same grade netlist, and its summary now counts both chains::

    chain releases-1: 22 passed, 1 failed
    chain release-2: 9 passed, 0 failed
    31 passed, 1 failed

The one failure is ECO 1's sign-off run, OPEN on its tool row.
