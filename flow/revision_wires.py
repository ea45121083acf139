#!/usr/bin/env python3
"""Wiring of the metal revision's changed nets, edited as DEF text.

prune   keep the part of each changed net's wiring that joins the pins it keeps, and pick the
        point on Metal2 or Metal3 where the router joins its new pins to that part
splice  the kept part and the scratch session's new wiring, into the revised DEF
compare count the nets, special nets and components whose text differs from the base DEF
connect check that the wiring of each changed net touches every pin of it and is in one piece
"""

import argparse
import collections
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
              "TopVia2": ("TopMetal1", "TopMetal2")}
ANCHOR_LAYERS = ("Metal2", "Metal3")


def fail(message):
    print(f"revision wires: {message}", file=sys.stderr)
    sys.exit(1)


def read_sections(path):
    """The DEF as text before NETS, each net's entry by name in order, and the text after."""
    with open(path) as source:
        text = source.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = collections.OrderedDict()
    for entry in re.split(r"\n(?=    - )", body.rstrip("\n")):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            fail(f"{path}: unparsed net entry {entry[:80]!r}")
        entries[match.group(1)] = entry.rstrip("\n")
    return text[:start + 1], text[start + 1:text.index("\n", start + 1) + 1], entries, text[end + 1:]


def split_entry(entry):
    """Connections and options of a net entry, and its routing statements."""
    entry = entry.rstrip()
    if not entry.endswith(";"):
        fail(f"net entry without ';': {entry[:80]!r}")
    entry = entry[:-1].rstrip()
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", entry)
    if not match:
        return entry, []
    head = entry[:match.start()].rstrip()
    routing = entry[match.end():]
    statements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", routing)]
    return head, [statement for statement in statements if statement]


def join_entry(head, statements):
    if not statements:
        return head + " ;"
    lines = [head, "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    return "\n".join(lines) + " ;"


def parse_statement(statement):
    """A routing statement as (layer, points, via, patch)."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens.pop(0)
    if layer not in ROUTING_LAYERS:
        fail(f"routing statement on an unknown layer: {statement!r}")
    points = []
    via = None
    patch = None
    last = None
    while tokens:
        token = tokens.pop(0)
        if token == "(":
            values = []
            while tokens[0] != ")":
                values.append(tokens.pop(0))
            tokens.pop(0)
            if len(values) != 2:
                fail(f"point with an extension in {statement!r}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
        elif token == "RECT":
            if tokens.pop(0) != "(":
                fail(f"unparsed patch in {statement!r}")
            patch = tuple(int(tokens.pop(0)) for _ in range(4))
            if tokens.pop(0) != ")":
                fail(f"unparsed patch in {statement!r}")
        elif re.match(r"(Via\d|TopVia\d)", token):
            via = token
        else:
            fail(f"unparsed token {token!r} in {statement!r}")
    if not points or len(points) > 2 or (len(points) == 2 and (via or patch)):
        fail(f"unexpected routing statement {statement!r}")
    return layer, points, via, patch


def via_layers(via):
    prefix = re.match(r"(TopVia\d|Via\d)", via).group(1)
    return VIA_LAYERS[prefix]


def read_nets_file(path):
    nets = collections.OrderedDict()
    current = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "net":
                current = {"pins": []}
                nets[fields[1]] = current
            elif fields[0] == "pin":
                shapes = []
                for shape in fields[3:]:
                    layer, *box = shape.split(":")
                    shapes.append((layer, *map(int, box)))
                current["pins"].append({"state": fields[1], "name": fields[2], "shapes": shapes})
            else:
                fail(f"{path}: unparsed line {line.strip()!r}")
    return nets


class Wiring:
    """The graph of a net's routing: nodes are (layer, x, y), edges are wire pieces and vias."""

    def __init__(self, statements):
        self.elements = [parse_statement(statement) for statement in statements]
        on_layer = collections.defaultdict(set)
        for layer, points, via, patch in self.elements:
            for point in points:
                on_layer[layer].add(point)
                if via:
                    for via_layer in via_layers(via):
                        on_layer[via_layer].add(point)
        self.edges = collections.defaultdict(set)
        self.pieces = {}
        self.node_elements = collections.defaultdict(list)
        for index, (layer, points, via, patch) in enumerate(self.elements):
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                if x1 != x2 and y1 != y2:
                    fail(f"diagonal wire on {layer}")
                inside = sorted(point for point in on_layer[layer]
                                if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2))
                for first, second in zip(inside, inside[1:]):
                    a, b = (layer, *first), (layer, *second)
                    self.edges[a].add(b)
                    self.edges[b].add(a)
                    self.pieces[frozenset((a, b))] = (layer, first, second)
            elif via:
                bottom, top = via_layers(via)
                a, b = (bottom, *points[0]), (top, *points[0])
                self.edges[a].add(b)
                self.edges[b].add(a)
                self.node_elements[frozenset((a, b))].append(index)
            else:
                node = (layer, *points[0])
                self.edges[node]
                self.node_elements[node].append(index)

    def nodes(self):
        return set(self.edges)

    def touching(self, pin):
        touched = set()
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            for node in self.edges:
                if node[0] == layer and x1 <= node[1] <= x2 and y1 <= node[2] <= y2:
                    touched.add(node)
            for key, (layer_name, first, second) in self.pieces.items():
                if layer_name != layer:
                    continue
                if (min(first[0], second[0]) <= x2 and max(first[0], second[0]) >= x1
                        and min(first[1], second[1]) <= y2 and max(first[1], second[1]) >= y1):
                    touched.update(key)
        return touched

    def components(self, nodes):
        left = set(nodes)
        parts = []
        while left:
            start = left.pop()
            part = {start}
            queue = [start]
            while queue:
                node = queue.pop()
                for other in self.edges[node]:
                    if other in left:
                        left.remove(other)
                        part.add(other)
                        queue.append(other)
            parts.append(part)
        return parts

    def tree(self, terminals, excluded):
        """Nodes and edges on the paths that join the terminal node sets, avoiding excluded nodes."""
        root_set = terminals[0]
        parent = {node: None for node in root_set}
        queue = collections.deque(sorted(root_set))
        while queue:
            node = queue.popleft()
            for other in sorted(self.edges[node]):
                if other not in parent and other not in excluded:
                    parent[other] = node
                    queue.append(other)
        kept_nodes = set(root_set)
        kept_edges = set()
        for terminal in terminals[1:]:
            reached = sorted(node for node in terminal if node in parent)
            if not reached:
                return None
            node = reached[0]
            while parent[node] is not None:
                kept_edges.add(frozenset((node, parent[node])))
                kept_nodes.add(node)
                node = parent[node]
            kept_nodes.add(node)
        return kept_nodes, kept_edges

    def statements(self, kept_nodes, kept_edges):
        result = []
        for key in sorted(kept_edges, key=sorted):
            if key in self.pieces:
                layer, first, second = self.pieces[key]
                result.append(f"{layer} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )")
            for index in self.node_elements.get(key, []):
                result.append(statement_text(self.elements[index]))
        for node in sorted(kept_nodes):
            for index in self.node_elements.get(node, []):
                result.append(statement_text(self.elements[index]))
        return result


def statement_text(element):
    layer, points, via, patch = element
    text = f"{layer} ( {points[0][0]} {points[0][1]} )"
    if via:
        text += f" {via}"
    if patch:
        text += " RECT ( {} {} {} {} )".format(*patch)
    return text


# Metal2 and Metal3 tracks lie on a 0.48 um grid in x and a 0.42 um grid in y. A point off
# the tracks (a pin access) is taken as the joint only if it is 20 um nearer.
TRACK_X = 480
TRACK_Y = 420
OFF_TRACK_COST = 20000


def on_tracks(node):
    return node[1] % TRACK_X == 0 and node[2] % TRACK_Y == 0


def centre(pins):
    xs = [(shape[1] + shape[3]) / 2 for pin in pins for shape in pin["shapes"]]
    ys = [(shape[2] + shape[4]) / 2 for pin in pins for shape in pin["shapes"]]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def prune(arguments):
    _, _, entries, _ = read_sections(arguments.patch_def)
    nets = read_nets_file(arguments.nets)
    plan = []
    pruned = {}
    for name, net in nets.items():
        if name not in entries:
            fail(f"changed net {name} is not in {arguments.patch_def}")
        head, statements = split_entry(entries[name])
        wiring = Wiring(statements)
        kept = [pin for pin in net["pins"] if pin["state"] == "kept"]
        added = [pin for pin in net["pins"] if pin["state"] == "added"]
        removed = [pin for pin in net["pins"] if pin["state"] == "removed"]
        excluded = set()
        for pin in removed:
            excluded |= wiring.touching(pin)
        terminals = [wiring.touching(pin) - excluded for pin in kept]
        covered = [pin["name"] for pin, nodes in zip(kept, terminals) if nodes]
        anchor = None
        if added and statements:
            x, y = centre(added)
            candidates = [node for node in wiring.nodes() - excluded if node[0] in ANCHOR_LAYERS]
            reachable = candidates
            if any(terminals):
                start = [nodes for nodes in terminals if nodes][0]
                reach = wiring.components(wiring.nodes() - excluded)
                part = [nodes for nodes in reach if nodes & start][0]
                reachable = [node for node in candidates if node in part]
            if reachable:
                anchor = min(reachable, key=lambda node: (abs(node[1] - x) + abs(node[2] - y)
                                                          + (0 if on_tracks(node) else OFF_TRACK_COST), node))
        groups = [nodes for nodes in terminals if nodes]
        if anchor:
            groups.append({anchor})
        if len(groups) >= 2 or (len(groups) == 1 and anchor):
            result = wiring.tree(groups, excluded)
            if result is None:
                fail(f"{name}: the kept pins are not joined by the wiring that remains")
            kept_statements = wiring.statements(*result)
        elif len(groups) == 1 and not added:
            kept_statements = wiring.statements(groups[0], set())
        else:
            kept_statements = []
            covered = []
        if not kept_statements:
            covered = []
            anchor = None
        route = [pin["name"] for pin in kept + added if pin["name"] not in covered]
        if anchor is None and covered and added:
            fail(f"{name}: no point on {' or '.join(ANCHOR_LAYERS)} to join the new pins to")
        pruned[name] = join_entry(head, kept_statements)
        plan.append((name, len(statements), len(kept_statements), anchor, covered, route))

    with open(arguments.plan, "w") as target:
        for name, before, after, anchor, covered, route in plan:
            target.write(f"net {name} statements {before} kept {after}\n")
            if anchor:
                target.write(f"anchor {anchor[0]} {anchor[1]} {anchor[2]}\n")
            for pin in covered:
                target.write(f"covered {pin}\n")
            for pin in route:
                target.write(f"route {pin}\n")
    write_with(arguments.patch_def, arguments.output, pruned)
    for name, before, after, anchor, covered, route in plan:
        where = f", joined at {anchor[0]} ({anchor[1]} {anchor[2]})" if anchor else ""
        print(f"{name}: {after} of {before} routing statements kept, {len(route)} pins to route{where}")


def supply_pins_to_end(text):
    """The DEF with the supply pins last in PINS, the order in which the flow made them."""
    match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS$", text, re.S | re.M)
    if not match:
        fail("no PINS section")
    entries = re.split(r"\n(?=    - )", match.group(1).rstrip("\n"))
    supply = [entry for entry in entries if "+ SPECIAL" in entry.split("\n")[0]]
    others = [entry for entry in entries if "+ SPECIAL" not in entry.split("\n")[0]]
    body = "\n".join(others + supply) + "\n"
    return text[:match.start(1)] + body + text[match.end(1):]


def write_with(base_path, output_path, replacements, supply_pins_last=False):
    before, header, entries, after = read_sections(base_path)
    for name, entry in replacements.items():
        entries[name] = entry
    if supply_pins_last:
        # Read back, a DEF makes its pins in its own order, which would put the supply pins
        # first in the abstract; the flow made them last.
        before = supply_pins_to_end(before)
    with open(output_path, "w") as target:
        target.write(before)
        target.write(header)
        target.write("\n".join(entries.values()) + "\n")
        target.write(after)


def splice(arguments):
    _, _, pruned_entries, _ = read_sections(arguments.pruned_def)
    _, _, routed_entries, _ = read_sections(arguments.routed_def)
    nets = read_nets_file(arguments.nets)
    replacements = {}
    for name in nets:
        head, kept = split_entry(pruned_entries[name])
        new = split_entry(routed_entries[name])[1] if name in routed_entries else []
        for statement in new:
            layer = parse_statement(statement)[0]
            via = parse_statement(statement)[2]
            if layer not in arguments.layers.split(",") or (via and via_layers(via)[1] not in arguments.layers.split(",")):
                fail(f"{name}: new wiring outside {arguments.layers}: {statement}")
        replacements[name] = join_entry(head, kept + [s for s in new if s not in kept])
        print(f"{name}: {len(kept)} kept and {len(new)} new routing statements")
    write_with(arguments.pruned_def, arguments.output, replacements, supply_pins_last=True)


def canonical(entry):
    head, statements = split_entry(entry)
    return " ".join(head.split()), sorted(statements)


def section(path, name):
    with open(path) as source:
        text = source.read()
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def compare(arguments):
    _, _, base, _ = read_sections(arguments.base_def)
    _, _, revised, _ = read_sections(arguments.revised_def)
    changed = set(read_nets_file(arguments.nets))
    others = []
    for name in sorted(set(base) | set(revised)):
        if name in changed:
            continue
        if name not in base or name not in revised:
            others.append(f"{name}: {'added' if name not in base else 'removed'}")
        elif canonical(base[name])[1] != canonical(revised[name])[1]:
            others.append(f"{name}: wiring differs")
    lines = [f"nets in the base {len(base)}, in the revision {len(revised)}, changed by the patch {len(changed)}",
             f"other nets whose wiring differs from the base: {len(others)}"]
    lines += [f"  {line}" for line in others[:50]]
    for name in ("SPECIALNETS", "COMPONENTS", "PINS", "BLOCKAGES"):
        same = section(arguments.base_def, name) == section(arguments.revised_def, name)
        lines.append(f"{name.lower()}: {'same' if same else 'DIFFER'} as in the base")
        if not same:
            others.append(name)
    lines.append("WIRES PASS" if not others else "WIRES FAIL")
    with open(arguments.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not others else 1)


def connect(arguments):
    _, _, entries, _ = read_sections(arguments.revised_def)
    nets = read_nets_file(arguments.nets)
    failures = []
    lines = []
    for name, net in nets.items():
        pins = [pin for pin in net["pins"] if pin["state"] != "removed"]
        removed = [pin for pin in net["pins"] if pin["state"] == "removed"]
        statements = split_entry(entries[name])[1]
        wiring = Wiring(statements)
        if len(pins) < 2:
            state = "no wiring needed" if not statements else f"{len(statements)} statements on a net of one pin"
            if statements:
                failures.append(name)
            lines.append(f"{name}: {state}")
            continue
        touched = [wiring.touching(pin) for pin in pins]
        open_pins = [pin["name"] for pin, nodes in zip(pins, touched) if not nodes]
        stale = [pin["name"] for pin in removed if wiring.touching(pin)]
        parts = wiring.components(wiring.nodes())
        problems = []
        if open_pins:
            problems.append(f"pins not reached {open_pins}")
        if stale:
            problems.append(f"wiring still on removed pins {stale}")
        if len(parts) != 1:
            problems.append(f"wiring in {len(parts)} pieces")
        if problems:
            failures.append(name)
        lines.append(f"{name}: {len(pins)} pins, {len(statements)} statements, "
                     + ("; ".join(problems) if problems else "joined"))
    lines.append("CONNECT PASS" if not failures else f"CONNECT FAIL: {len(failures)} nets")
    with open(arguments.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not failures else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prune")
    command.add_argument("patch_def")
    command.add_argument("nets")
    command.add_argument("output")
    command.add_argument("plan")
    command = commands.add_parser("splice")
    command.add_argument("pruned_def")
    command.add_argument("routed_def")
    command.add_argument("nets")
    command.add_argument("output")
    command.add_argument("--layers", default="Metal1,Metal2,Metal3")
    command = commands.add_parser("compare")
    command.add_argument("base_def")
    command.add_argument("revised_def")
    command.add_argument("nets")
    command.add_argument("report")
    command = commands.add_parser("connect")
    command.add_argument("revised_def")
    command.add_argument("nets")
    command.add_argument("report")
    arguments = parser.parse_args()
    {"prune": prune, "splice": splice, "compare": compare, "connect": connect}[arguments.command](arguments)


if __name__ == "__main__":
    main()
