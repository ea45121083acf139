#!/bin/bash
# usage: scripts/four_state/run.sh [rtl | NETLIST]
set -u -o pipefail

design=${1:-rtl}
work=${FOUR_STATE_WORK:-build/four_state}
seed=${FOUR_STATE_SEED:-1}
here=$(dirname "$0")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL $1"
  echo "four-state simulation FAILED"
  exit 1
}

# the kit's own cell and memory models, which carry X as the silicon would
files=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
if [ "$design" = rtl ]; then
  kind=rtl
  files+=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
else
  kind=netlist
  files+=("$design")
fi
files+=("$here/four_state_tb.sv")
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "input        missing $file"
done

mkdir -p "$work"
printf '%s\n' "+define+FUNCTIONAL" "${files[@]}" > "$work/files.f"
bash tools/simulate.sh $kind four_state_tb "$seed" "$work/files.f" > "$work/simulation.log" 2>&1
status=$?

grep -E "^(FAIL|INFO)" "$work/simulation.log" | grep -v "^INFO word" | head -30
if [ $status -eq 0 ] && grep -q "^FOUR STATE PASS" "$work/simulation.log"; then
  echo "PASS four-state  $design, log $work/simulation.log"
  echo "four-state simulation passed"
else
  tail -5 "$work/simulation.log"
  fail "four-state  $design, exit $status, log $work/simulation.log"
fi
