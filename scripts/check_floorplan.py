#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : floorplan rules on a placed DEF
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import pathlib
import re
import sys

ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# Settings
def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        text = pathlib.Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                classes[match.group(1)] = kind.group(1) if kind else "CORE"
    return sizes, classes


# DEF sections
def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = pathlib.Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                             section(text, "COMPONENTS")):
        name, master, _, x, y, orient = match.groups()
        components.append((name, master, float(x) / unit, float(y) / unit, orient))
    pins = []
    for match in re.finditer(r"- (\S+) \+ NET .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             section(text, "PINS"), re.S):
        name, layer, x, y = match.groups()
        pins.append((name, layer, float(x) / unit, float(y) / unit))
    supply = {}
    for match in re.finditer(r"- (VDD|VSS) \+ NET .*?;", section(text, "PINS"), re.S):
        supply.setdefault(match.group(1), set()).update(re.findall(r"\+ LAYER (\S+)", match.group(0)))
    blockages = {"placement": [], "partial": [], "layer": []}
    for line in section(text, "BLOCKAGES").splitlines():
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if not rect:
            continue
        box = tuple(float(v) / unit for v in rect.groups())
        if "LAYER" in line:
            blockages["layer"].append((line.split("LAYER")[1].split()[0], box))
        elif "PARTIAL" in line:
            blockages["partial"].append(box)
        elif "PLACEMENT" in line:
            blockages["placement"].append(box)
    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section(text, "NETS")))
    special = []
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                             section(text, "SPECIALNETS")):
        layer, width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        special.append((layer, float(width) / unit, float(x1) / unit, float(y1) / unit,
                        float(x2) / unit, float(y2) / unit))
    return die, components, pins, supply, blockages, signal_layers, special


def covered(box, rects, tolerance=0.01):
    x1, y1, x2, y2 = box
    return any(r[0] <= x1 + tolerance and r[1] <= y1 + tolerance and
               r[2] >= x2 - tolerance and r[3] >= y2 - tolerance for r in rects)


def halo_boxes(x, y, width, height, orient, halo):
    # Pin-less edges: west, east and the long edge away from the pins
    if orient == "N":
        return [(x - halo, y, x, y + height + halo), (x + width, y, x + width + halo, y + height + halo),
                (x, y + height, x + width, y + height + halo)]
    return [(x - halo, y - halo, x, y + height), (x + width, y - halo, x + width + halo, y + height),
            (x, y - halo, x + width, y)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--padding", help="masters that keep one free site each side")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = args.lef or [os.environ[name] for name in ("STDCELL_LEF", "SRAM_LEF", "PART_LEF")
                        if name in os.environ and pathlib.Path(os.environ[name]).is_file()]
    if not lefs:
        print("FAIL no LEF to size the cells")
        return 1
    sizes, classes = lef_sizes(lefs)
    die, components, pins, supply, blockages, signal_layers, special = read_def(args.def_file)
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]

    # Utilization
    halo = float(settings["macro_halo"])
    cell_area = macro_room = 0.0
    for name, master, x, y, orient in components:
        if master not in sizes:
            faults.append(f"master {master} of {name} has no LEF")
            continue
        w, h = sizes[master]
        if classes[master] == "BLOCK":
            macro_room += w * h
            if master == settings["macro_master"]:
                macro_room += (w + 2 * halo) * (h + halo) - w * h
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += w * h
    utilization = cell_area / (width * height - macro_room)
    low, high = (float(v) for v in settings["utilization_window"])
    print(f"utilization {utilization:.3f} (window {low} to {high})")
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.3f} outside {low} to {high}")

    # Keep-outs and orientation of the macros
    expected = dict(zip(settings["macro_orient"][0::2], settings["macro_orient"][1::2]))
    macros = [c for c in components if c[1] == settings["macro_master"]]
    if not macros:
        faults.append("no macro found")
    for name, master, x, y, orient in macros:
        w, h = sizes[master]
        for box in halo_boxes(x, y, w, h, orient, halo):
            if not covered(box, blockages["placement"]):
                faults.append(f"keep-out missing at {name}: {tuple(round(v, 2) for v in box)}")
        wanted = [o for pattern, o in expected.items() if fnmatch.fnmatch(name, pattern)]
        if not wanted:
            faults.append(f"no orientation rule for macro {name}")
        elif ORIENT[wanted[0]] != orient:
            faults.append(f"macro {name} is {orient}, must be {ORIENT[wanted[0]]} ({wanted[0]})")

    # Pin sides
    sides = {}
    for side, pattern in zip(settings["pin_sides"][0::2], settings["pin_sides"][1::2]):
        sides.setdefault(side, []).append(pattern)
    allowed = LAYER_ORDER[LAYER_ORDER.index(settings["signal_layers"][0]):
                          LAYER_ORDER.index(settings["signal_layers"][1]) + 1]
    groups = {}
    for name, layer, x, y in pins:
        if name in ("VDD", "VSS"):
            continue
        edge = ("north" if abs(y - die[3]) < 2 else "south" if abs(y - die[1]) < 2
                else "west" if abs(x - die[0]) < 2 else "east" if abs(x - die[2]) < 2 else "inside")
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not wanted:
            faults.append(f"pin {name} has no side rule")
        elif edge != wanted[0]:
            faults.append(f"pin {name} on the {edge} edge, must be {wanted[0]}")
        if layer not in allowed:
            faults.append(f"pin {name} on {layer}, outside the signal layers")
        bit = re.match(r"mod_(data|valid|ready)\[(\d+)\]", name)
        if bit:
            module = int(bit.group(2)) // 32 if bit.group(1) == "data" else int(bit.group(2))
            groups.setdefault(module, []).append(x)
    spans = [(min(xs), max(xs), m, len(xs)) for m, xs in sorted(groups.items())]
    for first, second in zip(spans, spans[1:]):
        if first[1] >= second[0]:
            faults.append(f"module {second[2]} pins not east of module {first[2]}")
    for low_x, high_x, module, count in spans:
        if count != int(settings["module_pins"]):
            faults.append(f"module {module} has {count} pins")

    # One free site beside each padded cell, two between padded neighbours
    if args.padding:
        padded = set(pathlib.Path(args.padding).read_text().split())
        site = 0.48
        rows = {}
        for name, master, x, y, orient in components:
            if classes.get(master) == "CORE":
                rows.setdefault(round(y, 3), []).append((x, sizes[master][0], master in padded, name))
        crowded = 0
        for cells in rows.values():
            cells.sort()
            for (x1, w1, pad1, name1), (x2, w2, pad2, name2) in zip(cells, cells[1:]):
                if x2 - (x1 + w1) < site * (pad1 + pad2) - 0.01:
                    crowded += 1
                    if crowded <= 5:
                        faults.append(f"padding broken between {name1} and {name2}")
        if crowded > 5:
            faults.append(f"{crowded} cell pairs break the padding in all")

    # Supply pins on the top supply layer alone
    pin_layer = settings["supply_layers"][-1]
    for net in ("VDD", "VSS"):
        if net not in supply:
            faults.append(f"no {net} pin")
        elif supply[net] != {pin_layer}:
            faults.append(f"{net} pins on {', '.join(sorted(supply[net]))}, must be {pin_layer} only")

    # Routing layers and reserved Metal5 tracks
    for layer in signal_layers:
        if layer not in allowed:
            faults.append(f"signal wires on {layer}, above the signal layers")
    pitch = float(settings["reserved_pitch"])
    reserved = [box for layer, box in blockages["layer"] if layer == settings["reserved_layer"]]
    if len(reserved) < int(height / pitch):
        faults.append(f"{len(reserved)} reserved {settings['reserved_layer']} tracks, expected {int(height / pitch) + 1}")
    clearance = float(settings["reserved_width"]) / 2
    for layer, strap_width, x1, y1, x2, y2 in special:
        if layer != settings["reserved_layer"] or y1 != y2:
            continue
        gap = (y1 + pitch / 2) % pitch - pitch / 2
        if abs(gap) < strap_width / 2 + clearance:
            faults.append(f"{layer} strap at y {y1:.2f} covers a reserved track")
            break

    # Core grid on its own supply layers, the macros' grid aside
    if "grid_layers" in settings:
        areas = []
        for name, master, x, y, orient in macros:
            w, h = sizes[master]
            areas.append((x - halo, y - halo, x + w + halo, y + h + halo))
        stray = {}
        for layer, wire_width, x1, y1, x2, y2 in special:
            if layer in settings["grid_layers"]:
                continue
            box = (min(x1, x2) - wire_width / 2, min(y1, y2) - wire_width / 2,
                   max(x1, x2) + wire_width / 2, max(y1, y2) + wire_width / 2)
            if not covered(box, areas):
                stray[layer] = stray.get(layer, 0) + 1
        for layer, count in sorted(stray.items()):
            faults.append(f"{count} supply wires on {layer} outside the macros, "
                          f"the core grid uses {' '.join(settings['grid_layers'])}")

    for fault in faults[:40]:
        print(f"FAIL {args.def_file}: {fault}")
    if faults:
        print(f"{len(faults)} faults")
        return 1
    print(f"{args.def_file}: floorplan rules met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
