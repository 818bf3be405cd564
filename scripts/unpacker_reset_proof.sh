#!/usr/bin/env bash
# Induction proof that the unpacker's frame flag needs no reset, and its fault cases
set -euo pipefail

# UNPACKER_SOURCES names a copy of the sources (rtl/ and design.json), such as the repaired one
root=$(cd "$(dirname "$0")/.." && pwd)
harness=$root/formal/unpacker_reset_equiv.sv
sources=$(cd "${UNPACKER_SOURCES:-$root}" && pwd)
rtl=$sources/rtl
macro_model=$root/sim/fakeregfile_128x64.sv

fail() {
  echo "ERROR: $*" >&2
  exit 1
}

for tool in yosys sby yosys-smtbmc yices-smt2 python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
cell_libs="$lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
cell_libs="$cell_libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"

mode=${1:-}
work=${2:-}
case "$mode" in
  check) [ $# -eq 2 ] || fail "usage: $0 check WORK_DIR" ;;
  faults) [ $# -eq 3 ] || fail "usage: $0 faults WORK_DIR FAULT_FILE" ;;
  *) fail "usage: $0 check|faults ..." ;;
esac
for file in "$harness" "$sources/design.json" "$macro_model" $cell_libs "$rtl/vireo_d2d_pkg.sv" "$rtl/link_control.sv" \
    "$rtl/rx_unpacker.sv" "$rtl/vireo_d2d.sv" ${3:+"$3"}; do
  [ -f "$file" ] || fail "$file not found"
done
start=$(date +%s%N)
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# The proof holds for the chip only if the top feeds the unpacker's link_active, reset and clock from
# link_control, as the harness does. Kit cells are read from Liberty as black boxes.
check_wiring() {
  local top_file=$1 dir=$2
  local files
  mkdir -p "$dir"
  files=$(cd "$sources" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  files=$(echo "$files" | sed "s|rtl/vireo_d2d\.sv|$top_file|")
  (cd "$sources" && yosys -q -l "$dir/wiring.log" -p "
    read_liberty -lib $cell_libs
    read_slang --top vireo_d2d $files $macro_model
    select -module vireo_d2d
    opt_clean
    write_json -selected $dir/top.json
  ") > /dev/null 2>&1 || { tail -5 "$dir/wiring.log"; echo "the top did not elaborate"; return 1; }
  python3 -c '
import json
import sys

nets = json.load(open(sys.argv[1]))["modules"]["vireo_d2d"]["netnames"]
status = 0
for unpacker, control in [("link_active", "link_active"), ("core_rst_sync_n", "reset_n"), ("core_clk", "clock")]:
    left = nets.get("u_rx_unpacker." + unpacker, {}).get("bits")
    right = nets.get("u_link_control." + control, {}).get("bits")
    if left is None or left != right:
        print(f"u_rx_unpacker.{unpacker} is not u_link_control.{control}")
        status = 1
sys.exit(status)
' "$dir/top.json"
}

# A copy of the unpacker in which one register takes its next value during reset as well. That is the
# sign-off's lost-reset mutant, whose reset AND is stuck at 1.
make_copy() {
  local register=$1 copy=$2
  local constant="[0-9]+'[bdh][0-9a-fA-F]+"
  grep -qE "^ +logic +(\[[^]]*\] +)?${register}_next;\$" "$rtl/rx_unpacker.sv" || return 1
  [ "$(grep -cE "^ +$register <= $constant;\$" "$rtl/rx_unpacker.sv")" -eq 1 ] || return 1
  sed -E \
    -e "s/^module rx_unpacker\$/module rx_unpacker_mutant/" \
    -e "s/^( +)$register <= $constant;\$/\\1$register <= ${register}_next;/" \
    "$rtl/rx_unpacker.sv" > "$copy"
  [ "$(diff "$rtl/rx_unpacker.sv" "$copy" | grep -c '^>')" -eq 2 ]
}

# One sby task on one copy. Prints PASS, FAIL or whatever else sby reported.
run_proof() {
  local copy=$1 dir=$2 task=$3
  local sources="vireo_d2d_pkg.sv link_control.sv rx_unpacker.sv rx_unpacker_mutant.sv unpacker_reset_equiv.sv"
  mkdir -p "$dir"
  cat > "$dir/unpacker_reset_equiv.sby" << EOF
[tasks]
prove
outputs

[options]
prove: mode prove
prove: depth 2
outputs: mode bmc
outputs: depth 12

[engines]
smtbmc yices

[script]
prove: read_slang --top unpacker_reset_equiv $sources
outputs: read_slang -D OUTPUTS_ONLY --top unpacker_reset_equiv $sources
prep -top unpacker_reset_equiv

[files]
$rtl/vireo_d2d_pkg.sv
$rtl/link_control.sv
$rtl/rx_unpacker.sv
rx_unpacker_mutant.sv $copy
$harness
EOF
  (cd "$dir" && sby -f unpacker_reset_equiv.sby "$task" > "sby_$task.log" 2>&1) || true
  local status
  status=$(head -1 "$dir/unpacker_reset_equiv_$task/status" 2>/dev/null || echo "no status")
  case "$status" in
    PASS*) echo PASS ;;
    FAIL*) echo FAIL ;;
    *) echo "$status" ;;
  esac
}

if [ "$mode" = check ]; then
  check_wiring rtl/vireo_d2d.sv "$work/wiring" || fail "the top does not wire rx_unpacker as the harness does"
  make_copy in_frame "$work/rx_unpacker_mutant.sv" || fail "the reset of in_frame was not found in rx_unpacker"
  result=$(run_proof "$work/rx_unpacker_mutant.sv" "$work" prove)
  grep -E 'summary: (engine_0|successful|failed)' "$work/sby_prove.log" || tail -5 "$work/sby_prove.log"
  echo "unpacker reset proof took $(( ($(date +%s%N) - start) / 1000000 )) ms"
  if [ "$result" != PASS ]; then
    echo "UNPACKER RESET PROOF FAIL: in_frame without its reset ($result)"
    exit 1
  fi
  echo "UNPACKER RESET PROOF PASS: in_frame without its reset changes no output of rx_unpacker"
  exit 0
fi

count=0
status=0

# Wiring fault: the unpacker takes LINK_ENABLE straight from the register, which no core reset clears
count=$((count + 1))
dir=$work/fault$count
mkdir -p "$dir"
awk '/^ *rx_unpacker u_rx_unpacker/ { inside = 1 }
     inside && /\.link_active/ { sub(/\(link_active\)/, "(cfg_link_enable)") }
     /^ *\);/ { inside = 0 }
     { print }' "$rtl/vireo_d2d.sv" > "$dir/vireo_d2d.sv"
if [ "$(diff "$rtl/vireo_d2d.sv" "$dir/vireo_d2d.sv" | grep -c '^>')" -ne 1 ]; then
  echo "fault $count (wiring): the unpacker's link_active connection was not found"
  status=1
elif check_wiring "$dir/vireo_d2d.sv" "$dir/wiring" > "$dir/wiring.txt" 2>&1 \
    || ! grep -q '^u_rx_unpacker.link_active is not' "$dir/wiring.txt"; then
  echo "fault $count (wiring): not caught"
  status=1
else
  echo "fault $count (wiring): caught"
  echo "  $(tail -1 "$dir/wiring.txt")"
fi

# Register faults: each removes the reset of a register that the outputs do see. The output comparison alone
# must fail within its depth, so that the copy really differs, and the proof must fail as well.
while IFS='|' read -r register description; do
  register=$(echo $register)
  case "$register" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  dir=$work/fault$count
  mkdir -p "$dir"
  if ! make_copy "$register" "$dir/rx_unpacker_mutant.sv"; then
    echo "fault $count ($register): the reset of that register was not found"
    status=1
    continue
  fi

  outputs=$(run_proof "$dir/rx_unpacker_mutant.sv" "$dir" outputs)
  proof=$(run_proof "$dir/rx_unpacker_mutant.sv" "$dir" prove)
  if [ "$outputs" != FAIL ] || [ "$proof" != FAIL ]; then
    echo "fault $count ($register): not caught (outputs $outputs, proof $proof)"
    status=1
    continue
  fi
  echo "fault $count ($register): caught"
  grep -m1 'failed assertion' "$dir/sby_outputs.log" | sed 's/.*summary: */  /'
  grep -m1 'failed assertion' "$dir/sby_prove.log" | sed 's/.*summary: */  /'
done < "$3"
[ $count -gt 1 ] || fail "no fault in $3"
echo "fault cases took $(( ($(date +%s%N) - start) / 1000000 )) ms"
[ $status -eq 0 ] && echo "unpacker-proof-fault: $count faults caught"
exit $status
