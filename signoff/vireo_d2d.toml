# Release 1.3: the 8.5 Gb/s grade on the east-edge outline, with the repaired sources (scripts/grade_sources.sh)
include = ["signoff/vireo_d2d.limits.toml", "signoff/vireo_d2d.common.toml"]
# -D design=... selects a cross-check description
design = "$design"

[vars]
design = "build/8g5/design.json"
results = "build/flow/results/asap7/vireo_d2d/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes of the 8.5 Gb/s grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
