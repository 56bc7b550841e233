#!/usr/bin/env bash
# ============================================================================
# run_scan_shift.sh
# Shift patterns through every scan chain of both levels
# ============================================================================

set -uo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
cd "$project"

slice_netlist=${SLICE_NETLIST:-build/signoff/mme_slice/layout/final.v}
top_netlist=${TOP_NETLIST:-build/signoff/padang_mme/layout/final.v}
cell_models=${CELL_MODELS:-build/gate/asap7_cells.v}
out=${SCAN_BUILD:-build/scan}
levels=${SCAN_LEVELS:-mme_slice padang_mme}
threads=${THREADS:-4}
seed=${SCAN_SEED:-1}

passed=0
failed=0

# One line per chain, or one for a level that cannot run
fail_level() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

verdict() {
  if (( failed == 0 && passed > 0 )); then
    echo "PASS: $passed passed, $failed failed"
    exit 0
  fi
  echo "FAIL: $passed passed, $failed failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

for tool in python3 verilator; do
  if ! command -v $tool > /dev/null; then
    fail_level scan_shift "$tool not found"
    verdict
  fi
done

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

run_level() {
  local level=$1
  local work=$out/$level
  local chains netlists
  mkdir -p "$work"

  case $level in
    mme_slice)
      chains=2
      netlists=("$slice_netlist")
      ;;
    padang_mme)
      chains=17
      netlists=("$top_netlist" "$slice_netlist")
      ;;
    *)
      fail_level "$level" "unknown level"
      return
      ;;
  esac

  local file
  for file in "$cell_models" "${netlists[@]}"; do
    if [[ ! -s $file ]]; then
      fail_level "$level" "$file not found"
      return
    fi
  done

  # Chain table from the netlist
  local netlist_arguments=()
  for file in "${netlists[@]}"; do
    netlist_arguments+=(--netlist "$file")
  done
  if ! python3 tests/scan/trace_chains.py --top "$level" "${netlist_arguments[@]}" --cells "$cell_models" \
      --chains "$chains" --out "$work/chains.txt" --flops "$work/chain_flops.txt" > "$work/trace.log" 2>&1; then
    fail_level "$level" "chains do not trace: $(tail -n 1 "$work/trace.log")"
    return
  fi

  # Simulation build, redone when the list of inputs or any of them changes
  local sources=(tests/scan/scan_shift.vlt "$cell_models" "${netlists[@]}" tests/scan/scan_shift_checker.sv
                 "tests/scan/${level}_scan_tb.sv")
  local simulator=$work/sim/${level}_scan_tb
  local stamp
  stamp=$(stat -L -c '%n %s %Y' "${sources[@]}" | sha256sum | cut -d ' ' -f 1)
  if [[ ! -x $simulator || $(cat "$work/sim/inputs.stamp" 2> /dev/null) != "$stamp" ]]; then
    rm -rf "$work/sim"
    if ! verilator --binary --timing -j "$threads" --threads 1 -O3 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --top-module "${level}_scan_tb" -Mdir "$work/sim" -o "${level}_scan_tb" \
        "${sources[@]}" > "$work/build.log" 2>&1; then
      fail_level "$level" "simulation build failed, see $work/build.log"
      return
    fi
    echo "$stamp" > "$work/sim/inputs.stamp"
  fi

  # Shift
  if ! timeout 3600 "$simulator" +chains="$work/chains.txt" +seed="$seed" > "$work/shift.log" 2>&1; then
    fail_level "$level" "simulation stopped, see $work/shift.log"
    return
  fi

  local rows
  rows=$(grep -c '^\(PASS\|FAIL\) chain ' "$work/shift.log")
  if (( rows != chains )); then
    grep '^FAIL' "$work/shift.log" | sed "s/^FAIL /FAIL $level: /"
    fail_level "$level" "$rows of $chains chains reported, see $work/shift.log"
    return
  fi

  local line
  while IFS= read -r line; do
    echo "${line/ chain / $level }"
    if [[ $line == PASS* ]]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done < <(grep '^\(PASS\|FAIL\) chain ' "$work/shift.log")

  grep '^\(FAIL\|NOTE\) ' "$work/shift.log" | grep -v '^FAIL chain ' | sed "s/^/  /"
  if ! grep -q '^SCAN BENCH PASS$' "$work/shift.log"; then
    if ! grep -q '^FAIL chain ' "$work/shift.log"; then
      fail_level "$level" "bench did not pass, see $work/shift.log"
    fi
  fi
}

for level in $levels; do
  run_level "$level"
done
verdict
