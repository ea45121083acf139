#!/bin/bash
# usage: scripts/scan_shift/run.sh [NETLIST [CHAIN_LIST]]
set -u -o pipefail

results=build/flow/results/ihp-sg13g2/cpr/base
netlist=${1:-$results/6_final.v}
chains=${2:-$results/scan_chains.txt}
work=${SCAN_SHIFT_WORK:-build/scan_shift}
seed=${SCAN_SHIFT_SEED:-1}
here=$(dirname "$0")

fail() {
  echo "FAIL $1"
  echo "scan shift FAILED"
  exit 1
}

for file in "$netlist" "$chains"; do
  [ -s "$file" ] || fail "input        missing $file"
done
for tool in yosys python3; do
  command -v $tool > /dev/null || fail "tools        $tool is not installed"
done
mkdir -p "$work"

# cell models from the typical Liberty; the clock gate has no function there and comes from its
# own model, the memories stay empty because they are held off in shift
libraries=$FLOW_HOME/platforms/ihp-sg13g2/lib
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
yosys -q -p "read_liberty -ignore_miss_func $libraries/sg13g2_stdcell_typ_1p20V_25C.lib;
  write_verilog -noattr $work/cells.v; design -reset;
  read_liberty -lib $memories/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib;
  read_liberty -lib $memories/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib;
  write_verilog -noattr -blackboxes $work/memories.v" > "$work/cells.log" 2>&1 \
  || fail "cells        models from Liberty failed, see $work/cells.log"
if grep -q "^module sg13g2_slgcp_1" "$work/cells.v"; then
  fail "cells        the Liberty now models sg13g2_slgcp_1 itself"
fi

# testbench
python3 "$here/make_testbench.py" --chains "$chains" --netlist "$netlist" --seed "$seed" \
  --testbench "$work/scan_shift_tb.sv" --map "$work/positions.txt" || fail "testbench    not generated"

printf '%s\n' "$work/cells.v" "$work/memories.v" "$here/sg13g2_slgcp_1.v" "$netlist" \
  "$work/scan_shift_tb.sv" > "$work/files.f"
bash tools/simulate.sh netlist scan_shift_tb "$seed" "$work/files.f" > "$work/simulation.log" 2>&1
status=$?

# results, with each differing bit named by its flip-flop
python3 - "$work/simulation.log" "$work/positions.txt" <<'PY'
import sys
names = {}
for line in open(sys.argv[2]):
    chain, cycle, name = line.split()
    names[(chain, cycle)] = name
for line in open(sys.argv[1]):
    words = line.split()
    if words[:1] == ["MISMATCH"]:
        print(f"     chain {words[1]} pattern {words[3]} {names.get((words[1], words[2]), '?')}: "
              f"expected {words[5]}, unloaded {words[7]}")
    elif words[:1] in (["PASS"], ["FAIL"]):
        print(line.rstrip())
PY

if [ $status -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$work/simulation.log" && ! grep -q "^FAIL" "$work/simulation.log"; then
  echo "PASS simulation  $netlist, log $work/simulation.log"
  echo "scan shift passed"
else
  tail -5 "$work/simulation.log"
  fail "simulation  exit $status, log $work/simulation.log"
fi
