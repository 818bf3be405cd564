#!/bin/bash
# Sources and design description of one release: the repaired sources (eco/repair_sources.sh) with the speed
# grade's clocks and the release's flow configuration.
#
#   scripts/grade_sources.sh OUT GRADE FLOW_CONFIG
#
# OUT/repair/src holds the repaired rtl/ and tb/. OUT/design.json names them with the grade's core_clk, cfg_clk and
# rx_clkN periods; sign-off hands the first clock's period to every bench run (+period_ns), so that the workload's
# activity for power and IR drop is that of the grade. Files are rewritten only when their content changes.
set -euo pipefail
out=$1
grade=$2
flow_config=$3
case $grade in
    8g5) core=0.941177 slow=1.882353 ;;
    9g6) core=0.833333 slow=1.666667 ;;
    *) echo "grade_sources.sh: unknown grade '$grade'"; exit 1 ;;
esac

# Parallel callers (CI's chains) take turns
mkdir -p "$out"
exec 9> "$out/.lock"
flock 9
eco/repair_sources.sh "$out/repair"
eco/design_json.py "$out/repair/src/design.json" "$out/design.json" --rtl "$out/repair/src" --tb "$out/repair/src" \
  --clock core_clk=$core --clock cfg_clk=$slow --clock rx_clk0=$slow --clock rx_clk1=$slow --flow-config "$flow_config"
