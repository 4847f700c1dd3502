#!/usr/bin/env bash
# Report on a saved database of a level: report.sh LEVEL STAGE
set -euo pipefail

level=$1
stage=$2
root=$SLC_ROOT
build=$root/build/$level
out=$build/report/$stage
mkdir -p "$out"
rm -f "$out"/*

case $stage in
  place) script=report_place.tcl netlist=place.v ;;
  final) script=report_route.tcl netlist=final.v ;;
  *) echo "report.sh: no report for stage $stage" >&2; exit 2 ;;
esac

SLC_REPORT_DIR=$out \
SLC_REPORT_ODB=$build/$stage.odb \
SLC_REPORT_SPEF=$build/$stage.spef \
SLC_REPORT_SDC=$root/constraints/$level.func.sdc \
make -j1 --no-print-directory -C "$FLOW_HOME" \
  DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$build/orfs" \
  NUM_CORES="$NUM_CORES" \
  DONT_USE_CELLS="$DONT_USE_LAYOUT" \
  RUN_SCRIPT="$root/flow/common/$script" \
  RUN_LOG_NAME_STEM="report_$stage" \
  run > "$out/report.log" 2>&1

test -s "$out/timing.rpt" || { echo "report.sh: no timing report, see $out/report.log" >&2; exit 1; }
"$PYTHON_EXE" "$root/scripts/count_vt.py" "$out/$netlist" | tee "$out/vt.rpt"
head -3 "$out/timing.rpt"
grep -E "^Total|Total overflow|overflow" "$out/report.log" | tail -4 || true
