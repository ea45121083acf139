#!/bin/bash
# usage: tests/power/run.sh NETLIST LAYOUT SPEF [OUT]
# LAYOUT is the final .odb, or the final .def, which is read with the kit's LEF.
set -u -o pipefail

fail() {
  echo "FAIL $1"
  echo "operating-point power FAILED"
  exit 1
}

[ $# -ge 3 ] || fail "usage        run.sh NETLIST LAYOUT SPEF [OUT]"
netlist=$(realpath -e "$1") || fail "input        missing netlist $1"
layout=$(realpath -e "$2") || fail "input        missing layout $2"
spef=$(realpath -e "$3") || fail "input        missing parasitics $3"
cd "$(dirname "$0")/../.." || fail "input        no repository above $0"
out=${4:-build/power_point}
frames=${POWER_FRAMES:-4}
seed=${POWER_SEED:-1}
tool=${POWER_TOOL:-openroad}
sdc=${POWER_SDC:-constraints/cpr_func.sdc}
here=tests/power
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

for tool_name in python3 "$tool"; do
  command -v "$tool_name" > /dev/null || fail "tools        $tool_name is not installed"
done
mkdir -p "$out" || fail "output       cannot make $out"

# the kit's own cell and memory models, as in the other netlist simulations
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$memories/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$memories/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$memories/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$memories/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$netlist" "$here/cpr_power_tb.sv")
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "input        missing $file"
done

# simulation, with the nets of the top dumped over the window
printf '%s\n' "+define+FUNCTIONAL" "${files[@]}" "+frames=$frames" "+dump=$out/activity.vcd" > "$out/files.f"
start=$(date +%s)
bash tools/simulate.sh netlist cpr_power_tb "$seed" "$out/files.f" > "$out/simulation.log" 2>&1 \
  || fail "simulation   see $out/simulation.log"
grep "^INFO\|^ERROR" "$out/simulation.log"
grep -q "^POWER RUN PASS" "$out/simulation.log" || fail "simulation   no pass line, see $out/simulation.log"
echo "INFO simulation $(( $(date +%s) - start )) s for $frames frames"

# toggle rate and share of time high of every net, over the dumped window
python3 $here/vcd_activity.py "$out/activity.vcd" "$out/activity.tcl" || fail "activity     see above"

# power
POWER_NETLIST=$netlist POWER_LAYOUT=$layout POWER_SPEF=$spef POWER_SDC=$sdc POWER_ACTIVITY=$out/activity.tcl \
  POWER_OUT=$out/power.txt "$tool" -no_splash -no_init -threads 4 -exit $here/power.tcl > "$out/power.log" 2>&1 \
  || { tail -20 "$out/power.log"; fail "power        see $out/power.log"; }
grep -q "^POWER TOTAL" "$out/power.txt" || fail "power        no total in $out/power.txt"
cat "$out/power.txt"
echo "operating-point power done, report $out/power.txt"
