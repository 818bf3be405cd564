#!/usr/bin/env bash
# Scan shift check of a gate netlist: chain trace against the chain file, then a shift simulation in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
testbench=$root/tb/scan/scan_shift_tb.sv
macro_model=$root/sim/fakeregfile_128x64.sv
tracer=$root/scripts/scan_shift_sim.tcl
# The measured latency is searched over this many shifts, which the shift count adds to the longest chain.
window=256

fail() {
  echo "ERROR: $*" >&2
  exit 1
}

for tool in iverilog vvp tclsh flock; do
  command -v $tool > /dev/null || fail "$tool not found"
done
# An older Icarus may come first on the path, and vvp must be the one that goes with iverilog.
iverilog_major=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${iverilog_major:-0}" -ge 13 ] || fail "iverilog $(command -v iverilog) is not version 13 or later"
vvp=$(dirname "$(command -v iverilog)")/vvp
[ -x "$vvp" ] || fail "no vvp next to iverilog"

mode=${1:-}
netlist=${2:-}
chain_file=${3:-}
work=${4:-}
case "$mode" in
  check) [ $# -eq 4 ] || fail "usage: $0 check NETLIST CHAIN_FILE WORK_DIR" ;;
  faults) [ $# -eq 5 ] || fail "usage: $0 faults NETLIST CHAIN_FILE WORK_DIR FAULT_FILE" ;;
  *) fail "usage: $0 check|faults ..." ;;
esac
for file in "$netlist" "$chain_file" "$testbench" "$macro_model" "$tracer" ${5:+"$5"}; do
  [ -f "$file" ] || fail "$file not found"
done
netlist=$(realpath "$netlist")
chain_file=$(realpath "$chain_file")
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# Cell models
# The netlist mixes the L, R and SL flavours, which behave alike, so each flavour gets a copy of the L models
# that scripts/sim_cells.sh makes. They are copied under a lock because that script rebuilds its folder from
# scratch. Physical-only cells get empty modules.
mkdir -p "$root/build/sim"
(
  flock 9
  "$root/scripts/sim_cells.sh" > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; exit 1; }
  mkdir -p "$work/cells"
  for model in "$root"/build/sim/cells/*_LVT_*.v; do
    [ -f "$model" ] || exit 1
    name=$(basename "$model")
    cp "$model" "$work/cells/$name"
    for flavour in R SL; do
      sed "s/_ASAP7_75t_L\b/_ASAP7_75t_$flavour/g" "$model" > "$work/cells/${name/_LVT_/_${flavour}VT_}"
    done
  done
) 9> "$root/build/sim/cells.lock" || fail "no cell models from scripts/sim_cells.sh"
for flavour in L R SL; do
  for cell in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    echo "module ${cell}_ASAP7_75t_$flavour; endmodule"
  done
done > "$work/cells/physical.v"

# One check of one netlist into its own folder; the last line of its log is the verdict
run_check() {
  local netlist=$1 dir=$2
  local status=0 longest shifts
  mkdir -p "$dir"

  tclsh "$tracer" trace "$netlist" "$chain_file" "$dir/expect.txt" > "$dir/trace.log" 2>&1 || status=1
  if [ ! -s "$dir/expect.txt" ]; then
    cat "$dir/trace.log"
    echo "SCAN CHECK FAIL: the chain trace gave no expectations"
    return 1
  fi

  longest=$(awk 'NF != 3 { exit 1 } $2 > m { m = $2 } END { print m }' "$dir/expect.txt") \
    || { echo "SCAN CHECK FAIL: unparsed $dir/expect.txt"; return 1; }
  shifts=$((longest + window))
  if ! iverilog -g2012 -o "$dir/scan_shift.vvp" -s scan_shift_tb \
      -Pscan_shift_tb.CYCLES=$shifts -Pscan_shift_tb.WINDOW=$window \
      "$testbench" "$macro_model" "$work"/cells/*.v "$netlist" > "$dir/compile.log" 2>&1; then
    tail -20 "$dir/compile.log"
    echo "SCAN CHECK FAIL: the netlist did not compile"
    return 1
  fi

  "$vvp" -n "$dir/scan_shift.vvp" +expect="$dir/expect.txt" > "$dir/shift.log" 2>&1 || status=1
  [ "$(grep -c '^trace chain .* PASS' "$dir/trace.log")" -eq "$(wc -l < "$dir/expect.txt")" ] || status=1
  [ "$(grep -c '^shift chain .* PASS' "$dir/shift.log")" -eq "$(wc -l < "$dir/expect.txt")" ] || status=1
  grep -q '^SCAN SHIFT PASS' "$dir/shift.log" || status=1

  cat "$dir/trace.log"
  grep -v '^\$finish\|: \$finish called' "$dir/shift.log"
  if [ $status -eq 0 ]; then
    echo "SCAN CHECK PASS"
  else
    echo "SCAN CHECK FAIL"
  fi
  return $status
}

if [ "$mode" = check ]; then
  start=$(date +%s)
  status=0
  run_check "$netlist" "$work/check" || status=1
  echo "scan check of $netlist took $(( $(date +%s) - start )) s"
  exit $status
fi

# Faults: each one breaks a copy of the netlist, and the check must then fail on the chain that the fault names.
fault_file=$(realpath "$5")
jobs=${SCAN_JOBS:-2}
count=0
pids=()
while IFS='|' read -r edit description; do
  edit=$(echo $edit)
  case "$edit" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  dir=$work/fault$count
  mkdir -p "$dir"
  echo "$edit" > "$dir/edit.txt"
  (
    tclsh "$tracer" fault "$netlist" "$chain_file" "$edit" "$dir/netlist.v" > "$dir/fault.log" 2>&1 \
      || { cat "$dir/fault.log"; exit 2; }
    cmp -s "$netlist" "$dir/netlist.v" && { echo "the fault left the netlist unchanged"; exit 2; }
    run_check "$dir/netlist.v" "$dir/check"
  ) > "$dir/run.log" 2>&1 &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
done < "$fault_file"
[ $count -gt 0 ] || fail "no fault in $fault_file"
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

status=0
for index in $(seq 1 $count); do
  dir=$work/fault$index
  edit=$(cat "$dir/edit.txt")
  chain=$(echo "$edit" | awk '{ print $2 }')
  verdict=$(tail -1 "$dir/run.log")
  shift_line=$(grep "^shift chain *$chain " "$dir/run.log" || true)
  trace_line=$(grep "^trace chain *$chain " "$dir/run.log" || true)
  failed_chains=$(grep -c '^shift chain .* FAIL$' "$dir/run.log" || true)
  if [ "$verdict" != "SCAN CHECK FAIL" ]; then
    echo "fault $index ($edit): the check did not fail on a chain"
    tail -5 "$dir/run.log"
    status=1
  elif [[ "$shift_line" != *FAIL ]] || [[ "$trace_line" != *FAIL* ]]; then
    echo "fault $index ($edit): chain $chain did not fail in both the trace and the shift"
    status=1
  else
    echo "fault $index ($edit): caught, $failed_chains chain(s) fail in the shift"
    echo "  $trace_line"
    echo "  $shift_line"
  fi
done
[ $status -eq 0 ] && echo "scan-sim-fault: $count faults caught"
exit $status
