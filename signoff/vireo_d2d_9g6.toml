# Release 2.2: the 9.6 Gb/s grade, core_clk at 1.2 GHz, with the repaired sources (scripts/grade_sources.sh), on the
# east-edge outline, macro places and pins of release 1.3.
include = ["signoff/vireo_d2d_9g6.limits.toml", "signoff/vireo_d2d.common.toml"]
name = "vireo_d2d-9g6"
design = "build/9g6/design.json"

[vars]
results = "build/flow-9g6/results/asap7/vireo_d2d/9g6"
start = "build/flow/results/asap7/vireo_d2d/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Release 1.3's final database is the start: the grade drops into the same place, with the same ports, pin shapes,
# pin order and outline.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes of the 9.6 Gb/s grade
[[mode]]
name = "func"
sdc = ["constraints/func_9g6.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_9g6.sdc"]
