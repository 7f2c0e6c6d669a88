#!/bin/sh
set -eu
[ $# -eq 1 ] && [ -n "${SIMULATOR:-}" ] || { echo "usage: SIMULATOR=COMMAND $0 OUTPUT_DIR"; exit 2; }

out=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# FILE LIST
{
  echo "+define+FUNCTIONAL"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist; do
    echo "-v $kit/sg13g2_sram/verilog/$model.v"
  done
  python3 -c 'import json; print("\n".join(json.load(open("designs/moco.json"))["files"]))'
  echo tests/four_state_tb.sv
} > "$out/files.f"

# SIMULATION
status=0
$SIMULATOR -f "$out/files.f" --top four_state_tb > "$out/sim.log" 2>&1 || status=$?
grep -E 'FOUR-STATE|ERROR' "$out/sim.log" | head -20
if [ "$status" -ne 0 ] || ! grep -q '^FOUR-STATE PASS' "$out/sim.log"; then
  echo "four-state check failed (exit $status), see $out/sim.log"
  exit 1
fi
