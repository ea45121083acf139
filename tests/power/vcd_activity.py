#!/usr/bin/env python3
"""Toggle rate and share of time high of every net of the top scope of a VCD, as Tcl for the power run."""
import re
import sys

SCALE = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: vcd_activity.py VCD TCL")
    vcd, tcl = sys.argv[1:]

    # bit names of every code in the design's own scope, dut below the bench
    bits = {}
    unit = None
    scopes = []
    with open(vcd) as source:
        for line in source:
            line = line.strip()
            if line.startswith("$timescale"):
                while "$end" not in line:
                    line += " " + next(source).strip()
                number, name = re.search(r"(\d+)\s*(\w+)", line[len("$timescale"):]).groups()
                unit = int(number) * SCALE[name]
            elif line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var") and len(scopes) == 2 and scopes[1] == "dut":
                words = line.split()
                if words[1] not in ("wire", "reg", "logic"):
                    continue
                width, code, name = int(words[2]), words[3], words[4]
                found = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                if width == 1:
                    names = [name + (words[5] if len(words) > 6 else "")]
                elif found:
                    high, low = int(found.group(1)), int(found.group(2))
                    step = -1 if high >= low else 1
                    names = [f"{name}[{index}]" for index in range(high, low + step, step)]
                else:
                    sys.exit(f"{vcd}: cannot read the range of '{line.strip()}'")
                bits.setdefault(code, []).append(names)
            elif line.startswith("$enddefinitions"):
                break
        if unit is None or not bits:
            sys.exit(f"{vcd}: no timescale or no net of the design")

        # value changes; a vector's value is right-aligned, and a short one is filled with zeros
        value, toggles, high_time, since = {}, {}, {}, {}
        time = first = None

        def change(key, bit):
            if key in value:
                if value[key] != bit:
                    toggles[key] += 1
                    if value[key]:
                        high_time[key] += time - since[key]
                    since[key] = time
            else:
                toggles[key], high_time[key], since[key] = 0, 0, time
            value[key] = bit

        for line in source:
            if line[0] == "#":
                time = int(line[1:])
                first = time if first is None else first
            elif line[0] in "01xz":
                code = line[1:].strip()
                if code in bits:
                    change((code, 0), line[0] == "1")
            elif line[0] == "b":
                digits, code = line[1:].split()
                if code in bits:
                    width = len(bits[code][0])
                    digits = digits.rjust(width, "0")
                    for index in range(width):
                        change((code, index), digits[index] == "1")
    if time is None or time <= first:
        sys.exit(f"{vcd}: no time span")
    window = (time - first) * unit

    written = 0
    with open(tcl, "w") as target:
        for (code, index), bit in value.items():
            on = high_time[(code, index)] + (time - since[(code, index)] if bit else 0)
            rate = toggles[(code, index)] / window
            for names in bits[code]:
                name = re.sub(r'([\[\]$\\"])', r"\\\1", names[index].lstrip("\\"))
                target.write(f'set "::power::activity({name})" {{{rate:.6g} {on * unit / window:.6g}}}\n')
                written += 1
    print(f"INFO {written} nets over {window * 1e6:.3f} us from {vcd}")


if __name__ == "__main__":
    main()
