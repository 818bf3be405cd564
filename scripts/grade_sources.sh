#!/bin/bash
# Sources and design description of the 9.6 Gb/s grade (release 2.0): release 1.2's function, ECO 1's patched copy of
# the sources (eco/eco1_sources.sh), with the grade's clocks. Derivative S (release 2.1) takes the same sources by the
# same rule, under its own flow configuration.
#
#   scripts/grade_sources.sh OUT [FLOW_CONFIG]
#
# OUT/eco1/src holds the patched rtl/ and tb/. OUT/design.json names them, with core_clk at 833.333 ps and cfg_clk
# and rx_clkN at 1666.667 ps; sign-off hands the first clock's period to every bench run (+period_ns=0.833333), so
# that the workload's activity for power and IR drop is that of 1.2 GHz. Files are rewritten only when their content
# changes.
set -euo pipefail
out=$1
flow_config=${2:-flow/config_9g6.mk}
# Parallel callers (CI's chains) take turns
mkdir -p "$out"
exec 9> "$out/.lock"
flock 9
eco/eco1_sources.sh "$out/eco1"
eco/design_json.py "$out/eco1/src/design.json" "$out/design.json" --rtl "$out/eco1/src" --tb "$out/eco1/src" \
  --clock core_clk=0.833333 --clock cfg_clk=1.666667 --clock rx_clk0=1.666667 --clock rx_clk1=1.666667 \
  --flow-config "$flow_config"
