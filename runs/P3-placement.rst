======================================
P3: placement with both corners loaded
======================================

``make place place-report`` on commit 3f39bd5, which resets the RX output beat's control fields and reads the slow
and the fast corner in every stage from the floorplan on. Synthesis took 77 s, the floorplan 70 s and placement
about 9.5 minutes at 4 threads.

Synthesis gave 47,554 cells (9,576 µm² with the macros). The placed design has 48,720 cells without taps and
8,333 scan flops, and SLVT is 5.4% of cells. Functional mode at the slow corner, ideal clocks::

    worst slack (ps): -34.9
    total negative slack (ps): -380.5

As in P2 the negative paths are TX outputs against the ideal strobe. The trial global route used 24.1% of the
routing resources with no overflow (M3 45.2%, M2 36.1%).
