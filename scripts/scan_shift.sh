#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-${SCAN_NETLIST:-build/llc_tile/final.v}}
chains=${2:-${SCAN_CHAINS:-build/llc_tile/scan_chains.tsv}}
work=${SCAN_SHIFT_WORK:-build/scan_shift}

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# Check the inputs and tools
for file in "$netlist" "$chains"; do
  [[ -s $file ]] || fail "cannot read $file"
done
for tool in iverilog vvp tclsh; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"
echo "scan_shift: netlist $netlist"
echo "scan_shift: chain table $chains"

# Build the cell models
scripts/cell_models.sh "$work" || fail "cannot build the cell models"

# Check the chains in the netlist and write the testbench taps
tclsh tb/scan_shift_chains.tcl "$netlist" "$chains" "$work/scan_chains.svh" | tee "$work/chains.log"
structure=${PIPESTATUS[0]}
(( structure <= 1 )) || fail "cannot read the chain table"

# Compile
echo "scan_shift: compiling"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  rtl/llc_pkg.sv tb/scan_shift_tb.sv "$netlist" \
  sim/scan_shift_macros.sv \
  "$work"/cells_{R,L,SL}.v > "$work/compile.log" 2>&1
compiled=$?
grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'timescale' "$work/compile.log" || true
(( compiled == 0 )) || fail "compile errors, see $work/compile.log"

# Shift
start=$(date +%s)
timeout "${SCAN_SHIFT_TIMEOUT:-1200}" vvp -n "$work/scan_shift.vvp" | tee "$work/scan_shift.log"
simulated=${PIPESTATUS[0]}
echo "scan_shift: simulation took $(( $(date +%s) - start )) s"
(( simulated == 0 )) || fail "simulation stopped with status $simulated"

# Verdict
reasons=()
if (( structure != 0 )); then
  reasons+=("$(grep -o '[0-9]* mismatches$' "$work/chains.log" | tail -1) between netlist and table")
fi
if ! grep -q '^scan_shift: shift passed' "$work/scan_shift.log"; then
  reasons+=("$(sed -n 's/^scan_shift: shift failed, //p' "$work/scan_shift.log" | grep . || echo 'shift did not finish')")
fi
if (( ${#reasons[@]} )); then
  fail "$(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g')"
fi
echo "scan_shift: PASS"
