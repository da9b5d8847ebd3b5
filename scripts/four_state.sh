#!/usr/bin/env bash
# Four-state reset check
# Runs tb/four_state_tb.sv in Icarus on the RTL, or on a netlist when
# FOUR_STATE_NETLIST names one, and fails unless every control output is known
# after each reset.
set -euo pipefail
cd "$(dirname "$0")/.."

work=${FOUR_STATE_WORK:-build/four_state}
mkdir -p "$work"

# Collect the sources
sources=(sim/fakeram7_256x256.sv sim/fakeram7_2048x39.sv sim/fakeram_256x128.sv)
if [[ -n "${FOUR_STATE_NETLIST:-}" ]]; then
  echo "four_state: netlist $FOUR_STATE_NETLIST"
  cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
  sources+=(rtl/llc_pkg.sv "$FOUR_STATE_NETLIST" "$cells"/*.v)
else
  echo "four_state: RTL of design.json"
  sources+=(sim/ICGx1_ASAP7_75t_R.sv sim/AO22x2_ASAP7_75t_L.sv sim/AO221x2_ASAP7_75t_L.sv)
  mapfile -t rtl < <(echo 'package require json; puts [join [dict get [json::json2dict [read [open design.json]]] files] \n]' | tclsh)
  sources+=("${rtl[@]}")
fi
sources+=(tb/four_state_tb.sv)

# Compile and run
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb "${sources[@]}" 2>&1 \
  | { grep -v 'sorry: constant selects' || true; }
vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"
grep -q '^four_state: PASS' "$work/four_state.log"
