#!/usr/bin/env python3
# ==================================================================
# eco_window.py    ECO routing window: crop and splice of the DEF
# ==================================================================

# The detailed router needs about 9 GB on the whole slice, however few
# nets it routes. The ECO's changed nets are therefore routed in a
# scratch design that holds only a window around them: the cells that
# touch it, the nets wholly inside it as routed nets that the router may
# rip up, with their guides from the full design, every net that
# crosses its edge as fixed special wiring, and routing blockages
# outside it. The wiring of every net that the router changed then goes
# back into the placed database.

import argparse
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def read_def(path):
    """Head lines, and each section as (count line, statements)."""
    text = open(path).read()
    head_end = min(text.find("\n%s " % name) for name in SECTIONS if "\n%s " % name in text) + 1
    sections = {}
    for name in SECTIONS:
        match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.M | re.S)
        if match:
            statements = [part.strip() + " ;" for part in re.split(r" ;\n", match.group(2)) if part.strip()]
            sections[name] = statements
    return text[:head_end].splitlines(), sections


def write_def(path, head, sections):
    with open(path, "w") as handle:
        handle.write("\n".join(head) + "\n")
        for name in SECTIONS:
            if name in sections:
                handle.write("%s %d ;\n" % (name, len(sections[name])))
                for statement in sections[name]:
                    handle.write("    " + statement + "\n")
                handle.write("END %s\n" % name)
        handle.write("END DESIGN\n")


def statement_name(statement):
    return statement.split()[1]


def lef_data(paths):
    """Default widths of routing layers and sizes of masters, in microns."""
    widths, sizes = {}, {}
    for path in paths:
        text = open(path).read()
        for layer, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if re.search(r"TYPE\s+ROUTING", body) and width:
                widths[layer] = float(width.group(1))
        for master, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[master] = (float(size.group(1)), float(size.group(2)))
    return widths, sizes


def overlaps(box, window):
    return box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]

# ------------------------------------------------------------------
# Regular wiring as special wiring
# ------------------------------------------------------------------

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)"
                   r"|VIRTUAL|MASK\s+\d+|\S+")


def routing_paths(statement):
    """Paths of a net's regular wiring: (layer, [tokens])."""
    paths = []
    for block in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s", statement)[1:]:
        block = re.split(r"\s\+ (?!ROUTED|FIXED|COVER)", " " + block)[0]
        for path in re.split(r"\sNEW\s", " " + block):
            words = path.split(None, 1)
            if words:
                paths.append((words[0], words[1].rstrip(" ;") if len(words) > 1 else ""))
    return paths


def special_wiring(statement, widths, units, vias):
    """Segments, vias and patches of a regular net, as special wiring
    with explicit extensions, and the boxes that its segments span."""
    if "NONDEFAULTRULE" in statement or "TAPER" in statement:
        raise ValueError("%s has a non-default rule, which the window does not convert" % statement_name(statement))
    wires, boxes = [], []
    for layer, body in routing_paths(statement):
        if layer not in widths:
            raise ValueError("unknown routing layer %s in %s" % (layer, statement_name(statement)))
        width = int(round(widths[layer] * units))
        half = width // 2
        point, virtual = None, False
        for match in TOKEN.finditer(body):
            whole = match.group(0)
            if match.group(1) is not None:
                x = point[0] if match.group(1) == "*" else int(match.group(1))
                y = point[1] if match.group(2) == "*" else int(match.group(2))
                extension = half if match.group(3) is None else int(match.group(3))
                if point is not None and not virtual:
                    wires.append("NEW %s %d ( %d %d %d ) ( %d %d %d )" % (layer, width, point[0], point[1], point[2], x, y, extension))
                    boxes.append((min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)))
                point, virtual = (x, y, extension), False
                boxes.append((x, y, x, y))
            elif match.group(4) is not None:
                dx1, dy1, dx2, dy2 = (int(match.group(index)) for index in range(4, 8))
                wires.append("RECT %s ( %d %d ) ( %d %d )" % (layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            elif whole == "VIRTUAL":
                virtual = True
            elif whole.startswith("MASK"):
                continue
            elif whole in vias:
                wires.append("NEW %s %d ( %d %d ) %s" % (layer, width, point[0], point[1], whole))
                bottom, top = vias[whole]
                layer = bottom if layer == top else top
            else:
                raise ValueError("cannot read %r in the wiring of %s" % (whole, statement_name(statement)))
    return wires, boxes


def via_layers(head_vias, lef_paths):
    """Bottom and top metal of each via, between which a path turns."""
    found = {}
    for path in lef_paths:
        text = open(path).read()
        for via, body in re.findall(r"^VIA (\S+)(?: DEFAULT| Default)?\s*\n(.*?)^END \1", text, re.M | re.S):
            found[via] = re.findall(r"^\s*LAYER\s+(M\d+)\s*;", body, re.M)
    for statement in head_vias:
        found[statement_name(statement)] = re.findall(r"\b(M\d+)\b", statement)
    layers = {}
    for via, metals in found.items():
        metals = sorted(set(metals), key=lambda name: int(name[1:]))
        if len(metals) == 2:
            layers[via] = tuple(metals)
    return layers

# ------------------------------------------------------------------
# Crop
# ------------------------------------------------------------------

def crop(arguments):
    head, sections = read_def(arguments.full)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(head)).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", "\n".join(head)).groups()]
    widths, sizes = lef_data(arguments.lef)
    vias = via_layers(sections.get("VIAS", []), arguments.lef)
    with open(arguments.nets) as handle:
        lines = handle.read().split("\n")
    window = [int(value) for value in lines[0].split()]
    changed = set(line for line in lines[1:] if line)
    margin = int(arguments.margin * units)
    reach = [window[0] - margin, window[1] - margin, window[2] + margin, window[3] + margin]
    # Nets that the router may move keep a micron clear of the blockages.
    inner = [reach[0] + units, reach[1] + units, reach[2] - units, reach[3] - units]

    head = [line for line in head if not line.startswith("ROW ")]
    components, kept = [], set()
    for statement in sections["COMPONENTS"]:
        match = re.search(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            raise ValueError("cannot read the component %s" % statement[:80])
        name, master, x, y, orient = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
        width, height = (int(round(value * units)) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((x, y, x + width, y + height), reach):
            components.append(statement)
            kept.add(name)

    pins, pin_nets = [], set()
    for statement in sections.get("PINS", []):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if place and overlaps((int(place.group(1)) - 1, int(place.group(2)) - 1, int(place.group(1)) + 1, int(place.group(2)) + 1), reach):
            pins.append(statement.replace(" + USE SIGNAL", " + SPECIAL + USE SIGNAL", 1))
            pin_nets.add(re.search(r"\+ NET (\S+)", statement).group(1))

    nets, special = [], list(sections.get("SPECIALNETS", []))
    held_before = len(special)
    local = 0
    for statement in sections["NETS"]:
        name = statement_name(statement)
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        inside = [(instance, pin) for instance, pin in connections if instance in kept or (instance == "PIN" and pin in pin_nets)]
        if name in changed:
            if len(inside) != len(connections):
                raise ValueError("net %s has pins outside the routing window" % name)
            if "+ ROUTED" in statement:
                raise ValueError("net %s still has wiring" % name)
            nets.append(statement)
            continue
        wiring, boxes = special_wiring(statement, widths, units, vias)
        touches = any(overlaps((box[0], box[1], box[2] + 1, box[3] + 1), reach) for box in boxes)
        if not touches and not inside:
            continue
        # A net wholly inside the window stays a routed net, which the
        # router may rip up, with its guides from the full design. A net
        # that crosses the window's edge is held.
        if inside and len(inside) == len(connections) and all(
                inner[0] <= box[0] and box[2] <= inner[2] and inner[1] <= box[1] and box[3] <= inner[3] for box in boxes):
            nets.append(statement)
            local += 1
            continue
        text = "- %s %s + USE %s" % (name, " ".join("( %s %s )" % pair for pair in inside),
                                     re.search(r"\+ USE (\w+)", statement).group(1) if "+ USE" in statement else "SIGNAL")
        rects = [wire for wire in wiring if wire.startswith("RECT")]
        paths = [wire for wire in wiring if wire.startswith("NEW")]
        if paths:
            text += "\n      + FIXED " + "\n      ".join(paths)[4:]
        for rect in rects:
            text += "\n      + " + rect
        special.append(text + " ;")

    # Routing stays inside the window, where every cell is present.
    blockages = list(sections.get("BLOCKAGES", []))
    outside = [(die[0], die[1], reach[0], die[3]), (reach[2], die[1], die[2], die[3]),
               (reach[0], die[1], reach[2], reach[1]), (reach[0], reach[3], reach[2], die[3])]
    for layer in arguments.layers:
        for box in outside:
            if box[0] < box[2] and box[1] < box[3]:
                blockages.append("- LAYER %s RECT ( %d %d ) ( %d %d ) ;" % ((layer,) + box))

    sections.update({"COMPONENTS": components, "PINS": pins, "NETS": nets, "SPECIALNETS": special, "BLOCKAGES": blockages})
    write_def(arguments.output, head, sections)

    # Guides of the nets that the window routes, from the full design
    routed = set(statement_name(statement) for statement in nets
                 if len(re.findall(r"\( \S+ \S+ \)", statement.split("+")[0])) > 1)
    guides = re.findall(r"^(\S+)\n\(\n(.*?)^\)\n", open(arguments.guides).read(), re.M | re.S)
    with open(arguments.window_guides, "w") as handle:
        for name, body in guides:
            if name in routed:
                handle.write("%s\n(\n%s)\n" % (name, body))
    found = routed & set(name for name, body in guides)
    if found != routed:
        raise ValueError("%d nets of the window have no guide, %s among them" % (len(routed - found), sorted(routed - found)[0]))
    print("eco_window: %d cells, %d pins, %d changed nets, %d nets inside, %d held nets in (%d %d) (%d %d)"
          % (len(components), len(pins), len(nets) - local, local, len(special) - held_before,
             reach[0], reach[1], reach[2], reach[3]))

# ------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------

def tcl_word(text):
    return "{%s}" % text


def splice(arguments):
    """Tcl that rebuilds each changed net's wiring from the window's DEF
    with the wire encoder, and creates the vias that the window added."""
    head, sections = read_def(arguments.full)
    routed_head, routed = read_def(arguments.routed)
    with open(arguments.nets) as handle:
        changed = set(line for line in handle.read().split("\n")[1:] if line)

    lines = ["set block [ord::get_db_block]", "set tech [ord::get_db_tech]"]
    known = {statement_name(statement): statement for statement in sections.get("VIAS", [])}
    for statement in routed.get("VIAS", []):
        name = statement_name(statement)
        if name in known:
            if known[name] != statement:
                raise ValueError("via %s differs between the window and the full DEF" % name)
            continue
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not rects or "VIARULE" in statement:
            raise ValueError("via %s of the window is not given by its shapes" % name)
        lines.append("set via [odb::dbVia_create $block %s]" % tcl_word(name))
        for layer, x1, y1, x2, y2 in rects:
            lines.append("odb::dbBox_create $via [$tech findLayer %s] %s %s %s %s" % (layer, x1, y1, x2, y2))

    before = {statement_name(statement): statement for statement in sections["NETS"]}
    spliced = []
    for statement in routed["NETS"]:
        name = statement_name(statement)
        if name not in changed and before.get(name) == statement:
            continue
        spliced.append(name)
        pins = len(re.findall(r"\( \S+ \S+ \)", statement.split("+")[0]))
        paths = routing_paths(statement)
        if not paths:
            if pins > 1:
                raise ValueError("net %s was not routed in the window" % name)
            continue
        lines.append("set net [$block findNet %s]" % tcl_word(name))
        lines.append("if {[$net getWire] ne \"NULL\"} { odb::dbWire_destroy [$net getWire] }")
        lines.append("set encoder [odb::dbWireEncoder]")
        lines.append("$encoder begin [odb::dbWire_create $net]")
        for layer, body in paths:
            lines.append("$encoder newPath [$tech findLayer %s] ROUTED" % layer)
            point = None
            for match in TOKEN.finditer(body):
                whole = match.group(0)
                if match.group(1) is not None:
                    x = point[0] if match.group(1) == "*" else int(match.group(1))
                    y = point[1] if match.group(2) == "*" else int(match.group(2))
                    point = (x, y)
                    if match.group(3) is None:
                        lines.append("$encoder addPoint %d %d" % point)
                    else:
                        lines.append("$encoder addPoint %d %d %s" % (x, y, match.group(3)))
                elif match.group(4) is not None:
                    lines.append("$encoder addRect %s %s %s %s" % tuple(match.group(index) for index in range(4, 8)))
                elif whole.startswith("MASK"):
                    continue
                elif whole == "VIRTUAL":
                    raise ValueError("net %s has a virtual wire, which the splice does not rebuild" % name)
                elif re.match(r"VIA\d+$", whole):
                    lines.append("$encoder addTechVia [$tech findVia %s]" % whole)
                else:
                    lines.append("$encoder addVia [$block findVia %s]" % tcl_word(whole))
        lines.append("$encoder end")
    missing = changed - set(statement_name(statement) for statement in routed["NETS"])
    if missing:
        raise ValueError("the window's DEF lacks %d changed nets, %s among them" % (len(missing), sorted(missing)[0]))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.rerouted, "w") as handle:
        handle.write("\n".join(sorted(spliced)) + "\n")
    print("eco_window: %d nets spliced, %d of them unchanged in the ECO" % (len(spliced), len(set(spliced) - changed)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cropping = commands.add_parser("crop")
    cropping.add_argument("--full", required=True)
    cropping.add_argument("--nets", required=True)
    cropping.add_argument("--lef", nargs="+", required=True)
    cropping.add_argument("--layers", nargs="+", required=True)
    cropping.add_argument("--margin", type=float, default=15.0)
    cropping.add_argument("--guides", required=True)
    cropping.add_argument("--window-guides", required=True)
    cropping.add_argument("--output", required=True)
    splicing = commands.add_parser("splice")
    splicing.add_argument("--full", required=True)
    splicing.add_argument("--routed", required=True)
    splicing.add_argument("--nets", required=True)
    splicing.add_argument("--output", required=True)
    splicing.add_argument("--rerouted", required=True)
    arguments = parser.parse_args()
    try:
        crop(arguments) if arguments.command == "crop" else splice(arguments)
    except (ValueError, KeyError) as problem:
        print("eco_window: FAIL (%s)" % problem)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
