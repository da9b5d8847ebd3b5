#!/usr/bin/env bash
# Cell models for netlist simulation
set -uo pipefail

work=$1
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell

fail() {
  echo "cell_models: FAIL $*"
  exit 1
}

# Check the kit's models
combinational=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v)
sequential=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "${combinational[@]}" "$sequential" "$kit"/empty.v; do
  [[ -s $file ]] || fail "cannot read $file"
done
mkdir -p "$work" || fail "cannot create $work"

# Build the R models
# Flop and latch outputs get 20 ps, so that a flop that sits more gates deep
# in the clock tree than its predecessor can never take the predecessor's new
# bit in a zero-delay race.
cat "${combinational[@]}" "$kit"/empty.v > "$work/cells_R.v" || fail "cannot write $work/cells_R.v"
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.02) (\2, \3);/' \
  "$sequential" >> "$work/cells_R.v" || fail "cannot write $work/cells_R.v"
delayed=$(grep -c 'buf #(0.02)' "$work/cells_R.v")
(( delayed > 0 )) || fail "no flop output found in the kit's sequential models"

# Rename for the L and SL flavors
# The kit has Verilog for the R flavor only. The copies leave out the shared
# primitives, which the R models already define.
for flavor in L SL; do
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" \
    "$work/cells_R.v" > "$work/cells_$flavor.v" || fail "cannot write $work/cells_$flavor.v"
done
echo "cell_models: R, L and SL models from $kit, 20 ps on the outputs of $delayed flop and latch models"
