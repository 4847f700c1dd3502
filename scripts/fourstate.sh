#!/bin/bash
# Four-state reset check of slc_top: no ready, valid or done output may be X or Z once reset has released.
# With --broken it runs on a copy of the RTL that lacks one reset, and must then fail.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
liberty="${FLOW_HOME:-}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
[ -f "$cells" ] || fail "no ASAP7 cell models at $cells"
[ -f "$liberty" ] || fail "no ASAP7 Liberty at $liberty"

work=$(mktemp -d "${TMPDIR:-/tmp}/fourstate.XXXXXX")
trap 'rm -rf "$work"' EXIT
# SLC_DESIGN names another design description, such as revision B's
design=${SLC_DESIGN:-design.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || fail "$design has no file list"

# Broken copy: CTRL.enable loses its reset, so the client ports stay unknown
if [ "${1:-}" = "--broken" ]; then
  mkdir "$work/rtl"
  cp $files "$work/rtl/"
  sed -i '0,/^ *enable <= 1.b0;/{/^ *enable <= 1.b0;/d}' "$work/rtl/slc_config.sv"
  config=$(printf "%s\n" $files | grep '/slc_config.sv$')
  cmp -s "$config" "$work/rtl/slc_config.sv" && fail "the reset of enable was not found in $config"
  files=$(for file in $files; do echo "$work/rtl/$(basename "$file")"; done | tr "\n" " ")
elif [ -n "${1:-}" ]; then
  fail "unknown option $1"
fi

# Icarus cannot index the RTL's multi-dimensional packed arrays, so Yosys
# elaborates the RTL first (processes only, no optimization) and Icarus
# simulates that netlist with the macro and clock-gate models.
yosys -q -l "$work/yosys.log" -p "
  read_verilog -lib $(ls tb/models/*.v | tr '\n' ' ')
  read_liberty -lib $liberty
  read_slang $files --top slc_top
  hierarchy -top slc_top
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $work/slc_top.v" > /dev/null 2>&1 || { tail -20 "$work/yosys.log"; fail "yosys could not elaborate slc_top"; }

iverilog -g2012 -o "$work/sim" -s slc_fourstate_tb "$work/slc_top.v" tb/models/*.v "$cells" tb/slc_fourstate_tb.v \
  > "$work/iverilog.log" 2>&1 || { grep -v ifnone "$work/iverilog.log" | head -20; fail "iverilog could not build the bench"; }
timeout 300 vvp -n "$work/sim" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
[ "$(grep -v '\$finish called' "$work/run.log" | tail -1)" = "FOURSTATE PASS" ] || fail "see the lines above"
