#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
# RESET_DESIGN names another design description, such as a patched copy's, whose files count from the root.
design=${RESET_DESIGN:-design.json}
testbench=$root/tb/reset/reset_tb.sv
macro_model=$root/sim/fakeregfile_128x64.sv

fail() {
  echo "ERROR: $*" >&2
  exit 1
}

for tool in yosys iverilog vvp python3 flock; do
  command -v $tool > /dev/null || fail "$tool not found"
done
# An older Icarus may come first on the path, and vvp must be the one that goes with iverilog.
iverilog_major=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${iverilog_major:-0}" -ge 13 ] || fail "iverilog $(command -v iverilog) is not version 13 or later"
vvp=$(dirname "$(command -v iverilog)")/vvp
[ -x "$vvp" ] || fail "no vvp next to iverilog"

mode=${1:-}
work=${2:-}
case "$mode" in
  check) [ $# -eq 2 ] || fail "usage: $0 check WORK_DIR" ;;
  faults) [ $# -eq 3 ] || fail "usage: $0 faults WORK_DIR FAULT_FILE" ;;
  *) fail "usage: $0 check|faults ..." ;;
esac
for file in "$root/$design" "$testbench" "$macro_model" ${3:+"$3"}; do
  [ -f "$file" ] || fail "$file not found"
done
start=$(date +%s%N)
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# Kit cell models, copied under a lock because sim_cells.sh rebuilds its folder from scratch
mkdir -p "$root/build/sim"
(
  flock 9
  "$root/scripts/sim_cells.sh" > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; exit 1; }
  mkdir -p "$work/cells"
  cp "$root"/build/sim/cells/*.v "$work/cells/"
) 9> "$root/build/sim/cells.lock" || fail "scripts/sim_cells.sh failed"

# Kit cells and the macro are port-only modules for Yosys, and Icarus takes their models.
for cell in $(cd "$root" && grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") | sort -u); do
  awk -v cell="$cell" '
    $1 == "module" && $2 == cell { found = 1 }
    found && ($1 == "module" || $1 == "output" || $1 == "input") { print }
    found && $1 == "endmodule" { print; exit }
  ' "$work"/cells/*.v
done > "$work/stubs.v"
awk '{ print } /^\);/ { print "endmodule"; exit }' "$macro_model" >> "$work/stubs.v"
[ "$(grep -c '^endmodule' "$work/stubs.v")" -ge 2 ] || fail "no port-only modules made"

# Yosys (read_slang, no techmap) writes the RTL as behavioral Verilog, as Icarus rejects its packed-array parameters.
# Memories become registers and case muxes become ?: trees, because Icarus takes a write enable, an address
# or a case select at X as false, which would hide an unknown that the gates show.
files=$(cd "$root" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ -n "$files" ] || fail "$design lists no files"
(cd "$root" && yosys -q -l "$work/yosys.log" -p "
  read_slang --empty-blackboxes --top vireo_d2d $files $work/stubs.v
  hierarchy -check -top vireo_d2d
  chformal -remove
  memory_collect
  memory_map
  pmuxtree
  opt_clean
  write_verilog -noattr $work/elaborated.v
") > /dev/null 2>&1 || { tail -20 "$work/yosys.log"; fail "Yosys did not elaborate the RTL"; }
if grep -q '^ *\(initial\|assert\|\$\)' "$work/elaborated.v"; then
  fail "the elaborated Verilog holds an initial block or a system task"
fi

# One simulation of one elaborated copy; the last line of its log is the verdict
run_check() {
  local design=$1 dir=$2
  mkdir -p "$dir"
  if ! iverilog -g2012 -o "$dir/reset.vvp" -s reset_tb "$testbench" "$design" "$macro_model" \
      "$work"/cells/*.v > "$dir/compile.log" 2>&1; then
    tail -20 "$dir/compile.log"
    echo "RESET CHECK FAIL: the elaborated design did not compile"
    return 1
  fi
  if "$vvp" -n "$dir/reset.vvp" > "$dir/reset.log" 2>&1 && grep -q '^RESET PASS' "$dir/reset.log"; then
    grep '^RESET' "$dir/reset.log"
    echo "RESET CHECK PASS"
    return 0
  fi
  grep '^RESET' "$dir/reset.log" || tail -5 "$dir/reset.log"
  echo "RESET CHECK FAIL"
  return 1
}

if [ "$mode" = check ]; then
  status=0
  run_check "$work/elaborated.v" "$work/check" || status=1
  echo "reset check took $(( ($(date +%s%N) - start) / 1000000 )) ms"
  exit $status
fi

# Faults: each one removes the reset of one register in a copy of the elaborated design, and the output
# that it names must then be unknown.
count=0
status=0
while IFS='|' read -r register output description; do
  register=$(echo $register)
  output=$(echo $output)
  case "$register" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  dir=$work/fault$count
  mkdir -p "$dir"

  # The register's D net is a mux whose reset side is a constant; the fault keeps only the other side.
  pattern=$(printf '%s' "$register" | sed 's/[][\.*^$/]/\\&/g')
  net=$(sed -n "s/^ *\\\\$pattern *<= \\(_[0-9]*_\\);\$/\\1/p" "$work/elaborated.v")
  if [ -z "$net" ] || [ "$(echo "$net" | wc -l)" -ne 1 ]; then
    echo "fault $count ($register): no single register of that name"
    status=1
    continue
  fi
  sed "s/^\\( *assign $net = \\)[^?]*? \\(.*\\) : [0-9]*'h[0-9a-fx]*;\$/\\1\\2;/" "$work/elaborated.v" > "$dir/elaborated.v"
  if [ "$(diff "$work/elaborated.v" "$dir/elaborated.v" | grep -c '^>')" -ne 1 ]; then
    echo "fault $count ($register): the reset mux of $net was not found"
    status=1
    continue
  fi

  run_check "$dir/elaborated.v" "$dir/check" > "$dir/run.log" 2>&1 || true
  if [ "$(tail -1 "$dir/run.log")" != "RESET CHECK FAIL" ] || ! grep -q "^RESET unknown $output " "$dir/run.log"; then
    echo "fault $count ($register): $output did not become unknown"
    status=1
    continue
  fi
  echo "fault $count ($register): caught"
  echo "  $(grep "^RESET unknown $output " "$dir/run.log")"
done < "$3"
[ $count -gt 0 ] || fail "no fault in $3"
[ $status -eq 0 ] && echo "reset-sim-fault: $count faults caught"
exit $status
