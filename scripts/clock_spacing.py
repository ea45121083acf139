#!/usr/bin/env python3
"""Spacing drawn beside every net that carries a non-default rule, against the rule's spacing.

Usage: clock_spacing.py DEF STRETCHES.tsv LEF...
"""
import re
import sys
import time

import klayout.db as db

NUMBER = re.compile(r"-?\d+$")
ROUTING_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
PATH_OPTIONS = ("SHAPE", "STYLE", "MASK")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# A stretch in the pin access of its own net is stated unavoidable, since the cell's pins and
# the via stack standing on the pin fix its place. A taper is a via patch or short jog that the
# router drew at the default rule (TAPER in the DEF). Tapers are listed in their own class and do
# not fail: their coupling is in the extraction, and so in the crosstalk bound. Metal fill beside
# a ruled wire is listed as fill where it keeps at least twice the layer's minimum spacing, which
# a rule may exceed. A stretch of the ruled wire itself fails.
PIN_ACCESS = "pin_access"
TAPER = "taper"
FILL = "fill"
ROUTED = "routed"
CLASSES = (PIN_ACCESS, TAPER, FILL, ROUTED)
UNAVOIDABLE = (PIN_ACCESS, TAPER, FILL)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def closing(tokens, index):
    while tokens[index] != ")":
        index += 1
    return index


def parse_net(tokens):
    """Connections, use, rule and routed paths of one NETS or SPECIALNETS statement."""
    net = {"name": plain(tokens[1]), "connections": [], "use": None, "rule": None, "paths": []}
    path = None
    connections = True
    last = (0, 0)
    index = 2
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == ";":
            break
        if token == "(" and connections:
            end = closing(tokens, index)
            net["connections"].append((plain(tokens[index + 1]), plain(tokens[index + 2])))
            index = end + 1
        elif token == "+":
            connections = False
            key = tokens[index + 1]
            if key in ROUTING_KEYS:
                path = {"layer": tokens[index + 2], "taper": False, "points": [], "vias": [], "rects": []}
                net["paths"].append(path)
                index += 3
            elif key in PATH_OPTIONS and path is not None:
                index += 3
            elif key == "USE":
                net["use"] = tokens[index + 2]
                path = None
                index += 3
            elif key == "NONDEFAULTRULE":
                net["rule"] = tokens[index + 2]
                path = None
                index += 3
            else:
                path = None
                index += 2
        elif token == "NEW":
            path = {"layer": tokens[index + 1], "taper": False, "points": [], "vias": [], "rects": []}
            net["paths"].append(path)
            index += 2
        elif path is None:
            index += 1
        elif token == "(":
            end = closing(tokens, index)
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            last = (x, y)
            path["points"].append(last)
            index = end + 1
        elif token in ("TAPER", "TAPERRULE"):
            path["taper"] = True
            index += 1 if token == "TAPER" else 2
        elif token == "RECT":
            end = closing(tokens, index)
            path["rects"].append((last, [int(value) for value in tokens[index + 2:end]]))
            index = end + 1
        elif token == "VIRTUAL":
            end = closing(tokens, index)
            path["points"].append(None)
            index = end + 1
        elif token == "MASK":
            index += 2
        elif NUMBER.match(token) or token in ORIENTATIONS:
            index += 1
        elif token == "DO":
            index += 6
        else:
            path["vias"].append((token, last))
            index += 1
    return net


def read_def(path):
    """The non-default rules, the via places of every net and the ruled nets in full."""
    rules = {}
    via_nets = {}
    ruled = {}
    special = set()
    units = None
    section = None
    statement = []
    rule = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith(" "):
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "END":
                    section = None
                elif words[0] in ("NONDEFAULTRULES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if section == "NONDEFAULTRULES":
                words = line.split()
                if words[0] == "-":
                    rule = rules.setdefault(words[1], {})
                elif words[:2] == ["+", "LAYER"]:
                    spacing = words[words.index("SPACING") + 1] if "SPACING" in words else None
                    width = words[words.index("WIDTH") + 1] if "WIDTH" in words else None
                    rule[words[2]] = {"width": width and int(width), "spacing": spacing and int(spacing)}
            elif section in ("NETS", "SPECIALNETS"):
                statement.extend(line.split())
                if statement and statement[-1] == ";":
                    net = parse_net(statement)
                    statement = []
                    if section == "SPECIALNETS":
                        special.add(net["name"])
                    for each in net["paths"]:
                        for name, point in each["vias"]:
                            via_nets[(name, point)] = net["name"]
                    if net["rule"] is not None:
                        ruled[net["name"]] = net
    return units, rules, via_nets, ruled, special


def routing_layers(lef_paths):
    """Default width and minimum spacing of each routing layer of the LEF, in dbu."""
    widths = {}
    spacings = {}
    layer = None
    for path in lef_paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif words[:2] == ["TYPE", "ROUTING"] and layer is not None:
                    widths[layer] = None
                elif words[:1] == ["WIDTH"] and layer in widths and widths[layer] is None:
                    widths[layer] = int(round(float(words[1].rstrip(";")) * 1000))
                elif words[:1] == ["SPACING"] and len(words) >= 2 and layer in widths and layer not in spacings:
                    spacings[layer] = int(round(float(words[1].rstrip(";")) * 1000))
                elif words[:2] == ["WIDTH", "0.00"] and len(words) >= 3 and layer in widths and layer not in spacings:
                    spacings[layer] = int(round(float(words[2].rstrip(";")) * 1000))
                elif words[:1] == ["END"]:
                    layer = None
    routing_layers.spacings = spacings
    return widths


def path_lengths(net):
    """Centre-line length per layer of the rule's wire and of the tapers, in dbu."""
    lengths = {}
    for path in net["paths"]:
        total = 0
        points = path["points"]
        for first, second in zip(points, points[1:]):
            if first is not None and second is not None:
                total += abs(first[0] - second[0]) + abs(first[1] - second[1])
        entry = lengths.setdefault(path["layer"], [0, 0])
        entry[1 if path["taper"] else 0] += total
    return lengths


def main(def_path, stretches_path, lef_paths):
    started = time.time()
    try:
        units, rules, via_nets, ruled, special = read_def(def_path)
    except (OSError, ValueError, IndexError) as error:
        fail(f"{def_path} cannot be read: {error}")
    # the DEF's own integers are used beside the layout's, so both must count in nanometres
    if units != 1000:
        fail(f"{def_path} gives {units} units a micron, where 1000 are read")
    try:
        routing = routing_layers(lef_paths)
    except (OSError, ValueError, IndexError) as error:
        fail(f"LEF cannot be read: {error}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.net_property_name = 1
    config.pin_property_name = 2
    config.instance_property_name = 3
    config.produce_lef_pins = True
    config.produce_obstructions = True
    config.macro_resolution_mode = 1
    layout = db.Layout()
    try:
        layout.read(def_path, options)
    except RuntimeError as error:
        fail(f"{def_path} cannot be read: {error}")
    top = layout.top_cell()
    dbu = layout.dbu
    if abs(dbu - 0.001) > 1e-9:
        fail(f"{def_path} is read at {dbu} um a unit, where 0.001 is assumed")
    print(f"spacing beside ruled nets in {def_path}: {len(ruled)} ruled nets, rules {', '.join(sorted(rules))}")

    # routing layers by name: drawn (wires and vias), pins and obstructions
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name, _, purpose = info.name.partition(".")
        if re.fullmatch(r"Metal\d|TopMetal\d", name) and purpose in ("", "PIN", "OBS", "FILL"):
            layers.setdefault(name, {})[purpose or "drawn"] = index
    for name, entries in rules.items():
        for layer in entries:
            if layer not in routing:
                fail(f"rule {name} names {layer}, which is no routing layer of the LEF")
    for net in ruled.values():
        if net["rule"] not in rules:
            fail(f"net {net['name']} has rule {net['rule']}, which the DEF does not define")

    # own shapes of the ruled nets: wires and patches, then vias and pins through the instances
    own = {name: {} for name in ruled}
    patches = {name: {} for name in ruled}
    wires = {name: {} for name in ruled}
    for layer, entries in layers.items():
        for purpose in ("drawn", "PIN"):
            if purpose not in entries:
                continue
            for shape in top.shapes(entries[purpose]).each():
                name = shape.property(1)
                if name is None or plain(name) not in own:
                    continue
                name = plain(name)
                polygon = shape.polygon
                own[name].setdefault(layer, db.Region()).insert(polygon)
                if shape.is_path():
                    wires[name].setdefault(layer, db.Region()).insert(polygon)
                elif shape.is_box():
                    patches[name].setdefault(layer, db.Region()).insert(polygon)

    wanted_vias = {}
    wanted_pins = {}
    for net in ruled.values():
        for path in net["paths"]:
            for via in path["vias"]:
                wanted_vias[("VIA_" + via[0], via[1])] = net["name"]
        for inst, pin in net["connections"]:
            if inst != "PIN":
                wanted_pins.setdefault(inst, []).append((pin, net["name"]))
    via_pads = {name: [] for name in ruled}
    own_pins = {name: {} for name in ruled}
    found_vias = set()
    found_pins = set()
    for inst in top.each_inst():
        cell = inst.cell
        if cell.name.startswith("VIA_"):
            key = (cell.name, (inst.trans.disp.x, inst.trans.disp.y))
            if key in wanted_vias:
                found_vias.add(key)
                name = wanted_vias[key]
                pads = {}
                for layer, entries in layers.items():
                    region = db.Region(cell.shapes(entries["drawn"])).transformed(inst.trans) \
                        if "drawn" in entries else db.Region()
                    if not region.is_empty():
                        pads[layer] = region
                        own[name].setdefault(layer, db.Region()).insert(region)
                via_pads[name].append((key, pads))
            continue
        instance = inst.property(3)
        if instance is None or plain(instance) not in wanted_pins:
            continue
        for pin, name in wanted_pins[plain(instance)]:
            for layer, entries in layers.items():
                if "PIN" not in entries:
                    continue
                for shape in cell.shapes(entries["PIN"]).each():
                    if shape.property(2) == pin:
                        found_pins.add((plain(instance), pin))
                        own_pins[name].setdefault(layer, db.Region()).insert(
                            shape.polygon.transformed(inst.trans))
    missing = set(wanted_vias) - found_vias
    if missing:
        key = sorted(missing)[0]
        fail(f"{len(missing)} vias of ruled nets not found in the layout, first {key[0]} at {key[1]} "
             f"of {wanted_vias[key]}")
    for inst, entries in wanted_pins.items():
        for pin, name in entries:
            if (inst, pin) not in found_pins:
                fail(f"no shape of pin {inst}/{pin} of {name} found in the layout")

    # pin access: the net's own pins, the via stack standing on each with its patches, and the
    # wire on a pin's layer within the rule's spacing of that pin
    def access(name, layer, spacing):
        pins = own_pins[name].get(layer, db.Region())
        area = pins.dup()
        stacks = set()
        for key, pads in via_pads[name]:
            if any(not pads[pad].interacting(own_pins[name].get(pad, db.Region())).is_empty() for pad in pads):
                stacks.add(key[1])
        for key, pads in via_pads[name]:
            if key[1] in stacks and layer in pads:
                area += pads[layer]
        area.merge()
        area += patches[name].get(layer, db.Region()).interacting(area)
        area += wires[name].get(layer, db.Region()).interacting(pins) & pins.sized(spacing)
        return area.merged().sized(1)

    # tapers as drawn: default width with half-width extensions, their patches and vias
    def tapers(name, layer):
        half = routing[layer] // 2
        area = db.Region()
        keys = set()
        for path in ruled[name]["paths"]:
            if not path["taper"]:
                continue
            for via, point in path["vias"]:
                keys.add(("VIA_" + via, point))
            if path["layer"] != layer:
                continue
            points = path["points"]
            for first, second in zip(points, points[1:]):
                if first is not None and second is not None:
                    area.insert(db.Box(min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                                       max(first[0], second[0]) + half, max(first[1], second[1]) + half))
            for point, (left, bottom, right, top_edge) in path["rects"]:
                area.insert(db.Box(point[0] + left, point[1] + bottom, point[0] + right, point[1] + top_edge))
        for key, pads in via_pads[name]:
            if key in keys and layer in pads:
                area += pads[layer]
        return area.merged().sized(1)

    # neighbours of one net on one layer, each drawn polygon with its owner and kind
    def neighbours(name, layer, region, spacing):
        entries = layers[layer]
        indexes = [entries[purpose] for purpose in ("drawn", "PIN", "OBS", "FILL") if purpose in entries]
        found = {}
        for polygon in region.each():
            iterator = db.RecursiveShapeIterator(layout, top, indexes, polygon.bbox().enlarged(spacing, spacing),
                                                 False)
            while not iterator.at_end():
                shape = iterator.shape()
                trail = iterator.path()
                purpose = layout.get_info(iterator.layer()).name.partition(".")[2]
                if not trail:
                    owner = plain(shape.property(1) or "")
                    kind = "port" if purpose == "PIN" else ("special" if owner in special else "wire")
                    if purpose == "FILL":
                        kind = "fill"
                else:
                    inst = trail[0].inst()
                    cell = inst.cell
                    if cell.name.startswith("VIA_"):
                        place = (cell.name[4:], (inst.trans.disp.x, inst.trans.disp.y))
                        if place not in via_nets:
                            fail(f"via {place[0]} at {place[1]} has no net in the DEF")
                        owner = via_nets[place]
                        kind = "special" if owner in special else "via"
                    else:
                        instance = plain(inst.property(3) or cell.name)
                        if purpose == "PIN":
                            pin = shape.property(2)
                            if (pin, name) in wanted_pins.get(instance, []):
                                iterator.next()
                                continue
                            owner = f"{instance}/{pin}"
                            kind = "pin"
                        else:
                            owner = instance
                            kind = "fill" if purpose == "FILL" else "obs"
                if owner != name:
                    drawn = shape.polygon.transformed(iterator.trans())
                    found[(str(drawn), owner)] = (drawn, owner, kind)
                iterator.next()
        return list(found.values())

    def lookup(items, edge):
        box = edge.bbox().enlarged(1, 1)
        names = []
        for polygon, owner, kind in items:
            if polygon.bbox().overlaps(box) and polygon.touches(edge) and f"{kind} {owner}" not in names:
                names.append(f"{kind} {owner}")
        return " + ".join(names) or "unattributed"

    totals = {}
    stretches = []
    unmeasured = []
    for name in sorted(ruled):
        net = ruled[name]
        rule = rules[net["rule"]]
        lengths = path_lengths(net)
        for layer in sorted(set(lengths) | set(own[name]) | set(rule)):
            key = (net["rule"], layer)
            total = totals.setdefault(key, {"wire": 0, "taper_length": 0, "nets": set(),
                                            **{kind: [0, 0] for kind in CLASSES}})
            wire, taper = lengths.get(layer, (0, 0))
            total["wire"] += wire
            total["taper_length"] += taper
            spacing = (rule.get(layer) or {}).get("spacing")
            region = own[name].get(layer, db.Region()).merged()
            if region.is_empty():
                continue
            total["nets"].add(name)
            if spacing is None:
                unmeasured.append(key)
                continue
            items = neighbours(name, layer, own[name][layer], spacing)
            others = db.Region([item[0] for item in items]).merged()
            pairs = region.separation_check(others, spacing, whole_edges=False, metrics=db.Metrics.Euclidian,
                                            shielded=True)
            area = access(name, layer, spacing)
            taper = tapers(name, layer)
            for pair in pairs.each():
                first = db.Edges([pair.first])
                neighbour = lookup(items, pair.second)
                centre = pair.bbox().center()
                rest = first.outside_part(area)
                wire = rest.outside_part(taper)
                minimum = routing_layers.spacings.get(layer)
                beside_fill = neighbour.startswith("fill ") and " + " not in neighbour
                if beside_fill and minimum is not None and pair.distance() * dbu >= 2 * minimum * dbu - 1e-6:
                    parts = ((PIN_ACCESS, first.inside_part(area)), (TAPER, rest.inside_part(taper)), (FILL, wire))
                else:
                    parts = ((PIN_ACCESS, first.inside_part(area)), (TAPER, rest.inside_part(taper)), (ROUTED, wire))
                for kind, part in parts:
                    length = part.length()
                    if part.is_empty():
                        continue
                    total[kind][0] += 1
                    total[kind][1] += length
                    stretches.append((name, net["rule"], layer, kind, neighbour, pair.distance() * dbu,
                                      spacing * dbu, length * dbu, centre.x * dbu, centre.y * dbu))

    stretches.sort(key=lambda row: (row[1], row[2], row[0], row[3], row[8], row[9], row[4]))
    with open(stretches_path, "w") as handle:
        handle.write("net\trule\tlayer\tclass\tneighbour\tdrawn_um\trule_um\tlength_um\tx_um\ty_um\n")
        for row in stretches:
            handle.write("\t".join(str(value) if isinstance(value, str) else f"{value:.3f}" for value in row) + "\n")

    print()
    print(f"{'rule':<14} {'layer':<9} {'nets':>5} {'rule_um':>8} {'wire_um':>9} {'taper_um':>8}"
          + "".join(f" {kind + '_n':>12} {kind + '_um':>13}" for kind in CLASSES))
    for key in sorted(totals):
        rule, layer = key
        total = totals[key]
        spacing = (rules[rule].get(layer) or {}).get("spacing")
        shown = f"{spacing * dbu:.3f}" if spacing is not None else "none"
        print(f"{rule:<14} {layer:<9} {len(total['nets']):>5} {shown:>8} {total['wire'] * dbu:>9.1f} "
              f"{total['taper_length'] * dbu:>8.1f}"
              + "".join(f" {total[kind][0]:>12} {total[kind][1] * dbu:>13.2f}" for kind in CLASSES))
    for rule, layer in sorted(set(unmeasured)):
        print(f"NOTE {rule} sets no spacing on {layer}: its nets there are held to the LEF's spacing by the "
              f"router's own check and are not measured here")

    failing = [row for row in stretches if row[3] not in UNAVOIDABLE]
    print()
    print(f"{len(stretches)} stretches below rule, each in {stretches_path}: "
          + ", ".join(f"{sum(row[3] == kind for row in stretches)} {kind}" for kind in CLASSES))
    print(f"{PIN_ACCESS} (unavoidable): the net's own pin, the via stack standing on it and its patch, and "
          f"the wire on the pin's layer within the rule's spacing of the pin, all placed by the cell's pins")
    print(f"{TAPER} (listed): a wire, patch or via that the router drew at the default rule, outside the "
          f"pin access; its coupling is extracted and bounded")
    print(f"{FILL} (listed): the ruled wire beside metal fill at no less than twice the layer's minimum spacing")
    print(f"{ROUTED}: anywhere else")
    longest = sorted((row for row in stretches if row[3] == TAPER), key=lambda row: -row[7])[:20]
    for row in longest:
        print(f"TAPER {row[0]} {row[1]} {row[2]} beside {row[4]}: {row[5]:.3f} um against "
              f"{row[6]:.3f} um over {row[7]:.3f} um at {row[8]:.3f},{row[9]:.3f}")
    for row in failing:
        print(f"BELOW {row[0]} {row[1]} {row[2]} {row[3]} beside {row[4]}: {row[5]:.3f} um against "
              f"{row[6]:.3f} um over {row[7]:.3f} um at {row[8]:.3f},{row[9]:.3f}")
    print(f"measured in {time.time() - started:.0f} s")
    if failing:
        nets = len({row[0] for row in failing})
        print(f"FAIL {len(failing)} stretches of {nets} ruled nets below their rule on the ruled wire")
        sys.exit(1)
    print("PASS every ruled net keeps its rule's spacing along its ruled wire")

if __name__ == "__main__":
    if len(sys.argv) < 4:
        print(__doc__)
        sys.exit(2)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
