#!/usr/bin/env bash
# ============================================================================
# gds.sh
# Stream a routed level to GDS with KLayout
# ============================================================================

set -euo pipefail

design=$1
database=$2
output=$3
shift 3
extra_lefs=()
extra_gds=()
for view in "$@"; do
  case $view in
    *.lef) extra_lefs+=("$(realpath "$view")") ;;
    *.gds) extra_gds+=("$(realpath "$view")") ;;
    *)     echo "gds: unknown view $view" >&2; exit 1 ;;
  esac
done

platform=$FLOW_HOME/platforms/asap7
work=$(dirname "$output")/gds_$design
mkdir -p "$work"
work=$(realpath "$work")

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# The technology file's LEF paths count from the DEF's folder, so the DEF and
# the .lyt are written side by side; elsewhere the GDS loses its vias.
cat > "$work/write_def.tcl" <<TCL
read_db $(realpath "$database")
write_def $work/$design.def
TCL
openroad -no_init -no_splash -exit -threads 1 "$work/write_def.tcl"

cp "$platform/lef/asap7_tech_1x_201209.lef" "$work/klayout_tech.lef"
lefs=("$work/klayout_tech.lef")
gds=()
for flavor in R L SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds")
done
lefs+=("${extra_lefs[@]}")
gds+=("${extra_gds[@]}")

"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template      "$platform/KLayout/asap7.lyt" \
  --output        "$work/klayout.lyt" \
  --lef-files     "${lefs[@]}" \
  --reference-dir "$work" \
  --map-files

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# Every cell must find its layout: def2stream counts an empty one as an error
# and returns the count.
klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$work/$design.def" \
  -rd in_files="${gds[*]}" \
  -rd seal_file="" \
  -rd out_file="$(realpath -m "$output")" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

test -s "$output"
echo "gds: $output"
