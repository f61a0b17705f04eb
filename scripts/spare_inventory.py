#!/usr/bin/env python3
import argparse
import re
import sys

COMMON_CELLS = [
    ("inv0", "INVx2_ASAP7_75t_R"), ("inv1", "INVx2_ASAP7_75t_R"),
    ("buf0", "BUFx2_ASAP7_75t_R"), ("buf1", "BUFx2_ASAP7_75t_R"),
    ("nand0", "NAND2x1_ASAP7_75t_R"), ("nand1", "NAND2x1_ASAP7_75t_R"),
    ("nor0", "NOR2x1_ASAP7_75t_R"), ("nor1", "NOR2x1_ASAP7_75t_R"),
    ("aoi22", "AOI22x1_ASAP7_75t_R"), ("oai22", "OAI22x1_ASAP7_75t_R"),
    ("ao22", "AO22x1_ASAP7_75t_R"), ("xor2", "XOR2x1_ASAP7_75t_R"),
    ("flop0", "SDFHx1_ASAP7_75t_R"), ("flop1", "SDFHx1_ASAP7_75t_R"),
]
TIE = ("tie", "TIELOx1_ASAP7_75t_R")

# The top has no floor on its island count: the reach and area rules set it.
LEVELS = {
    "risk_slice": {"cells": COMMON_CELLS + [("flop2", "SDFHx1_ASAP7_75t_R"), TIE], "min_islands": 32},
    "mqr_top": {"cells": COMMON_CELLS + [("icg", "ICGx1_ASAP7_75t_R"), TIE], "min_islands": None},
}
REACH_UM = 30.0
MIN_AREA_PCT = 2.0

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
TIE_NET = "spare_{}_tielo"
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LEFT_OUT_CLASSES = ("CORE SPACER", "CORE WELLTAP")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
# The inventory is written from the database, whose names differ from DEF's.
DATABASE_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                    "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
SHOWN_FAULTS = 20


def fail(message):
    print(f"spare_inventory: {message}")
    print("FAIL")
    sys.exit(2)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path}: not a text file")


# CELL LEFS
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for number, line in enumerate(read_lines(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                if macro.size is None:
                    fail(f"{path}:{number}: {macro.name} has no SIZE")
                macro = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro.pins[pin] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                macro.pins[pin][words[0].lower()] = words[1].rstrip(";")
            elif pin is None and words[0] == "CLASS":
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif pin is None and words[0] == "SIZE":
                try:
                    macro.size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unparsed SIZE of {macro.name}")
    return macros


def signal_pins(macro):
    return {name: pin["direction"] for name, pin in macro.pins.items()
            if pin["use"] not in ("POWER", "GROUND")}


# DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


def section_count(line, keyword):
    words = line.split()
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        fail(f"unparsed {keyword} line: {line.strip()}")
    return int(words[1])


def parse_component(text):
    words = text.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        fail(f"unparsed COMPONENTS entry: {text.strip()}")
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            fail(f"unparsed COMPONENTS entry: {text.strip()}")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        if keyword in ("PLACED", "FIXED", "COVER"):
            place = words[index + 2:index + 6]
            if (len(place) < 4 or place[0] != "(" or place[3] != ")"
                    or not re.fullmatch(r"-?\d+", place[1]) or not re.fullmatch(r"-?\d+", place[2])
                    or index + 6 >= len(words) or words[index + 6] not in ORIENTS):
                fail(f"unparsed placement in COMPONENTS entry: {text.strip()}")
            status, x, y, orient = keyword, int(place[1]), int(place[2]), words[index + 6]
            index += 7
        else:
            index += 2
            while index < len(words) - 1 and words[index] != "+":
                index += 1
    return Component(name, master, status, x, y, orient)


def parse_net_head(words, text):
    """Connections of one net, from the words before its first '+'."""
    if len(words) < 2 or words[0] != "-":
        fail(f"unparsed net entry: {text.strip()}")
    name = words[1]
    pins = []
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            break
        if word != "(":
            fail(f"unparsed net entry: {text.strip()}")
        try:
            close = words.index(")", index)
        except ValueError:
            fail(f"unparsed net entry: {text.strip()}")
        group = words[index + 1:close]
        if group[2:] == ["+", "SYNTHESIZED"]:
            group = group[:2]
        if len(group) != 2:
            fail(f"unparsed connection in net entry: {text.strip()}")
        pins.append((group[0], group[1]))
        index = close + 1
    return name, pins


def read_nets(lines, keyword):
    """Nets of a NETS or SPECIALNETS section, connections only."""
    nets = []
    head = []
    in_route = False
    for line in lines:
        stripped = line.strip()
        if in_route:
            if stripped.endswith(";"):
                in_route = False
            continue
        if not head and stripped == f"END {keyword}":
            return nets
        if not stripped:
            continue
        head.append(stripped)
        words = " ".join(head).split()
        if "+" in words:
            # A '+' inside a connection is SYNTHESIZED; the first outside it
            # starts the net's options and wiring.
            depth = 0
            for word in words:
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                elif word == "+" and depth == 0:
                    nets.append(parse_net_head(words, " ".join(head)))
                    head = []
                    in_route = not stripped.endswith(";")
                    break
        elif words[-1] == ";":
            nets.append(parse_net_head(words, " ".join(head)))
            head = []
    fail(f"no END {keyword}")


def read_components(lines, path):
    components = {}
    entry = []
    for line in lines:
        text = line.strip()
        if not entry and text == "END COMPONENTS":
            return components
        entry.append(text)
        if text.endswith(";"):
            component = parse_component(" ".join(entry))
            if component.name in components:
                fail(f"{path}: component {component.name} is listed twice")
            components[component.name] = component
            entry = []
    fail(f"{path}: no END COMPONENTS")


def read_def(path):
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    design = None
    dbu = None
    components = None
    nets = None
    special = []
    with handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("DESIGN "):
                design = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                words = stripped.split()
                if len(words) < 4 or not words[3].isdigit() or int(words[3]) == 0:
                    fail(f"{path}: unparsed line: {stripped}")
                dbu = int(words[3])
            elif stripped.startswith("COMPONENTS "):
                declared = section_count(stripped, "COMPONENTS")
                components = read_components(handle, path)
                if len(components) != declared:
                    fail(f"{path}: COMPONENTS declares {declared} entries and holds {len(components)}")
            elif stripped.startswith("NETS "):
                declared = section_count(stripped, "NETS")
                nets = read_nets(handle, "NETS")
                if len(nets) != declared:
                    fail(f"{path}: NETS declares {declared} entries and holds {len(nets)}")
            elif stripped.startswith("SPECIALNETS "):
                declared = section_count(stripped, "SPECIALNETS")
                special = read_nets(handle, "SPECIALNETS")
                if len(special) != declared:
                    fail(f"{path}: SPECIALNETS declares {declared} entries and holds {len(special)}")
    if design is None:
        fail(f"{path}: no DESIGN line")
    if dbu is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if not components:
        fail(f"{path}: no COMPONENTS section")
    if nets is None:
        fail(f"{path}: no NETS section")
    return design, dbu, components, nets, special


# INVENTORY
def read_inventory(path):
    inventory = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if (len(fields) != 5 or not re.fullmatch(r"-?\d+", fields[2]) or not re.fullmatch(r"-?\d+", fields[3])
                or fields[4] not in DATABASE_ORIENTS):
            fail(f"{path}:{number}: unparsed inventory line: {line}")
        if fields[0] in inventory:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        inventory[fields[0]] = (fields[1], int(fields[2]), int(fields[3]), DATABASE_ORIENTS[fields[4]])
    if not inventory:
        fail(f"{path}: no spare in the inventory")
    return inventory


# CHECKS
def box(component, macro, dbu):
    width = round(macro.size[0] * dbu)
    height = round(macro.size[1] * dbu)
    if component.orient in TURNED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def report(check, faults, passed):
    for fault in faults[:SHOWN_FAULTS]:
        print(f"spare_inventory: {check}: {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"spare_inventory: {check}: {len(faults) - SHOWN_FAULTS} more faults")
    if not faults:
        print(f"spare_inventory: {check}: {passed}")
    return bool(faults)


def write_places(path, design, islands, dbu):
    rows = [
        f".. Generated by scripts/spare_inventory.py from the final DEF of {design}.",
        "",
        f".. list-table:: Spare islands of {design}",
        "   :header-rows: 1",
        "",
        "   * - Island",
        "     - Centre x (um)",
        "     - Centre y (um)",
        "     - Cells",
    ]
    for island in sorted(islands):
        x0, y0, x1, y1 = islands[island]["box"]
        rows += [
            f"   * - spare_{island}",
            f"     - {(x0 + x1) / 2 / dbu:.2f}",
            f"     - {(y0 + y1) / 2 / dbu:.2f}",
            f"     - {len(islands[island]['cells'])}",
        ]
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(rows) + "\n")
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="spare cell inventory of a level's final DEF")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True, metavar="DEF")
    parser.add_argument("--inventory", required=True, help="spares.tsv written at placement")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="the kit's cell LEFs")
    parser.add_argument("--places", help="RST list-table of the islands to write")
    args = parser.parse_args()

    level = LEVELS[args.level]
    macros = read_lefs(args.lef)
    design, dbu, components, nets, special = read_def(args.def_path)
    if design != args.level:
        fail(f"{args.def_path} is the layout of {design}, not {args.level}")
    inventory = read_inventory(args.inventory)

    unknown = sorted({c.master for c in components.values() if c.master not in macros and KIT_CELL.search(c.master)})
    if unknown:
        fail(f"no LEF given for {', '.join(unknown[:5])}")
    for component in components.values():
        if component.name.startswith("spare_") and component.master not in macros:
            fail(f"no LEF given for {component.master}, the master of {component.name}")

    # CONNECTIONS
    # A '*' connection joins that pin of every component.
    spares = {name: c for name, c in components.items() if name.startswith("spare_")}
    pin_nets = {}
    net_pins = {}
    for net_name, pins in nets + special:
        for instance, pin in pins:
            if instance == "*":
                for spare in spares.values():
                    if spare.master in macros and pin in signal_pins(macros[spare.master]):
                        pin_nets.setdefault((spare.name, pin), []).append(net_name)
                continue
            if instance != "PIN" and instance not in components:
                fail(f"{args.def_path}: net {net_name} names {instance}, which is not a component")
            pin_nets.setdefault((instance, pin), []).append(net_name)
    for net_name, pins in nets:
        if net_name.startswith("spare_"):
            net_pins[net_name] = pins

    # ISLANDS
    expected = dict(level["cells"])
    islands = {}
    strays = []
    for name, spare in spares.items():
        found = SPARE.match(name)
        if not found:
            strays.append(name)
            continue
        island = islands.setdefault(found.group(1), {"cells": {}, "box": None})
        island["cells"][found.group(2)] = spare
        x0, y0, x1, y1 = box(spare, macros[spare.master], dbu)
        if island["box"]:
            bx0, by0, bx1, by1 = island["box"]
            x0, y0, x1, y1 = min(x0, bx0), min(y0, by0), max(x1, bx1), max(y1, by1)
        island["box"] = (x0, y0, x1, y1)

    failed = False
    faults = [f"{name} is named as no island's cell" for name in sorted(strays)]
    for island in sorted(islands):
        cells = islands[island]["cells"]
        for cell, master in level["cells"]:
            if cell not in cells:
                faults.append(f"spare_{island} lacks {cell} ({master})")
            elif cells[cell].master != master:
                faults.append(f"spare_{island}_{cell} is {cells[cell].master}, not {master}")
        for cell in sorted(set(cells) - set(expected)):
            faults.append(f"spare_{island} holds spare_{island}_{cell}, which is no cell of a {args.level} island")
    failed |= report("contents", faults, f"{len(islands)} islands, each with the {len(expected)} cells "
                     f"of a {args.level} island and no other")

    # TIES AND OUTPUTS
    tie_faults = []
    output_faults = []
    for name in sorted(spares):
        found = SPARE.match(name)
        if not found:
            continue
        tie_net = TIE_NET.format(found.group(1))
        spare = spares[name]
        for pin, direction in sorted(signal_pins(macros[spare.master]).items()):
            on = pin_nets.get((name, pin), [])
            where = ", ".join(on) if on else "no net"
            if found.group(2) == "tie" and spare.master == TIE[1]:
                if on != [tie_net]:
                    tie_faults.append(f"{name}/{pin} is on {where}, not {tie_net}")
            elif direction == "OUTPUT":
                if on:
                    output_faults.append(f"{name}/{pin} drives {where}")
            elif on != [tie_net]:
                tie_faults.append(f"{name}/{pin} is on {where}, not {tie_net}")
    for tie_net in sorted(net_pins):
        found = re.fullmatch(TIE_NET.format(r"(\d+)"), tie_net)
        if not found:
            continue
        island = found.group(1)
        if island not in islands:
            tie_faults.append(f"{tie_net} is the tie net of no island")
        for instance, pin in net_pins[tie_net]:
            if instance == "PIN":
                tie_faults.append(f"{tie_net} also reaches port {pin}")
            elif not instance.startswith(f"spare_{island}_"):
                tie_faults.append(f"{tie_net} also reaches {instance}/{pin}")
    failed |= report("ties", tie_faults, "every spare input is on its island's tie net, which reaches "
                     "nothing but the island's inputs and its TIELO")
    failed |= report("outputs", output_faults, "no spare output is on a net")

    # PLACES
    faults = []
    for name in sorted(set(spares) | set(inventory)):
        if name not in spares:
            faults.append(f"{name} was removed")
            continue
        spare = spares[name]
        if name not in inventory:
            faults.append(f"{name} is not in the inventory")
        else:
            master, x, y, orient = inventory[name]
            if spare.master != master:
                faults.append(f"{name} resized from {master} to {spare.master}")
            if (spare.x, spare.y, spare.orient) != (x, y, orient):
                faults.append(f"{name} moved from ({x} {y} {orient}) to ({spare.x} {spare.y} {spare.orient})")
        if spare.status != "FIXED":
            faults.append(f"{name} is {spare.status}, not FIXED")
    failed |= report("places", faults, f"{len(spares)} spares in the DEF and {len(inventory)} in the inventory, "
                     "each FIXED at the place and orientation listed")

    # REACH
    centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in (islands[i]["box"] for i in islands)]
    registers = 0
    masters = {}
    farthest, farthest_name = 0.0, None
    for name, component in components.items():
        if name.startswith("spare_") or not REGISTER.match(component.master) or component.master not in macros:
            continue
        if component.x is None:
            fail(f"register {name} is not placed")
        registers += 1
        masters[component.master] = masters.get(component.master, 0) + 1
        x0, y0, x1, y1 = box(component, macros[component.master], dbu)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if centres:
            nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if farthest_name is None or nearest > farthest:
                farthest, farthest_name = nearest, name
    if not registers:
        fail(f"{args.def_path}: no register (SDF*, DFF*, ASYNC_DFF*) outside the spares")
    farthest_um = farthest / dbu
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    if not centres:
        failed |= report("reach", ["no island to measure the reach from"], "")
    elif farthest_um > REACH_UM:
        failed |= report("reach", [f"register {farthest_name} is {farthest_um:.2f} um from the nearest island, "
                                   f"over {REACH_UM} um"], "")
    else:
        report("reach", [], f"{registers} registers ({kinds}), the farthest {farthest_name} "
               f"{farthest_um:.2f} um from an island, at most {REACH_UM} um")

    # COUNT AND AREA
    # Fillers and decaps are CORE SPACER in the kit, taps CORE WELLTAP.
    minimum = level["min_islands"]
    if minimum is None:
        report("count", [], f"{len(islands)} islands, with no floor at {args.level}")
    elif len(islands) < minimum:
        failed |= report("count", [f"{len(islands)} islands, under {minimum}"], "")
    else:
        report("count", [], f"{len(islands)} islands, at least {minimum}")

    cell_area = 0.0
    spare_area = 0.0
    left_out = {}
    for name, component in components.items():
        macro = macros.get(component.master)
        if macro is None or not macro.kind.startswith("CORE"):
            left_out["macros"] = left_out.get("macros", 0) + 1
            continue
        if macro.kind in LEFT_OUT_CLASSES:
            left_out[macro.kind] = left_out.get(macro.kind, 0) + 1
            continue
        area = macro.size[0] * macro.size[1]
        cell_area += area
        if name.startswith("spare_"):
            spare_area += area
    if cell_area == 0:
        fail(f"{args.def_path}: no standard cell area")
    share = 100.0 * spare_area / cell_area
    print(f"spare_inventory: area: {cell_area:.2f} um2 of standard cells, the spares included; left out: "
          f"{left_out.get('CORE SPACER', 0)} fillers and decaps (CORE SPACER), "
          f"{left_out.get('CORE WELLTAP', 0)} taps (CORE WELLTAP), {left_out.get('macros', 0)} macros")
    if share < MIN_AREA_PCT:
        failed |= report("area", [f"spares hold {share:.2f}% of the standard cell area, under {MIN_AREA_PCT}%"], "")
    else:
        report("area", [], f"spares hold {share:.2f}% of the standard cell area, at least {MIN_AREA_PCT}%")

    if args.places:
        write_places(args.places, design, islands, dbu)

    print(f"FIGURE islands {len(islands)}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_area_um2 {spare_area:.3f}")
    print(f"FIGURE spare_area_pct {share:.3f}")
    print(f"FIGURE farthest_register_um {farthest_um:.2f}")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
