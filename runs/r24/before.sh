#!/bin/bash
# The layout rule measures on the layouts that the flow of commit b0e61e0
# (before the M6 via and M3 pad mends) makes from a build's routed databases.
# Every stage before the final one has the same inputs at b0e61e0 and at the
# commit of run r24, so the routed databases of r24 (5_eco.odb) are the ones
# that b0e61e0 routes; b0e61e0 differs in its final stage, and in the ECO
# levels, which start from the base's final database.
#
# In a tree of commit b0e61e0 it runs, with that commit's scripts and the
# stage commands of its make files:
#   saa_bank, saa_front, saa   the final stage on the build's 5_eco.odb
#   saa_bank_eco, saa_eco      the ECO stages (patch and routing, repair,
#                              shift repair) on the base's final database
#                              made here, with the build's netlist patch,
#                              then the final stage
# The tops merge the partitions' GDS made here and read the build's
# partition views (LEF and Liberty), which differ from b0e61e0's in the
# supply metal that the mends change. Then it runs this commit's
# scripts/layout_rules.py on each final GDS.
#
# usage: runs/r24/before.sh BUILD OUT LEVEL...
#   levels in the order saa_bank saa_front saa saa_bank_eco saa_eco; each
#   needs those before it that it reads
# Not part of the build or of CI; run r24 ran it once (runs/r24_layout_rules.rst).
set -euo pipefail
build=$(realpath "$1")
out=$(realpath -m "$2")
shift 2
repo=$(pwd)
# the sign-off's SDC helpers, found as flow/pnr.mk finds them
signoff_sdc=$(realpath "$(dirname "$(realpath "$(command -v signoff)")")/../sdc.tcl")
tree=$out/tree
if [ ! -d "$tree" ]; then
  mkdir -p "$tree"
  git archive b0e61e0 | tar -x -C "$tree"
fi
stage() { # DIR NAME SCRIPT THREADS ENV...
  local dir=$1 name=$2 script=$3 threads=$4
  shift 4
  echo "$dir: $name"
  (cd "$tree" && env SIGNOFF_SDC_TCL="$signoff_sdc" PARTITION_VIEWS=views FLOW_THREADS="$threads" "$@" \
     openroad -no_init -exit -threads "$threads" "flow/common/$script.tcl" > "$out/$dir.$name.log" 2>&1) ||
    { echo "before.sh: $dir $name failed (log $out/$dir.$name.log)" >&2; exit 1; }
}
for dir in "$@"; do
  case $dir in
    saa_bank | saa_front) level=$dir; sdc=constraints/$dir/func.sdc; shift_sdc=; threads=4; base= ;;
    saa) level=saa; sdc=flow/saa/flow_func.sdc; threads=8; base= ;;
    saa_bank_eco) level=saa_bank; sdc=constraints/saa_bank/func.sdc; shift_sdc=constraints/saa_bank/shift.sdc; threads=4; base=saa_bank ;;
    saa_eco) level=saa; sdc=flow/saa/flow_func.sdc; shift_sdc=flow/saa/flow_shift.sdc; threads=8; base=saa ;;
    *) echo "before.sh: unknown level $dir" >&2; exit 1 ;;
  esac
  extra=()
  [ "$dir" = saa_eco ] && extra=(PARTITION_BUILD_saa_bank=build/saa_bank_eco)
  mkdir -p "$tree/build/$dir"
  if [ "$level" = saa ]; then
    for partition in saa_front saa_bank; do
      pdir=$partition
      [ "$dir" = saa_eco ] && [ "$partition" = saa_bank ] && pdir=saa_bank_eco
      test -s "$tree/build/$pdir/6_final.gds" || { echo "before.sh: run $pdir first" >&2; exit 1; }
      rm -rf "$tree/build/$pdir/views"
      cp -r "$build/$pdir/views" "$tree/build/$pdir/views"
    done
  fi
  env=(LEVEL=$level BUILD_DIR=build/$dir NETLIST=build/$dir/synth/netlist.v SDC=$sdc "${extra[@]}")
  if [ -z "$base" ]; then
    cp "$build/$dir/5_eco.odb" "$tree/build/$dir/5_eco.odb"
    [ -f "$build/$dir/scan_chains.txt" ] && cp "$build/$dir/scan_chains.txt" "$tree/build/$dir/"
  else
    test -s "$tree/build/$base/6_final.odb" || { echo "before.sh: run $base first" >&2; exit 1; }
    cp "$build/$dir/netlist_patch.tcl" "$tree/build/$dir/netlist_patch.tcl"
    env+=(ECO_BASE=build/$base ECO_PATCH=build/$dir/netlist_patch.tcl)
    stage "$dir" 5_route eco_patch "$threads" "${env[@]}"
    stage "$dir" 5_eco eco "$threads" "${env[@]}"
    stage "$dir" 5_eco_shift eco_shift "$threads" "${env[@]}" SDC=$shift_sdc
  fi
  stage "$dir" 6_final finish 4 "${env[@]}"
  klayout -b -r "$repo/scripts/layout_rules.py" -rd gds="$tree/build/$dir/6_final.gds" -rd top=$level \
    -rd report="$out/$dir.rpt" > "$out/$dir.log" 2>&1 || true
  echo "$dir: $(tail -1 "$out/$dir.rpt" 2>/dev/null || echo 'no report')"
done
