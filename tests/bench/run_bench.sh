#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# One run of the top-level testbench on a chosen RTL, outside sign-off
# ============================================================================

# Sign-off's bench check allows twelve runs of a bench, so the runs beyond
# them (the non-finite flag's and the others that the Makefile's EXTRA_BENCH
# lists) stand beside them as extra benches, which the coverage and mutant
# checks run and the bench check does not. This script runs one of them on
# its own, so that CI sees its verdict.
#
#   tests/bench/run_bench.sh TEST SOURCE_ROOT OUT
#
# SOURCE_ROOT holds rtl/ and tb/ (the project's root, or a copy with a
# planted fault). The run passes only on the bench's own "BENCH PASS" line
# and a zero exit status; anything else, a missing tool or file included,
# fails.

set -uo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
cd "$project"

test_name=${1:?test name}
source_root=${2:?source root}
out=${3:?output folder}
threads=${THREADS:-4}

fail() {
  echo "FAIL bench $test_name: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -s "$source_root/tb/padang_mme_tb.sv" ] || fail "no testbench under $source_root/tb"
[ -d tests/cases ] || fail "no tests/cases"

# The design's files are the release's list: rtl/ with the patched modules
# taken from the source root where it has them
files=()
for file in rtl/*.v; do
  if [ -f "$source_root/$file" ]; then
    files+=("$source_root/$file")
  else
    files+=("$file")
  fi
done

rm -rf "$out"
mkdir -p "$out"
# The C++ is built at -O0: the bench is a few seconds of simulation, and
# one 7.6 MB function of the model took 21 minutes to compile at -O1
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
  --Mdir "$out/obj" --top-module padang_mme_tb -o bench \
  sim/kit_cells.v "${files[@]}" "$source_root/tb/padang_mme_tb.sv" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "verilate"; }
make -s -C "$out/obj" -f Vpadang_mme_tb.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 \
  >> "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile"; }

"$out/obj/bench" +verilator+seed+1 "+test=$test_name" +period_ns=1.0667 > "$out/run.log" 2>&1
status=$?
grep -E "^(FIGURE|BENCH)|error" "$out/run.log" | head -20
[ $status -eq 0 ] || fail "exit status $status"
grep -qx "BENCH PASS" "$out/run.log" || fail "no BENCH PASS line"
echo "PASS bench $test_name"
