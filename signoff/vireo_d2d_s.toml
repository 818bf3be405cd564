# Release 2.3, derivative S: the south-edge link at 9.6 Gb/s. Release 2.2's design (the repaired sources,
# scripts/grade_sources.sh) implemented again from synthesis on the south-edge outline (flow/config_s.mk).
include = ["signoff/vireo_d2d_s.limits.toml", "signoff/vireo_d2d.common.toml"]
name = "vireo_d2d-s"
design = "build/s/design.json"

[vars]
results = "build/flow-s/results/asap7/vireo_d2d/s"
start = "build/flow-9g6/results/asap7/vireo_d2d/9g6"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Release 2.2's final database is the start for the ports alone: S has the same port list, while its pins, pin
# order and outline differ by design.
[frozen]
start = "$start/6_final.odb"
keep = ["ports"]

# Modes of the 9.6 Gb/s grade
[[mode]]
name = "func"
sdc = ["constraints/func_9g6.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_9g6.sdc"]
