#!/bin/bash
# usage: scripts/revision_sim/run.sh NETLIST REVISION [TEST ...]
set -u -o pipefail

fail() {
  echo "FAIL $1"
  echo "revision simulation FAILED"
  exit 1
}

[ $# -ge 2 ] || fail "usage        run.sh NETLIST REVISION [TEST ...]"
netlist=$1
revision=$2
shift 2
tests=("$@")

[[ $revision =~ ^[0-9A-Fa-f]{1,2}$ ]] || fail "revision     '$revision' is not a byte in hexadecimal"
[ -s "$netlist" ] || fail "input        missing netlist $netlist"
netlist=$(realpath "$netlist")
cd "$(dirname "$0")/../.." || fail "input        no repository above $0"

work=${REVISION_SIM_WORK:-build/revision_sim}
seed=${REVISION_SIM_SEED:-1}
limit=${REVISION_SIM_LIMIT_S:-1800}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# bench files, include folders, tests and core period as sign-off takes them
bench=$(python3 -c '
import json
design = json.load(open("design.json"))
core = [c["period_ns"] for c in design["clocks"] if c["port"] == "core_clk"]
print(design["top"], design["bench"]["top"], core[0])
print(" ".join(design["bench"]["files"]))
print(" ".join(design["bench"]["inc"]))
print(" ".join(arg[6:] for arg in design["bench"]["plusargs"] if arg.startswith("+test=")))') \
  || fail "input        design.json has no bench entry or core_clk period"
read -r design_top top period <<< "$(sed -n 1p <<< "$bench")"
read -r -a bench_files <<< "$(sed -n 2p <<< "$bench")"
read -r -a include_dirs <<< "$(sed -n 3p <<< "$bench")"
[ ${#tests[@]} -gt 0 ] || read -r -a tests <<< "$(sed -n 4p <<< "$bench")"
[ ${#tests[@]} -gt 0 ] || fail "input        design.json names no bench test"

# the kit's own cell and memory models
files=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$netlist" "${bench_files[@]}")
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "input        missing $file"
done
for dir in "${include_dirs[@]}"; do
  [ -d "$dir" ] || fail "input        missing include folder $dir"
done
grep -q "^module $design_top " "$netlist" \
  || fail "input        $netlist holds no module of the top level"

# an input that only the netlist has would float, so every one must be driven by the bench
undriven=$(python3 - "$netlist" "$design_top" "${bench_files[@]}" <<'PY'
import re, sys
netlist, top, benches = sys.argv[1], sys.argv[2], sys.argv[3:]
inputs, inside = [], False
for line in open(netlist):
    if re.match(rf"module\s+{top}\b", line):
        inside = True
    elif inside and re.match(r"\s*(wire|endmodule|sg13g2_|RM_)", line):
        break
    elif inside:
        found = re.match(r"\s*input\s+(\[[^]]*\]\s*)?(\w+)", line)
        if found:
            inputs.append(found.group(2))
connected = set()
for bench in benches:
    for block in re.findall(rf"\b{top}\s+\w+\s*\((.*?)\);", open(bench).read(), re.S):
        connected.update(re.findall(r"\.(\w+)\s*\(", block))
if not inputs or not connected:
    sys.exit(1)
print(" ".join(name for name in inputs if name not in connected))
PY
) || fail "input        inputs of $netlist or the bench's instance of $design_top not found"
[ -z "$undriven" ] || fail "input        inputs not driven by the bench: $undriven"

mkdir -p "$work" || fail "output       cannot make $work"
echo "netlist $netlist, revision $revision, tests ${tests[*]}"

status=0
for test in "${tests[@]}"; do
  log=$work/$test.log
  list=$work/$test.f
  printf '%s\n' "+define+FUNCTIONAL" "${include_dirs[@]/#/+incdir+}" "${files[@]}" \
    "+test=$test" "+period_ns=$period" "+id_revision=$revision" > "$list"

  # the cell models carry X, so an unwritten calibration word would make the first frame unknown;
  # every pixel is calibrated over APB first, which adds about 1 ms of simulated time
  echo "+calibrate_all" >> "$list"

  start=$(date +%s)
  timeout "$limit" bash tools/simulate.sh netlist "$top" "$seed" "$list" > "$log" 2>&1
  exit_code=$?
  seconds=$(( $(date +%s) - start ))

  grep -E "^INFO ID reads|^BENCH FAIL" "$log" | head -20 | sed 's/^/     /'
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ $exit_code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
    echo "PASS $test  ${seconds} s, log $log"
  else
    if [ -z "$last" ]; then
      tail -5 "$log" | sed 's/^/     /'
      last="no verdict in the log"
    fi
    first=$(grep -m1 "^BENCH FAIL" "$log" | sed 's/^BENCH FAIL: //')
    [ -n "$first" ] && last="$last, first at $first"
    [ $exit_code -eq 124 ] && last="$last, stopped after $limit s"
    echo "FAIL $test  exit $exit_code, $last, ${seconds} s, log $log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "revision simulation passed: ID revision $revision, ${#tests[@]} tests"
else
  echo "revision simulation FAILED"
fi
exit $status
