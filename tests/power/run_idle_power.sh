#!/usr/bin/env bash
# ============================================================================
# run_idle_power.sh
# Idle against workload power of the engine
# ============================================================================

set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
cd "$project"

out=${POWER_BUILD:-build/power}
threads=${THREADS:-4}
period_ns=1.0667
scope=padang_mme_power_tb/bench/dut
simulator=$out/sim/padang_mme_power_tb

mkdir -p "$out"

fail() {
  echo "FAIL idle_power: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# Each level's database is named, never guessed: the power script finds its
# clock tree or states that it estimates one, and the check reports which.
[[ -n ${SLICE_DB:-} ]] || fail "SLICE_DB is not set"
[[ -n ${TOP_DB:-} ]]   || fail "TOP_DB is not set"
slice_db=$SLICE_DB
top_db=$TOP_DB
slice_spef=${SLICE_SPEF:-}
top_spef=${TOP_SPEF:-}
for file in "$slice_db" "$top_db" $slice_spef $top_spef; do
  [[ -f $file ]] || fail "no file $file"
done

require=()
if [[ ${POWER_REQUIRE_TREE:-0} == 1 ]]; then
  require=(--require-tree)
fi

# ----------------------------------------------------------------------------
# Netlists and simulation build
# ----------------------------------------------------------------------------

# The bench runs on the netlists of both databases, so that every net has
# simulated activity. The timer's propagation through logic left unsimulated
# overstates the switching of the multipliers and adders about threefold.
netlists=$out/netlists
mkdir -p "$netlists"
slice_netlist=$netlists/mme_slice.v
top_netlist=$netlists/padang_mme.v
for level in slice top; do
  if [[ $level == slice ]]; then
    database=$slice_db
    netlist=$slice_netlist
  else
    database=$top_db
    netlist=$top_netlist
  fi
  if [[ ! -s $netlist || $database -nt $netlist || $(cat "$netlist.source" 2>/dev/null) != "$database" ]]; then
    GATE_DB=$database GATE_NETLIST=$netlist openroad -no_init -no_splash -exit tests/gate/write_netlist.tcl \
      > "$netlist.log" 2>&1 || fail "netlist of $database, see $netlist.log"
    [[ -s $netlist ]] || fail "no netlist written from $database, see $netlist.log"
    echo "$database" > "$netlist.source"
  fi
done

# Models kept when unchanged, so that the simulator is not rebuilt. The file
# names itself in its banner, so the new copy keeps the name.
models=$out/asap7_cells.v
mkdir -p "$out/models"
python3 tests/gate/cell_models.py --out "$out/models/asap7_cells.v" > "$out/cell_models.log" 2>&1 \
  || fail "cell models, see $out/cell_models.log"
if ! cmp -s "$out/models/asap7_cells.v" "$models"; then
  mv "$out/models/asap7_cells.v" "$models"
fi

sources=("$models" "$slice_netlist" "$top_netlist" tb/padang_mme_tb.sv tests/power/padang_mme_power_tb.sv)

stale=0
if [[ ! -x $simulator || $(cat "$out/sim/sources" 2>/dev/null) != "${sources[*]}" ]]; then
  stale=1
else
  for source in "${sources[@]}"; do
    [[ $source -nt $simulator ]] && stale=1
  done
fi
if (( stale )); then
  verilator --binary --timing --trace-saif --trace-underscore -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module padang_mme_power_tb -Mdir "$out/sim" -o padang_mme_power_tb \
    "${sources[@]}" > "$out/sim_build.log" 2>&1 || fail "simulation build, see $out/sim_build.log"
  echo "${sources[*]}" > "$out/sim/sources"
fi

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Plain runs first: each must pass on the netlists, and each gives its window.
# The idle window is the bench's quiet one. The workload's is full load, from
# the second tile's first beat to the last beat, the window that sign-off's
# power check reads from the same FIGURE lines.
figure() {
  awk -v key="$2" '$1 == "FIGURE" && $2 == key { value = $3 } END { if (value == "") exit 1; print value }' "$1"
}

for run in idle workload; do
  "$simulator" +test=$run +period_ns=$period_ns > "$out/$run.log" 2>&1 || true
  grep -q '^BENCH PASS$' "$out/$run.log" || fail "the $run run does not pass on the netlists, see $out/$run.log"
done

idle_from=$(figure "$out/idle.log" idle_from_ns)         || fail "no idle_from_ns in $out/idle.log"
idle_to=$(figure "$out/idle.log" idle_to_ns)             || fail "no idle_to_ns in $out/idle.log"
workload_from=$(figure "$out/workload.log" full_from_ns) || fail "no full_from_ns in $out/workload.log"
workload_to=$(figure "$out/workload.log" full_to_ns)     || fail "no full_to_ns in $out/workload.log"

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

declare -A window_from=([idle]=$idle_from [workload]=$workload_from)
declare -A window_to=([idle]=$idle_to [workload]=$workload_to)

slice_runs=()
top_runs=()
for run in idle workload; do
  "$simulator" +test=$run +period_ns=$period_ns +dump_file="$out/$run.saif" \
    +dump_from_ns="${window_from[$run]}" +dump_to_ns="${window_to[$run]}" > "$out/${run}_dump.log" 2>&1 \
    || fail "the $run dump run stopped, see $out/${run}_dump.log"
  [[ -s $out/$run.saif ]] || fail "no activity in $out/$run.saif"

  for slice in 0 1 2 3 4 5 6 7; do
    python3 tests/power/saif_activity.py --saif "$out/$run.saif" --scope "$scope/u_slice_$slice" \
      --from-ns "${window_from[$run]}" --out "$out/${run}_u_slice_$slice.act"
    slice_runs+=("$run/u_slice_$slice" "$out/${run}_u_slice_$slice.act")
  done

  excludes=()
  for slice in 0 1 2 3 4 5 6 7; do
    excludes+=(--exclude "u_slice_$slice")
  done
  python3 tests/power/saif_activity.py --saif "$out/$run.saif" --scope "$scope" "${excludes[@]}" \
    --from-ns "${window_from[$run]}" --out "$out/${run}_top.act"
  top_runs+=("$run/top" "$out/${run}_top.act")
done

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The top sees each slice through a typical view written from the slice
# database used here. A view of a placed slice would load the slice's clock
# pin with every sink, which the slice's own tree already counts.
slice_stage=$(basename "$slice_db" .odb)
views=$out/views
if [[ ! -f $views/mme_slice_typical.lib || $slice_db -nt $views/mme_slice_typical.lib
      || $(cat "$views/source" 2>/dev/null) != "$slice_db" ]]; then
  rm -rf "$views"
  PROJECT_ROOT=$project STAGE_BUILD=$(dirname "$slice_db") VIEW_SOURCE=$slice_stage STAGE_CORNERS=typical \
    VIEW_FOLDER=$views openroad -no_init -no_splash -exit -threads "$threads" flow/scripts/slice_views.tcl \
    > "$out/slice_view.log" 2>&1 || fail "slice view, see $out/slice_view.log"
  [[ -f $views/mme_slice_typical.lib ]] || fail "no slice view in $views, see $out/slice_view.log"
  echo "$slice_db" > "$views/source"
fi

# Each level is reported even when the other cannot be, and the check fails on
# whatever is missing.
status=0
PROJECT_ROOT=$project POWER_LEVEL=mme_slice POWER_DB=$slice_db POWER_SPEF=$slice_spef POWER_RUNS="${slice_runs[*]}" \
  POWER_OUT=$out/mme_slice.power \
  openroad -no_init -no_splash -exit -threads "$threads" tests/power/idle_power.tcl > "$out/mme_slice.log" 2>&1 \
  || { echo "FAIL idle_power: slice power, see $out/mme_slice.log"; rm -f "$out/mme_slice.power"; status=1; }

PROJECT_ROOT=$project POWER_LEVEL=padang_mme POWER_DB=$top_db POWER_SPEF=$top_spef POWER_RUNS="${top_runs[*]}" \
  POWER_OUT=$out/padang_mme.power SLICE_VIEWS=$views \
  openroad -no_init -no_splash -exit -threads "$threads" tests/power/idle_power.tcl > "$out/padang_mme.log" 2>&1 \
  || { echo "FAIL idle_power: top power, see $out/padang_mme.log"; rm -f "$out/padang_mme.power"; status=1; }

python3 tests/power/check_idle_power.py --slice "$out/mme_slice.power" --top "$out/padang_mme.power" \
  --slice-db "$slice_db" --top-db "$top_db" --limit 0.15 --plan 0.08 "${require[@]}" || status=1
exit $status
