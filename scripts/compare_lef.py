#!/usr/bin/env python3
"""Compare two abstract LEFs of the block: size, pins (order, direction, use, shapes) and
obstructions, and count the antenna lines that differ. Usage: compare_lef.py OLD NEW"""
import sys


def read(path):
    macro = {"size": None, "pins": [], "obstructions": []}
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                macro["size"] = " ".join(words[1:4])
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "antenna": []}
                macro["pins"].append(pin)
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                section = None
                pin = None
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key.startswith("ANTENNA") and section == "pin":
                pin["antenna"].append(" ".join(words))
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                shape = (layer, tuple(float(value) for value in words[1:5]))
                if section == "pin":
                    pin["shapes"].append(shape)
                elif section == "obs":
                    macro["obstructions"].append(shape)
                else:
                    sys.exit(f"{path}:{number}: RECT outside a pin or OBS")
    if macro["size"] is None or not macro["pins"]:
        sys.exit(f"{path}: no SIZE or no PIN")
    return macro


old, new = read(sys.argv[1]), read(sys.argv[2])
differences = 0


def report(text):
    global differences
    differences += 1
    print(text)


if old["size"] != new["size"]:
    report(f"size {old['size']} -> {new['size']}")
old_names = [pin["name"] for pin in old["pins"]]
new_names = [pin["name"] for pin in new["pins"]]
if old_names != new_names:
    report(f"pin list or order differs: {len(old_names)} -> {len(new_names)} pins")
old_pins = {pin["name"]: pin for pin in old["pins"]}
moved = antenna = 0
for pin in new["pins"]:
    before = old_pins.get(pin["name"])
    if before is None:
        continue
    for field in ("direction", "use"):
        if before[field] != pin[field]:
            report(f"pin {pin['name']} {field} {before[field]} -> {pin[field]}")
    if sorted(before["shapes"]) != sorted(pin["shapes"]):
        moved += 1
        report(f"pin {pin['name']} shapes {sorted(before['shapes'])} -> {sorted(pin['shapes'])}")
    if before["antenna"] != pin["antenna"]:
        antenna += 1
if sorted(old["obstructions"]) != sorted(new["obstructions"]):
    report(f"obstructions differ: {len(old['obstructions'])} -> {len(new['obstructions'])} rectangles")
print(f"{len(new_names)} pins; shapes moved on {moved}; antenna figures differ on {antenna} "
      f"(the wiring behind each pin); {differences} differences other than antenna figures")
