#!/bin/sh
set -eu
[ $# -eq 2 ] || [ $# -eq 3 ] && [ -n "${GATE_SIMULATOR:-}" ] \
  || { echo "usage: GATE_SIMULATOR=COMMAND $0 OUTPUT_DIR NETLIST [LANE_NETLIST]"; exit 2; }

out=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# CHAINS
python3 scripts/scan_chains.py "$@" > "$out/chains.args"
tr '\n' ' ' < "$out/chains.args"
echo

# FILE LIST
# With a lane netlist the run is of the top, whose lane instances take that netlist.
{
  [ $# -eq 2 ] && echo "+define+SCAN_TOP"
  echo "+define+FUNCTIONAL"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist; do
    echo "-v $kit/sg13g2_sram/verilog/$model.v"
  done
  for netlist in "$@"; do
    echo "$netlist"
  done
  echo tests/scan_shift_tb.sv
  cat "$out/chains.args"
} > "$out/files.f"

# SIMULATION
status=0
$GATE_SIMULATOR -f "$out/files.f" --top scan_shift_tb > "$out/sim.log" 2>&1 || status=$?
grep -E 'SCAN SHIFT|ERROR' "$out/sim.log" | head -12
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/sim.log"; then
  echo "scan shift check failed (exit $status), see $out/sim.log"
  exit 1
fi
