#!/usr/bin/env bash
# ============================================================================
# run_gate.sh
# Four-state reset and isolation runs on the netlists
# ============================================================================

set -uo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
cd "$project"

modes=${1:-all}
fault=${2:-}
out=${GATE_BUILD:-build/gate}
slice_netlist=${SLICE_NETLIST:-build/signoff/mme_slice/layout/final.v}
top_netlist=${TOP_NETLIST:-build/signoff/padang_mme/layout/final.v}
case_name=${GATE_CASE:-short}
time_limit=${GATE_TIME_LIMIT:-7200}

fail() {
  echo "FAIL gate: $*"
  exit 1
}

case "$modes" in
  all)       modes="x_reset isolation" ;;
  x_reset)   ;;
  isolation) ;;
  *)         fail "unknown mode '$modes' (x_reset, isolation or all)" ;;
esac

case "$fault" in
  "")          plusargs="" ;;
  break_reset) plusargs="+break_reset" ;;
  break_clamp) plusargs="+break_clamp" ;;
  *)           fail "unknown fault '$fault' (break_reset or break_clamp)" ;;
esac

for tool in python3 iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$slice_netlist" "$top_netlist"; do
  [ -s "$file" ] || fail "netlist $file not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# ----------------------------------------------------------------------------
# Cell models, lists and the simulator
# ----------------------------------------------------------------------------

sim="$out/sim${fault:+_$fault}"
mkdir -p "$sim"

python3 tests/gate/cell_models.py --out "$sim/asap7_cells.v" || fail "cell models"

python3 tests/gate/gate_lists.py --models "$sim/asap7_cells.v" --top "$top_netlist" \
  --slice "$slice_netlist" --out "$sim/gate_lists.vh" || fail "gate lists"

echo "netlists: $slice_netlist $top_netlist"
start=$(date +%s)
iverilog -g2012 -o "$sim/gate_tb.vvp" -I "$sim" -s gate_tb \
  "$sim/asap7_cells.v" "$slice_netlist" "$top_netlist" tests/gate/gate_tb.v \
  > "$sim/compile.log" 2>&1 || { tail -20 "$sim/compile.log"; fail "compile"; }
echo "FIGURE compile_seconds $(( $(date +%s) - start ))"

# ----------------------------------------------------------------------------
# Runs, side by side
# ----------------------------------------------------------------------------

for mode in $modes; do
  (
    start=$(date +%s)
    timeout "$time_limit" vvp -n "$sim/gate_tb.vvp" +mode="$mode" +case="$case_name" ${GATE_ID:+"+id=$GATE_ID"} $plusargs > "$sim/$mode.log" 2>&1
    echo $? > "$sim/$mode.code"
    echo $(( $(date +%s) - start )) > "$sim/$mode.seconds"
  ) &
done
wait

status=0
for mode in $modes; do
  log="$sim/$mode.log"
  code=$(cat "$sim/$mode.code" 2>/dev/null || echo 1)
  echo "---- $mode (log $log)"
  grep -E "^(ERROR|  |case|cycle|fault|FIGURE|further|unknown)" "$log" | head -60
  echo "FIGURE ${mode}_seconds $(cat "$sim/$mode.seconds" 2>/dev/null)"
  if [ "$code" = 124 ]; then
    echo "FAIL gate $mode: time-out after $time_limit s"
    status=1
  elif [ "$code" = 0 ] && grep -q "^PASS gate $mode\$" "$log" && ! grep -q '^ERROR' "$log"; then
    echo "PASS gate $mode"
  else
    grep -E '^FAIL' "$log" || echo "FAIL gate $mode: no verdict (exit $code)"
    status=1
  fi
done

exit $status
