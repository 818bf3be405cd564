# ECO 1 (release 1.2): return threshold 4 and ID revision 1, patched into release 1.1's routed database
include = ["signoff/vireo_d2d.limits.toml", "signoff/vireo_d2d.common.toml"]
name = "vireo_d2d-eco1"
# The patched copy of the sources (eco/eco1_sources.sh); -D design=... selects a cross-check description
design = "$design"

[vars]
design = "build/eco1/design.json"
synth = "build/eco1/synth/results/asap7/vireo_d2d/base"
results = "build/flow/results/asap7/vireo_d2d/eco1"
start = "build/flow/results/asap7/vireo_d2d/base"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Release 1.1's routed database is the start: the patch adds cells and rewires pins, and moves nothing else.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Modes of the 8.5 Gb/s grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
