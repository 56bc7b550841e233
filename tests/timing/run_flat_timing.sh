#!/usr/bin/env bash
# ============================================================================
# run_flat_timing.sh
# Flat timing of the engine across both levels
# ============================================================================

set -uo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
cd "$project"

out=${FLAT_BUILD:-build/flat/run}
threads=${THREADS:-4}
jobs=${FLAT_JOBS:-3}
corners=${FLAT_CORNERS:-"slow fast"}
modes=${FLAT_MODES:-"func shift slices_off"}
skew_limit_ps=${FLAT_SKEW_LIMIT_PS:-100}
session_limit_s=${FLAT_SESSION_LIMIT_S:-3600}
top_signoff=${FLAT_TOP_SIGNOFF:-build/signoff/padang_mme}
slice_signoff=${FLAT_SLICE_SIGNOFF:-build/signoff/mme_slice}
top_netlist=${FLAT_TOP_NETLIST:-$top_signoff/layout/final.v}
slice_netlist=${FLAT_SLICE_NETLIST:-$slice_signoff/layout/final.v}
sdc=${FLAT_SDC:-constraints/padang_mme.sdc}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

declare -A tags=([slow]=SS [fast]=FF)

fail() {
  echo "FAIL flat_timing: $*"
  exit 1
}

command -v sta > /dev/null || fail "no sta on the path"
(( threads <= 4 )) || fail "THREADS=$threads, at most 4 allowed"
(( jobs >= 1 && jobs <= 3 )) || fail "FLAT_JOBS=$jobs, 1 to 3 allowed"
rm -rf "$out"
mkdir -p "$out/liberty"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each corner's parasitics default to sign-off's extraction of that corner;
# FLAT_TOP_SPEF_SLOW and the like name others, FLAT_SLICE_SPEF_SLOW_3 one
# slice instance's own
declare -A top_spef slice_spef
missing=()
for file in "$top_netlist" "$slice_netlist" "$sdc"; do
  [[ -f $file ]] || missing+=("$file")
done
for corner in $corners; do
  tag=${tags[$corner]:-}
  [[ -n $tag ]] || fail "unknown corner '$corner' (slow or fast)"
  upper=${corner^^}
  variable=FLAT_TOP_SPEF_$upper
  top_spef[$corner]=${!variable:-$top_signoff/parasitics/$tag.spef}
  variable=FLAT_SLICE_SPEF_$upper
  slice_spef[$corner]=${!variable:-$slice_signoff/parasitics/$tag.spef}
  [[ -f ${top_spef[$corner]} ]] || missing+=("${top_spef[$corner]}")
  [[ -f ${slice_spef[$corner]} ]] || missing+=("${slice_spef[$corner]}")
  for slice in 0 1 2 3 4 5 6 7; do
    variable=FLAT_SLICE_SPEF_${upper}_$slice
    if [[ -n ${!variable:-} && ! -f ${!variable} ]]; then
      missing+=("${!variable}")
    fi
  done
done
(( ${#missing[@]} == 0 )) || fail "missing input: ${missing[*]}"

echo "flat_timing: top   $top_netlist"
echo "flat_timing: slice $slice_netlist"
for corner in $corners; do
  echo "flat_timing: $corner parasitics ${top_spef[$corner]}, slices ${slice_spef[$corner]}"
done

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The kit's clock gates make their clock arc conditional on ENA or SE. OpenSTA
# then passes no edge through a gate whose SE is held at 1 (shift), and every
# register behind it goes untimed. The run-time copy drops the condition,
# as sign-off does; the other files are read from the kit.
for corner in $corners; do
  tag=${tags[$corner]}
  for flavor in RVT LVT SLVT; do
    for group in AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                 OA_${flavor}_${tag}_nldm_211120.lib.gz SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz; do
      [[ -f $kit/asap7sc7p5t_$group ]] || fail "missing kit file $kit/asap7sc7p5t_$group"
      ln -sf "$kit/asap7sc7p5t_$group" "$out/liberty/"
    done
    sequential=asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    [[ -f $kit/$sequential ]] || fail "missing kit file $kit/$sequential"
    sed '/^ *when : "(ENA) + (!ENA \* SE)";$/d' "$kit/$sequential" > "$out/liberty/$sequential"
    conditions=$(grep -c 'when : "(ENA) + (!ENA \* SE)"' "$kit/$sequential")
    (( conditions > 0 )) || fail "no clock gate condition found in $sequential; the kit has changed"
  done
done

# ----------------------------------------------------------------------------
# Sessions, one a corner and mode
# ----------------------------------------------------------------------------

# Sign-off times one mode a session, and so does this run. OpenSTA 3.1 with
# all three modes in one session gave the shift mode a worst setup slack of
# -3311.5 ps at SS, where its own path report and a session with func and
# shift alone gave +350.6 ps (runs/20); one such session also crashed.
run_session() {
  local corner=$1 mode=$2
  local upper=${corner^^} start slice variable status
  local export_slices=()
  start=$(date +%s)
  for slice in 0 1 2 3 4 5 6 7; do
    variable=FLAT_SLICE_SPEF_${upper}_$slice
    [[ -n ${!variable:-} ]] && export_slices+=("FLAT_SLICE_SPEF_$slice=${!variable}")
  done
  env PROJECT_ROOT="$project" FLAT_CORNER="$corner" FLAT_MODES="$mode" FLAT_SESSION="$corner.$mode" \
      FLAT_OUT="$out" FLAT_TOP_NETLIST="$top_netlist" FLAT_SLICE_NETLIST="$slice_netlist" FLAT_SDC="$sdc" \
      FLAT_TOP_SPEF="${top_spef[$corner]}" FLAT_SLICE_SPEF="${slice_spef[$corner]}" \
      FLAT_LIBERTY="$out/liberty" FLAT_SKEW_LIMIT_PS="$skew_limit_ps" "${export_slices[@]}" \
      timeout "$session_limit_s" sta -no_init -no_splash -threads "$threads" -exit \
      tests/timing/flat_timing.tcl > "$out/$corner.$mode.log" 2>&1
  status=$?
  echo "flat_timing: $corner $mode session ended with status $status after $(( $(date +%s) - start )) s, log $out/$corner.$mode.log"
  (( status == 124 )) && echo "FAIL flat_timing: $corner $mode session timed out after $session_limit_s s" >> "$out/verdicts.txt"
  return 0
}

running=0
for corner in $corners; do
  for mode in $modes; do
    if (( running >= jobs )); then
      wait -n
      running=$(( running - 1 ))
    fi
    run_session "$corner" "$mode" &
    running=$(( running + 1 ))
  done
done
wait

# ----------------------------------------------------------------------------
# Summary and verdict
# ----------------------------------------------------------------------------

python3 - "$out" "$corners" "$modes" "$skew_limit_ps" <<'EOF'
import sys
from pathlib import Path

out, corners, modes, limit = Path(sys.argv[1]), sys.argv[2].split(), sys.argv[3].split(), float(sys.argv[4])
facts, failures = {}, []
verdicts = out / "verdicts.txt"
if verdicts.exists():
    failures += [line.split(": ", 1)[1] for line in verdicts.read_text().splitlines() if line.strip()]

for corner in corners:
    for mode in modes:
        session = f"{corner}.{mode}"
        table = out / f"{session}.tsv"
        if not table.exists():
            failures.append(f"{session}: no results, see {out}/{session}.log")
            continue
        done = False
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "FACT" and len(fields) == 5:
                if fields[1] == "all":
                    facts.setdefault(("all", corner), {})[fields[3]] = fields[4]
                    done = done or (fields[3] == "session" and fields[4] == "done")
                else:
                    facts.setdefault((fields[1], fields[2]), {})[fields[3]] = fields[4]
            elif fields[0] == "FAIL" and len(fields) == 3:
                failures.append(f"{fields[1]} {mode}: {fields[2]}")
            else:
                failures.append(f"{session}: unparsed line '{line}'")
        if not done:
            log = out / f"{session}.log"
            errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")] if log.exists() else []
            stopped = any(failure.startswith(f"{corner} {mode}: ") for failure in failures)
            reason = "stopped after the failures above" if stopped else (errors[-1] if errors else "no error line")
            failures.append(f"{session}: the session did not finish ({reason}), see {log}")

def value(mode, corner, key):
    return facts.get((mode, corner), {}).get(key, "-")

print()
print("Flat timing by mode and corner (ps; skew is the spread of register clock arrivals, limit %.0f ps)" % limit)
columns = ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "edge setup", "edge hold",
           "clk regs", "clk skew", "clk rpt", "reg_clk skew", "reg_clk rpt", "unclocked"]
rows = []
for mode in modes:
    for corner in corners:
        rows.append([mode, corner,
                     value(mode, corner, "setup_wns_ps"), value(mode, corner, "setup_tns_ps"),
                     value(mode, corner, "hold_wns_ps"), value(mode, corner, "hold_tns_ps"),
                     value(mode, corner, "boundary_setup_ps"), value(mode, corner, "boundary_hold_ps"),
                     value(mode, corner, "clk_registers"), value(mode, corner, "clk_spread_ps"),
                     value(mode, corner, "clk_report_setup_skew_ps"), value(mode, corner, "reg_clk_spread_ps"),
                     value(mode, corner, "reg_clk_report_setup_skew_ps"), value(mode, corner, "unclocked_registers")])
widths = [max(len(str(row[i])) for row in rows + [columns]) for i in range(len(columns))]
for row in [columns] + rows:
    print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))

print()
for corner in corners:
    common = facts.get(("all", corner), {})
    print(f"{corner}: {common.get('leaf_cells', '-')} cells, {common.get('registers', '-')} registers "
          f"({common.get('slice_registers', '-')} in slices), {common.get('unannotated_loaded_nets', '-')} loaded nets "
          f"unannotated, {common.get('partially_annotated_nets', '-')} partly")

if failures:
    for failure in failures:
        print(f"FAIL flat_timing {failure}")
    print("FAIL flat_timing")
    sys.exit(1)
print("PASS flat_timing")
EOF
