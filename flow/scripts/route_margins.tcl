# Repair margins at global route
# Slew repair keeps 10% in hand, because extraction after detailed routing read up to 3% more slew than the
# global-route estimate (run R2). Hold keeps the tree's 10 ps. A 15 ps margin here cleared five endpoints that
# extraction showed 3.2 ps short at FF, but cost 2,998 hold buffers (run R4); such endpoints are now repaired by the
# ECO stage on the routed database.
set ::env(SLEW_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 10

# After the tree's repair, hold misses at global route lie within 17 ps of the margin, and one HB4xp67 on each took
# 26.3 um2 for 258 of them. The smallest hold cell, HB1xp67 (13 ps at FF for 0.058 um2), covers most of them alone.
source $::env(FLOW_SCRIPTS)/hold_cells.tcl
use_hold_cells HB1xp67
