#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# measure_floorplan.py : utilization, channels and pin sides against the plan
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import halo_boxes, lef_sizes, read_def, read_settings, section  # noqa: E402
from measure_strip import measure_strip, strip_settings  # noqa: E402

# Floorplan of the specification
START_UTILIZATION = 0.52
START_TOLERANCE   = 0.01
CHANNEL_MAX       = 30.0
ASPECT_RATIO      = 2.0
GRID_STEP         = 0.48
PLAN_SIDES        = [("mod_*", "north"), ("coinc_*", "east"), ("apb_*", "west"),
                     ("pclk", "west"), ("presetn", "west")]


def union_area(boxes):
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def utilization(def_file, settings, sizes, classes, spacers):
    die, components = read_def(def_file)[:2]
    halo = float(settings["macro_halo"])
    keep_out = []
    for name, master, x, y, orient in components:
        w, h = sizes[master]
        if classes[master] == "BLOCK":
            keep_out.append((x, y, x + w, y + h))
            if master == settings["macro_master"]:
                keep_out += halo_boxes(x, y, w, h, orient, halo)

    # Cells are counted placed or not, since the floorplan has placed only the macros
    cell_area = 0.0
    for master in re.findall(r"^\s*- \S+ (\S+)", section(pathlib.Path(def_file).read_text(), "COMPONENTS"), re.M):
        if classes[master] != "BLOCK" and master not in spacers:
            cell_area += sizes[master][0] * sizes[master][1]
    clipped = [(max(b[0], die[0]), max(b[1], die[1]), min(b[2], die[2]), min(b[3], die[3])) for b in keep_out]
    room = (die[2] - die[0]) * (die[3] - die[1]) - union_area([b for b in clipped if b[0] < b[2] and b[1] < b[3]])
    return cell_area / room


def edge(x, y, die):
    distances = {"north": abs(y - die[3]), "south": abs(y - die[1]),
                 "west": abs(x - die[0]), "east": abs(x - die[2])}
    side = min(distances, key=distances.get)
    return side if distances[side] < 2.0 else "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--strip", action="store_true", help="also the strip's regions, order and stream lengths")
    parser.add_argument("--plan", help="floorplan DEF whose regions and groups the strip is measured against")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if args.strip:
        if not settings.get("part_master"):
            print("FAIL the strip is measured on the top alone")
            return 2
        strip_settings(args.settings)
    lefs = args.lef or [os.environ[n] for n in ("STDCELL_LEF", "SRAM_LEF", "PART_LEF")
                        if os.environ.get(n) and pathlib.Path(os.environ[n]).is_file()]
    if not lefs:
        print("FAIL no LEF to size the cells")
        return 2
    sizes, classes = lef_sizes(lefs)
    spacers = set()
    for path in lefs:
        text = pathlib.Path(path).read_text(errors="replace")
        spacers.update(re.findall(r"^MACRO (\S+)\s+CLASS CORE SPACER", text, re.M))
    design = re.search(r"^DESIGN (\S+) ;", pathlib.Path(args.def_file).read_text(), re.M).group(1)
    die, components, pins = read_def(args.def_file)[:3]
    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        print(f"FAIL masters without LEF: {' '.join(missing[:5])}")
        return 2
    misses = []
    print(f"floorplan {design}: outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # Utilization of a hardened level: standard cells over the core less macros and halos
    part_master = settings.get("part_master")
    if not part_master:
        if args.start:
            start = utilization(args.start, settings, sizes, classes, spacers)
            print(f"  utilization at floorplan  {start:.3f}  (plan {START_UTILIZATION} +- {START_TOLERANCE})")
            if abs(start - START_UTILIZATION) > START_TOLERANCE:
                misses.append(f"starting utilization {start:.3f}")
        placed = utilization(args.def_file, settings, sizes, classes, spacers)
        print(f"  utilization placed        {placed:.3f}")

    # Outline of the top: width exactly twice the height, to one site step
    if part_master:
        width, height = die[2] - die[0], die[3] - die[1]
        excess = width - ASPECT_RATIO * height
        print(f"  aspect ratio              {width / height:.4f}  (plan {ASPECT_RATIO:.0f}:1, "
              f"width - {ASPECT_RATIO:.0f} x height {excess:+.2f} um, within {GRID_STEP} um)")
        if abs(excess) > GRID_STEP + 1e-6:
            misses.append(f"outline {width:.2f} x {height:.2f} um is {width / height:.4f}:1, "
                          f"{excess:+.2f} um off {ASPECT_RATIO:.0f}:1")

    # Channels between the partitions, west to east
    parts = sorted((x, y, name.replace("\\", "")) for name, master, x, y, _ in components if master == part_master)
    if part_master and len(parts) != 4:
        misses.append(f"{len(parts)} {part_master} instances, expected 4")
    for (x1, y1, name1), (x2, y2, name2) in zip(parts, parts[1:]):
        channel = x2 - (x1 + sizes[part_master][0])
        print(f"  channel {name1} to {name2}  {channel:.2f} um  (plan at most {CHANNEL_MAX})")
        if not 0 < channel <= CHANNEL_MAX:
            misses.append(f"channel {name1} to {name2} {channel:.2f} um")

    # Pin sides
    counts = {}
    modules = {}
    for name, layer, x, y in pins:
        for pattern, side in PLAN_SIDES:
            if re.fullmatch(pattern.replace("*", ".*"), name):
                found = edge(x, y, die)
                counts.setdefault((pattern, side), [0, 0])[found == side] += 1
                if found != side:
                    misses.append(f"pin {name} on the {found} edge, plan {side}")
                break
        bit = re.fullmatch(r"mod_(data|valid|ready)\[(\d+)\]", name)
        if bit:
            module = int(bit.group(2)) // 32 if bit.group(1) == "data" else int(bit.group(2))
            modules.setdefault(module, []).append(x)
    for (pattern, side), (wrong, right) in sorted(counts.items()):
        print(f"  pins {pattern:<9} {right:4d} on the {side} edge, {wrong} elsewhere")
    order = [(min(xs), max(xs), m) for m, xs in sorted(modules.items())]
    for first, second in zip(order, order[1:]):
        if first[1] >= second[0]:
            misses.append(f"module {second[2]} pins not east of module {first[2]}")
    if parts:
        for low, high, module in order:
            x, _, name = parts[module // 8]
            if low < x or high > x + sizes[part_master][0]:
                misses.append(f"module {module} pins not above {name}")
    if order:
        print(f"  module links              modules {order[0][2]} to {order[-1][2]} west to east")
    else:
        misses.append("no module link pins")

    # Strip units in their regions, west to east, and their stream lengths
    if args.strip:
        misses += measure_strip(args.def_file, args.settings, part_master, sizes, classes, lefs, args.plan)

    for miss in misses:
        print(f"MISS {design}: {miss}")
    print(f"measure {design}: {len(misses)} misses against the plan")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError) as fault:
        print(f"FAIL floorplan measure cannot run: {type(fault).__name__} {fault}")
        sys.exit(2)
