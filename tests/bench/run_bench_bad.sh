#!/usr/bin/env bash
# ============================================================================
# run_bench_bad.sh
# Extra bench runs on the top with release 1.1's defects
# ============================================================================

# Each named run must end in the bench's own BENCH FAIL on a copy of rtl/ and
# tb/ with tests/cases/premend_top.patch applied. A run that passes, or that
# cannot be built or run, fails the check, as does a patch that does not
# apply. The run named rows12 is the rows test with the DUT at 12 PE rows.
#
#   tests/bench/run_bench_bad.sh OUT RUN...

set -uo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
cd "$project"

out=${1:?output folder}
shift
patch_file=tests/cases/premend_top.patch

fail() {
  echo "FAIL bench-extra-bad: $*"
  exit 1
}

[ $# -gt 0 ] || fail "no runs named"
[ -s "$patch_file" ] || fail "no $patch_file"

# Planted copy
rm -rf "$out/source"
mkdir -p "$out/source"
cp -r rtl tb "$out/source/"
patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d "$out/source" < "$patch_file" || fail "$patch_file does not apply exactly to rtl/"
diff -rq rtl "$out/source/rtl" > /dev/null && fail "$patch_file changes nothing in rtl/"

status=0
for run in "$@"; do
  if [ "$run" = rows12 ]; then
    BENCH_PE_ROWS=12 BENCH_BUILD=$out/build_rows12 \
      tests/bench/run_bench.sh rows "$out/source" "$out/$run" > "$out/$run.log" 2>&1
  else
    BENCH_BUILD=$out/build tests/bench/run_bench.sh "$run" "$out/source" "$out/$run" > "$out/$run.log" 2>&1
  fi
  if [ ! -s "$out/$run/run.log" ]; then
    echo "FAIL bad input $run: no run, see $out/$run.log"
    status=1
  elif grep -qx "BENCH FAIL" "$out/$run/run.log"; then
    echo "bad input $run: BENCH FAIL, first error: $(grep -m 1 '^ERROR' "$out/$run/run.log")"
  else
    echo "FAIL bad input $run: the run did not fail on the planted defects, see $out/$run/run.log"
    status=1
  fi
done
exit $status
