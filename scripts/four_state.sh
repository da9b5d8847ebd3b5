#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail
cd "$(dirname "$0")/.."

work=${FOUR_STATE_WORK:-build/four_state}

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

# Check the tools
for tool in iverilog vvp tclsh; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# Collect the sources
sources=(sim/fakeram7_256x256.sv sim/fakeram7_2048x39.sv sim/fakeram_256x128.sv)
if [[ -n "${FOUR_STATE_NETLIST:-}" ]]; then
  echo "four_state: netlist $FOUR_STATE_NETLIST"
  [[ -s $FOUR_STATE_NETLIST ]] || fail "cannot read $FOUR_STATE_NETLIST"
  scripts/cell_models.sh "$work" || fail "cannot build the cell models"
  sources+=(rtl/llc_pkg.sv "$FOUR_STATE_NETLIST" "$work"/cells_{R,L,SL}.v)
  expected='sorry: ifnone with an edge-sensitive path'
else
  echo "four_state: RTL of design.json"
  sources+=(sim/ICGx1_ASAP7_75t_R.sv sim/AO22x2_ASAP7_75t_L.sv sim/AO221x2_ASAP7_75t_L.sv)
  mapfile -t rtl < <(echo 'package require json; puts [join [dict get [json::json2dict [read [open design.json]]] files] \n]' | tclsh)
  sources+=("${rtl[@]}")
  expected='sorry: constant selects'
fi
sources+=(tb/four_state_tb.sv)
for file in "${sources[@]}"; do
  [[ -s $file ]] || fail "cannot read $file"
done

# Compile
echo "four_state: compiling ${#sources[@]} files"
compiled=0
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb "${sources[@]}" > "$work/compile.log" 2>&1 || compiled=$?
grep -v -e "$expected" "$work/compile.log" || true
(( compiled == 0 )) || fail "compile errors, see $work/compile.log"

# Simulate
start=$(date +%s)
simulated=0
timeout "${FOUR_STATE_TIMEOUT:-3600}" vvp -n "$work/four_state.vvp" | tee "$work/four_state.log" || simulated=$?
echo "four_state: simulation took $(( $(date +%s) - start )) s"
(( simulated == 0 )) || fail "simulation stopped with status $simulated"
grep -q '^four_state: PASS' "$work/four_state.log" || fail "see $work/four_state.log"
