#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# One run of the top-level testbench on a chosen RTL, outside sign-off
# ============================================================================

# Sign-off's bench check allows twelve runs of a bench, so the runs beyond
# them (the ones that the Makefile's EXTRA_BENCH lists) stand beside them as
# extra benches, which the coverage and mutant checks run and the bench check
# does not. This script runs one of them on its own, so that CI sees its
# verdict.
#
#   tests/bench/run_bench.sh TEST SOURCE_ROOT OUT
#
# SOURCE_ROOT holds rtl/ and tb/ (the project's root, or a copy with a
# planted fault). The run passes only on the bench's own "BENCH PASS" line
# and a zero exit status; anything else, a missing tool or file included,
# fails. Runs of the same sources can share one compiled bench in the folder
# that BENCH_BUILD names. BENCH_PE_ROWS builds the design with copies of the
# testbench and of the size package (rtl/padang_pkg.v) at that number of PE
# rows, which sign-off's bench may not do.

set -uo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
cd "$project"

test_name=${1:?test name}
source_root=${2:?source root}
out=${3:?output folder}
threads=${THREADS:-4}
build=${BENCH_BUILD:-$out/obj}
rows=${BENCH_PE_ROWS:-}

fail() {
  echo "FAIL bench $test_name: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -s "$source_root/tb/padang_mme_tb.sv" ] || fail "no testbench under $source_root/tb"
[ -d tests/cases ] || fail "no tests/cases"

rm -rf "$out"
mkdir -p "$out" "$build"

# The design's files are the release's list: rtl/ with the patched modules
# taken from the source root where it has them
files=()
for file in rtl/padang_pkg.v $(ls rtl/*.v | grep -v '/padang_pkg.v$'); do
  if [ -f "$source_root/$file" ]; then
    files+=("$source_root/$file")
  else
    files+=("$file")
  fi
done

# Copy of a source with one line set: source, copy, sed expression, the line
# that must then be found, so that a copy cannot silently keep six rows
set_line() {
  sed -e "$3" "$1" > "$2.new"
  grep -q "$4" "$2.new" || fail "no line to set in $1"
  if cmp -s "$2.new" "$2"; then
    rm "$2.new"
  else
    mv "$2.new" "$2"
  fi
}

# Testbench and size package, or their copies at another row count
bench=$source_root/tb/padang_mme_tb.sv
if [ -n "$rows" ]; then
  package=${files[0]}
  [ "${package##*/}" = padang_pkg.v ] || fail "rtl/padang_pkg.v is not the first source"
  set_line "$bench" "$build/padang_mme_tb.sv" "s/^\(  localparam int ROWS *= \)6;/\1$rows;/" \
    "^  localparam int ROWS *= $rows;"
  set_line "$package" "$build/padang_pkg.v" "s/^\(  parameter PE_ROWS *= \)6;/\1$rows;/" \
    "^  parameter PE_ROWS *= $rows;"
  bench=$build/padang_mme_tb.sv
  files[0]=$build/padang_pkg.v

  # A top that holds its own row count, as release 1.1's does in the
  # bad-input check, is set too, whatever its slices take
  for index in "${!files[@]}"; do
    if [ "${files[$index]##*/}" = padang_mme.v ] && grep -q "^  parameter PE_ROWS *= 6$" "${files[$index]}"; then
      set_line "${files[$index]}" "$build/padang_mme.v" "s/^\(  parameter PE_ROWS *= \)6$/\1$rows/" \
        "^  parameter PE_ROWS *= $rows$"
      files[$index]=$build/padang_mme.v
    fi
  done
fi
sources=(sim/kit_cells.v "${files[@]}" "$bench")

# A shared bench is built again when its list of sources differs or one of
# them is newer
simulator=$build/obj/bench
stale=0
if [ ! -x "$simulator" ] || [ "$(cat "$build/sources" 2> /dev/null)" != "${sources[*]}" ]; then
  stale=1
else
  for source in "${sources[@]}"; do
    [ "$source" -nt "$simulator" ] && stale=1
  done
fi

# The C++ is built at -O0: the bench is a few seconds of simulation, and
# one 7.6 MB function of the model took 21 minutes to compile at -O1
if [ $stale -eq 1 ]; then
  rm -rf "$build/obj" "$build/sources"
  verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
    --Mdir "$build/obj" --top-module padang_mme_tb -o bench \
    "${sources[@]}" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "verilate"; }
  make -s -C "$build/obj" -f Vpadang_mme_tb.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 \
    >> "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile"; }
  echo "${sources[*]}" > "$build/sources"
fi

"$simulator" +verilator+seed+1 "+test=$test_name" +period_ns=1.0667 > "$out/run.log" 2>&1
status=$?
grep -E "^(FIGURE|BENCH)|error" "$out/run.log" | head -20
[ $status -eq 0 ] || fail "exit status $status"

# The simulator's own report follows the bench's last line, each of its
# lines starting with a dash
last=$(grep -v -e '^- ' -e '^ *$' "$out/run.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "the bench's last line is not BENCH PASS"
grep -q -e '^BENCH FAIL' -e '%Error' -e 'Assertion failed' "$out/run.log" && fail "a failure in $out/run.log"
echo "PASS bench $test_name"
