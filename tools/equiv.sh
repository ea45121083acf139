#!/bin/bash
# usage: tools/equiv.sh WORK NETLIST STAGES THREADS WALL_S LIBRARY...
set -u -o pipefail

root=$(pwd)
work=$1
netlist=$2
stages=$3
threads=$4
wall=$5
shift 5
libraries=("$@")

failures=0
report() {
  printf '%s %-12s %s\n' "$1" "$2" "$3"
  if [ "$1" != PASS ]; then
    failures=$((failures + 1))
  fi
}

# inputs
for tool in gatesyn eqcheck python3; do
  if ! command -v $tool > /dev/null; then
    report FAIL tools "$tool is not installed"
    exit 1
  fi
done
if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
  report FAIL netlist "no netlist of the flow (${netlist:-none found})"
  exit 1
fi
if [ ! -s "$stages/hints.lec" ]; then
  report FAIL stages "no synthesis stages at $stages"
  exit 1
fi
for library in "${libraries[@]}"; do
  if [ ! -s "$library" ]; then
    report FAIL libraries "missing $library"
    exit 1
  fi
done
report PASS inputs "netlist $netlist"

top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
clocks=$(python3 -c 'import json; print(", ".join(repr(c["port"]) for c in json.load(open("design.json"))["clocks"]))')

# the checker refuses paths through a link and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
names=()
for library in "${libraries[@]}"; do
  cp "$library" "$work/in/"
  names+=("'in/$(basename "$library")'")
done
lib_list=$(IFS=,; echo "${names[*]}" | sed "s/,/, /g")

# a layout netlist carries the scan chains: shift is held off and the scan outputs, which the
# RTL ties low, are compared in neither design
constants=""
remove=()
if [ "$(basename "$netlist")" = 1_2_yosys.v ]; then
  cp "$netlist" "$work/in/net.v"
  stage=synthesized
else
  python3 - "$netlist" "$work/in/net.v" <<'PY' || { report FAIL netlist "scan_out could not be taken off the netlist copy"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
start = re.search(r"^module\s", text, re.M).start()
end = text.index(");", start)
ports = [port.strip() for port in text[text.index("(", start) + 1:end].split(",")]
if "scan_out" not in ports:
    sys.exit(1)
header = text[start:text.index("(", start) + 1] + ", ".join(port for port in ports if port != "scan_out")
text = text[:start] + header + text[end:]
text, count = re.subn(r"^(\s*)output\s+(\[15:0\]\s*)?scan_out\s*;", r"\1wire \2scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text)
PY
  constants="constants: {scan_en: 0}"
  remove=(--remove-port scan_out)
  stage=layout
fi

# reference from the RTL
lib_args=()
for library in "${libraries[@]}"; do
  lib_args+=(--lib "in/$(basename "$library")")
done
files=()
for file in $rtl; do
  files+=("$root/$file")
done
if (cd "$work" && gatesyn ref --top "$top" "${lib_args[@]}" "${remove[@]}" --threads "$threads" \
    --findings in/findings.txt -o in/ref.v "${files[@]}") > "$work/ref.log" 2>&1; then
  report PASS reference "$top from $(echo $rtl | wc -w) RTL files"
else
  report FAIL reference "see $work/ref.log"
  exit 1
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
hints: ['in/stages']
budget_wall_s: $wall
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF
if [ -n "$constants" ]; then
  echo "$constants" >> "$work/job.yaml"
fi

# only exit 0 is a proof: 1 is a difference, 2 no answer, 3 and above a refusal
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
verdict=$(grep -h "Verdict:" "$work/eqcheck.out" | tail -1 | sed 's/.*Verdict: //')
if [ $status -eq 0 ]; then
  report PASS equivalence "$stage netlist $netlist equals the RTL: $verdict"
else
  report FAIL equivalence "$stage netlist $netlist, exit $status: ${verdict:-see $work/eqcheck.out}"
fi

[ $failures -eq 0 ]
