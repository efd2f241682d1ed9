#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# measure_strip.py : strip regions, unit order and stream lengths
# ----------------------------------------------------------------------------

import pathlib
import re

from check_floorplan import section

TOLERANCE  = 0.01
NORTH_JOIN = "root"
NAMED_ROWS = 5

# The sg13g2_dlygate cells are delays, not latches, so the names are matched
# exactly rather than by a *dl* pattern
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def tcl_list(text):
    items, index = [], 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return items
        start = index
        if text[index] == "{":
            depth = 0
            while True:
                if index == len(text):
                    raise ValueError(f"unbalanced braces in {text.strip()[:40]!r}")
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
                if depth == 0:
                    break
            items.append(text[start + 1:index - 1])
        else:
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
            if "{" in items[-1] or "}" in items[-1]:
                raise ValueError(f"stray brace in {items[-1]!r}")


# Braced blocks of "set name {...}", which may run over several lines
def read_blocks(path):
    text = pathlib.Path(path).read_text()
    blocks = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+\{", text, re.M):
        depth, index = 1, match.end()
        while depth:
            if index == len(text):
                raise ValueError(f"settings block {match.group(1)} is not closed")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        blocks[match.group(1)] = tcl_list(text[match.end():index - 1])
    return blocks


def strip_settings(path):
    blocks = read_blocks(path)
    for name in ("strip_units", "strip_ranks", "strip_north", "strip_lengths", "strip_length_margin"):
        if name not in blocks:
            raise ValueError(f"{path} has no braced {name} block")

    units, north = blocks["strip_units"], blocks["strip_north"]
    for name, items in (("strip_units", units), ("strip_north", north)):
        if not items or len(items) % 2:
            raise ValueError(f"{name} is not a list of units and prefixes")
        for prefixes in items[1::2]:
            tcl_list(prefixes)

    rows = blocks["strip_lengths"]
    if not rows or len(rows) % 3:
        raise ValueError("strip_lengths is not a list of rows of from, to and length")
    lengths = [(start, end, float(figure)) for start, end, figure in zip(rows[0::3], rows[1::3], rows[2::3])]

    # Ranks west to east, each one unit or a braced list of units
    ranks = [tcl_list(rank) for rank in blocks["strip_ranks"]]
    ranked = [unit for rank in ranks for unit in rank]
    if sorted(ranked) != sorted(units[0::2]):
        raise ValueError("strip_ranks does not hold each unit of strip_units once")

    margin = blocks["strip_length_margin"]
    if len(margin) != 2:
        raise ValueError("strip_length_margin is not a share and an absolute margin")
    found = re.search(r"^\s*set\s+strip_region_margin\s+(\S+)\s*$", pathlib.Path(path).read_text(), re.M)
    if not found:
        raise ValueError(f"{path} has no strip_region_margin")
    return units[0::2], ranks, north[0::2], lengths, (float(margin[0]), float(margin[1])), float(found.group(1))


# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------

# Direction and first port rectangle's centre of every pin, by master
def lef_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = [None, None]
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin][0] = words[1]
            elif words[0] == "RECT" and pin and pins[macro][pin][1] is None:
                x1, y1, x2, y2 = [float(w) for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)][-4:]
                pins[macro][pin][1] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return pins


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def has_section(text, name):
    return re.search(r"^%s \d+ ;" % name, text, re.M) is not None


def read_regions(text, unit):
    regions = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "REGIONS"), re.M | re.S):
        corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        values = [float(v) / unit for corner in corners for v in corner]
        if not values or len(values) % 4:
            raise ValueError(f"region {match.group(1)} has an odd number of corners")
        regions[match.group(1)] = [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                                   for x1, y1, x2, y2 in zip(*[iter(values)] * 4)]
    return regions


def read_groups(text):
    groups = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "GROUPS"), re.M | re.S):
        words = match.group(2).split()
        cut = words.index("+") if "+" in words else len(words)
        region = re.search(r"\+ REGION (\S+)", match.group(2))
        groups[match.group(1)] = (words[:cut], region.group(1) if region else None)
    return groups


# Every component's master, and its placement where it has one
def read_components(text, unit):
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = (match.group(2), (float(place.group(1)) / unit, float(place.group(2)) / unit,
                                                       place.group(3)) if place else None)
    return components


def read_nets(text):
    nets, pins_of = [], {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        connections = [c for c in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if c[0] not in ("PIN", "*")]
        for name, pin in connections:
            pins_of.setdefault(name, []).append((pin, len(nets)))
        nets.append(connections)
    return nets, pins_of


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def cell_box(master, place, sizes):
    x, y, orient = place
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


# Whether the box lies in the union of the region's boxes: what is left of
# it once every box is cut away must be empty
def inside(box, region, margin=0.0):
    rest = [box]
    for x1, y1, x2, y2 in region:
        grow = TOLERANCE + margin
        x1, y1, x2, y2 = x1 - grow, y1 - grow, x2 + grow, y2 + grow
        pieces = []
        for a1, b1, a2, b2 in rest:
            if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
                pieces.append((a1, b1, a2, b2))
                continue
            if a1 < x1:
                pieces.append((a1, b1, x1, b2))
            if a2 > x2:
                pieces.append((x2, b1, a2, b2))
            if b1 < y1:
                pieces.append((max(a1, x1), b1, min(a2, x2), y1))
            if b2 > y2:
                pieces.append((max(a1, x1), y2, min(a2, x2), b2))
        rest = pieces
        if not rest:
            return True
    return False


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def pin_point(place, size, offset):
    x, y, orient = place
    px, py = offset
    flips = {"N": (px, py), "S": (size[0] - px, size[1] - py),
             "FN": (size[0] - px, py), "FS": (px, size[1] - py)}
    if orient not in flips:
        raise ValueError(f"partition orientation {orient} not handled")
    return (x + flips[orient][0], y + flips[orient][1])


# Registers first reached forward from the instance's stream outputs,
# through any gates and buffers between
def first_registers(instance, components, nets, pins_of, pins, classes):
    master = components[instance][0]
    stack = [net for pin, net in pins_of.get(instance, [])
             if pin.startswith("str_") and pins[master].get(pin, [None])[0] == "OUTPUT"]
    seen, found = set(), set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in nets[net]:
            sink = components.get(name, (None,))[0]
            if pins.get(sink, {}).get(pin, [None])[0] != "INPUT":
                continue
            if SEQUENTIAL.match(sink):
                found.add(name)
            elif classes.get(sink) != "BLOCK":
                stack += [out for out_pin, out in pins_of[name] if pins[sink].get(out_pin, [None])[0] == "OUTPUT"]
    return found


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------

def measure_strip(def_file, settings_file, part_master, sizes, classes, lefs, plan_file=None):
    units, ranks, north, lengths, (share, absolute), region_margin = strip_settings(settings_file)
    text = pathlib.Path(def_file).read_text()
    plan = pathlib.Path(plan_file).read_text() if plan_file else text
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    plan_unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", plan).group(1))
    misses = []
    for name in ("REGIONS", "GROUPS"):
        if not has_section(plan, name):
            misses.append(f"no {name} section, so no strip plan to measure against")
    if misses:
        return misses

    # The floorplan's regions and groups, the cells where the layout put them.
    # Repair may remove a member, which is then counted apart.
    regions = read_regions(plan, plan_unit)
    groups = read_groups(plan)
    components = read_components(text, unit)

    # Members inside their regions
    centres = {}
    for group, (members, region) in groups.items():
        if region not in regions:
            misses.append(f"group {group} has no region" if region is None else
                          f"group {group} names region {region}, which does not exist")
            continue
        outside, unplaced, points = [], [], []
        removed = 0
        near = 0
        for member in members:
            if plan_file and member not in components:
                removed += 1
                continue
            master, place = components.get(member, (None, None))
            if place is None:
                unplaced.append(plain(member))
                continue
            box = cell_box(master, place, sizes)
            points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            if not inside(box, regions[region], region_margin):
                outside.append(plain(member))
            elif not inside(box, regions[region]):
                near += 1
        if points:
            centres[group] = centroid(points)
        where = f"centroid {centres[group][0]:8.2f} {centres[group][1]:7.2f}" if points else "no placed member"
        print(f"  group {plain(group):<40} {len(points) - len(outside) - near:5d} inside, {near:4d} within "
              f"{region_margin:g} um, {len(outside):4d} beyond, {removed:3d} removed  {where}")
        if outside:
            misses.append(f"group {plain(group)}: {len(outside)} of {len(points)} members outside its region "
                          f"({' '.join(outside[:NAMED_ROWS])}{' ...' if len(outside) > NAMED_ROWS else ''})")
        if not points:
            misses.append(f"group {plain(group)} has no placed member")
        elif unplaced:
            misses.append(f"group {plain(group)}: {len(unplaced)} members not placed ({' '.join(unplaced[:NAMED_ROWS])})")

    # Units west to east, and the north lane from the root
    for name in units + north:
        if name not in groups:
            misses.append(f"unit {name} has no group")
    if NORTH_JOIN not in units:
        misses.append(f"strip_units has no unit {NORTH_JOIN} for the north lane to join")
    # Every unit of a rank lies west of every unit of the next one
    chains = [[[name] for name in [NORTH_JOIN] + north]]
    chains.append([[name for name in rank if name in centres] for rank in ranks])
    for chain in chains:
        chain = [rank for rank in chain if rank]
        for west_rank, east_rank in zip(chain, chain[1:]):
            west = max(west_rank, key=lambda name: centres[name][0])
            east = min(east_rank, key=lambda name: centres[name][0])
            if centres[east][0] <= centres[west][0]:
                misses.append(f"unit {east} at x {centres[east][0]:.2f} not east of {west} at x {centres[west][0]:.2f}")
    for title, chain in (("order west to east", units), ("north lane", [NORTH_JOIN] + north)):
        known = " ".join(f"{name} {centres[name][0]:.0f}" for name in chain if name in centres)
        print(f"  {title:<25} {known or 'no unit placed'}")

    # Stream lengths
    parts = {plain(name): name for name, (master, _) in components.items() if master == part_master}
    if any(start in parts for start, _, _ in lengths):
        nets, pins_of = read_nets(text)
        pins = lef_pins(lefs)
    for start, end, figure in lengths:
        row = f"{start} to {end}"
        if end not in units + north or (start not in parts and start not in units + north):
            misses.append(f"strip_lengths row {row} names an unknown unit or instance")
            continue
        lost = [name for name in (start, end) if name not in parts and name not in centres]
        if lost:
            misses.append(f"stream {row} not measured, {lost[0]} has no placed member")
            continue
        note = ""
        if start in parts:
            name = parts[start]
            master, place = components[name]
            if place is None:
                misses.append(f"stream {row} not measured, {start} is not placed")
                continue
            points = [pin_point(place, sizes[master], offset) for pin, (_, offset) in pins.get(master, {}).items()
                      if pin.startswith("str_") and offset]
            registers = first_registers(name, components, nets, pins_of, pins, classes)
            placed = [components[r] for r in registers if components[r][1]]
            if not points or not placed:
                misses.append(f"stream {row} not measured, no stream pins or no registers reached")
                continue
            boxes = [cell_box(m, p, sizes) for m, p in placed]
            far = centroid([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in boxes])
            near = centroid(points)
            held = len(registers & set(groups[end][0]))
            note = f"  ({len(registers)} registers, {held} in {end})"
            if 2 * held <= len(registers):
                misses.append(f"stream {row}: {held} of the {len(registers)} registers reached lie in {end}")
        else:
            near, far = centres[start], centres[end]
        length = abs(far[0] - near[0]) + abs(far[1] - near[1])
        limit = figure * (1 + share) + absolute
        print(f"  stream {row:<30} figure {figure:6.0f}  placed {length:7.1f}  limit {limit:6.0f} um{note}")
        if length > limit:
            misses.append(f"stream {row} {length:.1f} um, limit {limit:.0f} um (figure {figure:.0f})")
    return misses
