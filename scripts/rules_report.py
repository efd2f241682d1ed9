#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rules_report.py : manufacturability rules on a routed DEF
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import read_def, read_settings, section  # noqa: E402


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", pathlib.Path(path).read_text(errors="replace"))
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def find_end(tokens, start, name):
    for k in range(start, len(tokens) - 1):
        if tokens[k].upper() == "END" and tokens[k + 1] == name:
            return k
    raise Unparsed(f"no END {name}")


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def parse_rects(tokens, dbu):
    shapes, layer = [], None
    for words in statements(tokens):
        key = words[0].upper()
        if key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            numbers = [float(v) for v in words[-4:]]
            x1, y1, x2, y2 = (round(v * dbu) for v in numbers)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif key == "POLYGON":
            numbers = [round(float(v) * dbu) for v in words[1:] if re.match(r"-?[\d.]+$", v)]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def read_lef(paths, dbu):
    layers, vias, macros = {}, {}, {}
    for path in paths:
        tokens = lef_tokens(path)
        i = 0
        while i < len(tokens):
            word = tokens[i].upper()
            if word == "LAYER":
                name = tokens[i + 1]
                end = find_end(tokens, i + 2, name)
                layers[name] = parse_layer(tokens[i + 2:end])
                i = end + 2
            elif word == "VIA":
                name = tokens[i + 1]
                end = find_end(tokens, i + 2, name)
                vias[name] = parse_rects(tokens[i + 2:end], dbu)
                i = end + 2
            elif word == "MACRO":
                name = tokens[i + 1]
                end = find_end(tokens, i + 2, name)
                macros[name] = parse_macro(tokens[i + 2:end], dbu)
                i = end + 2
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                i = find_end(tokens, i + 2, tokens[i + 1]) + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                i = find_end(tokens, i + 1, tokens[i]) + 2
            elif word == "END" and i + 1 < len(tokens) and tokens[i + 1].upper() == "LIBRARY":
                break
            else:
                while i < len(tokens) and tokens[i] != ";":
                    i += 1
                i += 1
    return layers, vias, macros


def parse_layer(tokens):
    layer = {"type": None, "width": None, "spacing": None, "table": None}
    for words in statements(tokens):
        key = words[0].upper()
        if key == "TYPE":
            layer["type"] = words[1].upper()
        elif key == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif key == "SPACING" and layer["spacing"] is None:
            layer["spacing"] = float(words[1])
        elif key == "SPACINGTABLE":
            values = words[2:]
            widths = [k for k, v in enumerate(values) if v.upper() == "WIDTH"]
            lengths = [float(v) for v in values[:widths[0]]]
            rows = []
            for start, stop in zip(widths, widths[1:] + [len(values)]):
                row = [float(v) for v in values[start + 1:stop]]
                rows.append((row[0], row[1:]))
            layer["table"] = (lengths, rows)
            layer["spacing"] = rows[0][1][0]
    return layer


def parse_macro(tokens, dbu):
    macro = {"class": "", "size": (0, 0), "pins": {}}
    i = 0
    while i < len(tokens):
        word = tokens[i].upper()
        if word == "PIN":
            name = tokens[i + 1]
            end = find_end(tokens, i + 2, name)
            body = tokens[i + 2:end]
            pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": parse_rects(body, dbu)}
            for words in statements(body):
                if words[0].upper() in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1].upper()
            macro["pins"][name] = pin
            i = end + 2
        elif word == "OBS":
            while tokens[i].upper() != "END":
                i += 1
            i += 1
        else:
            words = []
            while i < len(tokens) and tokens[i] != ";":
                words.append(tokens[i])
                i += 1
            i += 1
            if words and words[0].upper() == "CLASS":
                macro["class"] = " ".join(words[1:]).upper()
            elif words and words[0].upper() == "SIZE":
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
    return macro


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            stripped = line.strip()
            match = re.match(r'(cell|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
            if match and match.group(1) == "cell":
                cell = cells.setdefault(match.group(2), {"pins": {}, "ff": False, "gate": False})
                cell_depth = depth
            elif match and cell is not None and pin is None:
                pin = cell["pins"].setdefault(match.group(2), {"direction": None, "function": None})
                pin_depth = depth
            elif cell is not None and re.match(r"ff\s*\(", stripped):
                cell["ff"] = True
            elif cell is not None and stripped.startswith("clock_gating_integrated_cell"):
                cell["gate"] = True
            elif pin is not None:
                attribute = re.match(r'(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;', stripped)
                if attribute:
                    pin[attribute.group(1)] = attribute.group(2).strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def signal_pins(cell):
    return [n for n, p in cell["pins"].items() if p["direction"] in ("input", "output", "inout")]


def repeater(cell):
    inputs = [n for n, p in cell["pins"].items() if p["direction"] == "input"]
    outputs = [p for p in cell["pins"].values() if p["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0]["function"]:
        return False
    function = outputs[0]["function"].replace(" ", "")
    return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})", f"({inputs[0]})'")


# ----------------------------------------------------------------------------
# DEF routing
# ----------------------------------------------------------------------------

ORIENTS = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "E":  lambda x, y, w, h: (y, w - x),
    "W":  lambda x, y, w, h: (h - y, x),
    "FE": lambda x, y, w, h: (y, x),
    "FW": lambda x, y, w, h: (h - y, w - x),
}


def place_rect(rect, x, y, orient, size):
    if orient not in ORIENTS:
        raise Unparsed(f"orientation {orient}")
    turn = ORIENTS[orient]
    corners = [turn(rect[0], rect[1], *size), turn(rect[2], rect[3], *size)]
    xs, ys = [c[0] for c in corners], [c[1] for c in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def def_tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def read_vias(text, routing):
    vias = {}
    for statement in section(text, "VIAS").split(";"):
        tokens = def_tokens(statement)
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Unparsed(f"VIAS near {' '.join(tokens[:6])}")
        name, shapes, rule = tokens[1], [], {}
        i = 2
        while i < len(tokens):
            if tokens[i] == "+" and tokens[i + 1] == "RECT":
                layer = tokens[i + 2]
                x1, y1, x2, y2 = (int(tokens[k]) for k in (i + 4, i + 5, i + 8, i + 9))
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                i += 11
            elif tokens[i] == "+" and tokens[i + 1] == "LAYERS":
                rule["layers"] = (tokens[i + 2], tokens[i + 4])
                i += 5
            elif tokens[i] == "+" and tokens[i + 1] in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[tokens[i + 1]] = [int(v) for v in tokens[i + 2:i + 4]]
                i += 4
            elif tokens[i] == "+" and tokens[i + 1] in ("ENCLOSURE", "OFFSET"):
                rule[tokens[i + 1]] = [int(v) for v in tokens[i + 2:i + 6]]
                i += 6
            elif tokens[i] == "+" and tokens[i + 1] in ("VIARULE", "PATTERN"):
                i += 3
            else:
                raise Unparsed(f"via {name} at {' '.join(tokens[i:i + 4])}")
        if rule:
            columns, rows = rule["ROWCOL"][1], rule["ROWCOL"][0]
            width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
            height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
            ox, oy = rule.get("ORIGIN", [0, 0])
            offset = rule.get("OFFSET", [0, 0, 0, 0])
            enclosure = rule["ENCLOSURE"]
            for k, layer in enumerate(rule["layers"]):
                ex, ey = enclosure[2 * k], enclosure[2 * k + 1]
                cx, cy = ox + offset[2 * k], oy + offset[2 * k + 1]
                shapes.append((layer, (cx - width // 2 - ex, cy - height // 2 - ey,
                                       cx + width // 2 + ex, cy + height // 2 + ey)))
        vias[name] = [(layer, rect) for layer, rect in shapes if layer in routing]
    return vias


def wire_rect(start, end, half, extension):
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = extension if e1 is None else e1
    e2 = extension if e2 is None else e2
    if y1 == y2:
        low, high = (x1, e1), (x2, e2)
        if x1 > x2:
            low, high = high, low
        return (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
    if x1 == x2:
        low, high = (y1, e1), (y2, e2)
        if y1 > y2:
            low, high = high, low
        return (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
    raise Unparsed(f"diagonal wire ({x1} {y1}) ({x2} {y2})")


def parse_route(tokens, i, special, widths, vias, routing, rule_widths):
    """Shapes of one routed statement from tokens[i] (the layer after ROUTED)
    up to the next attribute, as (layer, rect, kind, tapered)."""
    shapes = []
    while i < len(tokens):
        layer = tokens[i]
        if layer not in routing:
            raise Unparsed(f"route on unknown layer {layer}")
        i += 1
        width, tapered = None, False
        if special:
            width = int(tokens[i])
            i += 1
        while i < len(tokens) and tokens[i] in ("TAPER", "TAPERRULE", "STYLE", "+", "MASK"):
            if tokens[i] == "TAPER":
                tapered = True
                i += 1
            elif tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                i += 3
            elif tokens[i] == "+":
                return shapes, i
            else:
                tapered = tokens[i] == "TAPERRULE" or tapered
                i += 2
        if width is None:
            width = widths[layer] if tapered else rule_widths.get(layer, widths[layer])
        point = None
        while i < len(tokens) and tokens[i] not in ("NEW", "+"):
            token = tokens[i]
            if token == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                new = (x, y, extension)
                if point is not None:
                    shapes.append((layer, wire_rect(point, new, width // 2, width // 2), "wire", tapered))
                point = new
                i = close + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
                shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2),
                               "patch", tapered))
                i += 7
            elif token == "VIRTUAL":
                close = tokens.index(")", i)
                point = (int(tokens[i + 2]), int(tokens[i + 3]), None)
                i = close + 1
            elif token == "MASK":
                i += 2
            elif token in vias:
                via_layers = []
                for via_layer, rect in vias[token]:
                    shapes.append((via_layer, (point[0] + rect[0], point[1] + rect[1],
                                               point[0] + rect[2], point[1] + rect[3]), "via", False))
                    via_layers.append(via_layer)
                others = [v for v in via_layers if v != layer]
                layer = others[0] if others else layer
                width = rule_widths.get(layer, widths[layer]) if not special else width
                i += 2 if i + 1 < len(tokens) and tokens[i + 1] in ORIENTS else 1
            else:
                raise Unparsed(f"route token {token}")
        if i < len(tokens) and tokens[i] == "NEW":
            i += 1
            continue
        return shapes, i
    return shapes, i


def read_rules(text):
    rules = {}
    for statement in section(text, "NONDEFAULTRULES").split(";"):
        tokens = def_tokens(statement)
        if not tokens:
            continue
        rule = {}
        for k, token in enumerate(tokens):
            if token == "LAYER" and tokens[k - 1] == "+":
                stop = tokens.index("+", k) if "+" in tokens[k:] else len(tokens)
                values = dict(zip(tokens[k + 2:stop:2], tokens[k + 3:stop:2]))
                rule[tokens[k + 1]] = {"width": int(values.get("WIDTH", 0)),
                                       "spacing": int(values["SPACING"]) if "SPACING" in values else None}
        rules[tokens[1]] = rule
    return rules


def read_nets(text, name, widths, vias, routing, rules):
    nets = {}
    special = name == "SPECIALNETS"
    for statement in section(text, name).split(";"):
        tokens = def_tokens(statement)
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Unparsed(f"{name} near {' '.join(tokens[:6])}")
        net = {"name": tokens[1], "pins": [], "use": "SIGNAL", "rule": None, "shapes": []}
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            close = tokens.index(")", i)
            net["pins"].append((tokens[i + 1], tokens[i + 2]))
            i = close + 1
        while i < len(tokens):
            if tokens[i] != "+":
                raise Unparsed(f"net {net['name']} at {' '.join(tokens[i:i + 4])}")
            key = tokens[i + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                start = i + 3 if key == "SHIELD" else i + 2
                rule = rules.get(net["rule"], {}) if net["rule"] else {}
                rule_widths = {layer: r["width"] for layer, r in rule.items() if r["width"]}
                shapes, i = parse_route(tokens, start, special, widths, vias, routing, rule_widths)
                net["shapes"].extend(shapes)
            elif key == "RECT" and special:
                layer = tokens[i + 2]
                x1, y1, x2, y2 = (int(tokens[k]) for k in (i + 4, i + 5, i + 8, i + 9))
                net["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)),
                                      "rect", False))
                i += 11
            elif key == "NONDEFAULTRULE":
                net["rule"] = tokens[i + 2]
                i += 3
            elif key == "USE":
                net["use"] = tokens[i + 2]
                i += 3
            elif key in ("SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "VOLTAGE", "ESTCAP", "FIXEDBUMP"):
                i += 3
            elif key == "PROPERTY":
                i += 4
            else:
                raise Unparsed(f"net {net['name']} attribute {key}")
        if net["rule"] and net["rule"] not in rules:
            raise Unparsed(f"net {net['name']} names the undefined rule {net['rule']}")
        nets[net["name"]] = net
    return nets


def read_pin_shapes(text):
    shapes = []
    for statement in section(text, "PINS").split(";"):
        tokens = def_tokens(statement)
        if not tokens:
            continue
        ports, current = [], None
        for k, token in enumerate(tokens):
            if token == "PORT" or (token == "LAYER" and current is None):
                current = {"rects": [], "at": None}
                ports.append(current)
            if token == "LAYER":
                x1, y1, x2, y2 = (int(tokens[k + j]) for j in (3, 4, 7, 8))
                current["rects"].append((tokens[k + 1], (x1, y1, x2, y2)))
            elif token in ("PLACED", "FIXED", "COVER"):
                current["at"] = (int(tokens[k + 2]), int(tokens[k + 3]), tokens[k + 5])
        for port in ports:
            if port["rects"] and port["at"] is None:
                raise Unparsed(f"pin {tokens[1]} has a shape but no location")
            for layer, rect in port["rects"]:
                x, y, orient = port["at"]
                turn = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
                if orient not in turn:
                    raise Unparsed(f"pin {tokens[1]} orientation {orient}")
                sx, sy = turn[orient]
                xs, ys = (x + sx * rect[0], x + sx * rect[2]), (y + sy * rect[1], y + sy * rect[3])
                shapes.append((tokens[1], layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def read_fills(text):
    fills = []
    for line in section(text, "FILLS").splitlines():
        match = re.search(r"LAYER (\S+)", line)
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            fills.append((match.group(1), tuple(int(v) for v in rect)))
    return fills


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def um(value, dbu):
    return f"{value / dbu:.3f}"


def where(rect, dbu):
    return f"({um(rect[0], dbu)} {um(rect[1], dbu)}) ({um(rect[2], dbu)} {um(rect[3], dbu)})"


def trace_clocks(roots, nets, components, macros, cells, part_master):
    """Trunk and leaf nets of each clock, following repeaters and clock gates."""
    master_of = {name: master for name, master, *_ in components}
    driven = {}
    for net in nets.values():
        for inst, pin in net["pins"]:
            if inst != "PIN" and macros[master_of[inst]]["pins"][pin]["direction"] == "OUTPUT":
                driven.setdefault(inst, []).append(net["name"])
    trunk, leaf = {}, {}
    for root in roots:
        seen, queue = set(), [root]
        while queue:
            net_name = queue.pop()
            if net_name in seen:
                continue
            seen.add(net_name)
            endpoint, sinks = False, 0
            for inst, pin in nets[net_name]["pins"]:
                if inst == "PIN" or macros[master_of[inst]]["pins"][pin]["direction"] != "INPUT":
                    continue
                sinks += 1
                master = master_of[inst]
                cell = cells.get(master)
                if master == part_master:
                    continue
                if cell and repeater(cell):
                    queue.extend(driven.get(inst, []))
                    continue
                endpoint = True
                if cell and cell["gate"] and cell["pins"].get(pin, {}).get("clock") == "true":
                    queue.extend(driven.get(inst, []))
            (leaf if endpoint or not sinks else trunk)[net_name] = root
    return trunk, leaf


def pin_boxes(net, components, macros, pin_shapes, dbu):
    placed = {name: (master, round(x * dbu), round(y * dbu), orient) for name, master, x, y, orient in components}
    boxes = []
    for inst, pin in net["pins"]:
        if inst == "PIN":
            boxes.extend(rect for name, layer, rect in pin_shapes if name == pin)
            continue
        master, x, y, orient = placed[inst]
        for layer, rect in macros[master]["pins"][pin]["shapes"]:
            boxes.append(place_rect(rect, x, y, orient, macros[master]["size"]))
    return boxes


def near(rect, boxes, margin):
    return any(rect[0] < b[2] + margin and rect[2] > b[0] - margin and
               rect[1] < b[3] + margin and rect[3] > b[1] - margin for b in boxes)


def spacing_needed(layer, width, length, dbu):
    if not layer["table"]:
        return round(layer["spacing"] * dbu)
    lengths, rows = layer["table"]
    row = [spacings for low, spacings in rows if width >= round(low * dbu)][-1]
    column = [k for k, low in enumerate(lengths) if length >= round(low * dbu)][-1]
    return round(row[column] * dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True, help="clock root port")
    parser.add_argument("--clock-layers", nargs=2, default=["Metal4", "Metal5"])
    parser.add_argument("--access", type=float, default=3.0,
                        help="um around a pin of the net in which trunk shapes may use lower layers")
    parser.add_argument("--placed", action="store_true",
                        help="placed DEF: padding, pins and supply shapes only")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = args.lef or [os.environ[n] for n in ("TECH_LEF", "STDCELL_LEF", "SRAM_LEF", "PART_LEF")
                        if os.environ.get(n) and pathlib.Path(os.environ[n]).is_file()]
    libraries = args.liberty or [os.environ[n] for n in ("STDCELL_SLOW_LIB",) if os.environ.get(n)]
    text = pathlib.Path(args.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    layers, lef_vias, macros = read_lef(lefs, dbu)
    cells = read_liberty(libraries)
    if not cells:
        raise Unparsed("no Liberty cells read")
    routing = {n for n, layer in layers.items() if layer["type"] == "ROUTING"}
    widths = {n: round(layers[n]["width"] * dbu) for n in routing}
    vias = {n: [(layer, rect) for layer, rect in shapes if layer in routing] for n, shapes in lef_vias.items()}
    vias.update(read_vias(text, routing))
    rules = read_rules(text)
    nets = read_nets(text, "NETS", widths, vias, routing, rules)
    special = read_nets(text, "SPECIALNETS", widths, vias, routing, rules)
    pin_shapes = read_pin_shapes(text)
    die, components = read_def(args.def_file)[:2]
    unknown = sorted({master for _, master, *_ in components if master not in macros})
    if unknown:
        raise Unparsed(f"masters without LEF: {' '.join(unknown[:5])}")
    if len(components) != len(section(text, "COMPONENTS").split(";")) - 1:
        raise Unparsed("unplaced components")
    routed = sum(1 for net in nets.values() if net["shapes"])
    if not args.placed and not routed:
        raise Unparsed("no routed signal net; give --placed for a placed DEF")
    print(f"rules {design}: {len(components)} components, {len(nets)} nets, {routed} routed")
    breaches = {"clock": [], "padding": [], "reserved": []}

    # Clock trunk: non-default rule at double spacing, Metal4 and Metal5 only
    part_master = settings.get("part_master")
    for root in args.clock:
        if root not in nets:
            raise Unparsed(f"no net {root} for the clock root")
    trunk, leaf = trace_clocks(args.clock, nets, components, macros, cells, part_master)
    margin = round(args.access * dbu)
    for root in args.clock:
        count = sum(1 for r in trunk.values() if r == root)
        print(f"clock {root}: {count} trunk nets, {sum(1 for r in leaf.values() if r == root)} leaf nets")
        if not args.placed and not count:
            breaches["clock"].append(f"clock {root}: no buffered trunk, rule cannot be judged")
    if not args.placed:
        for net_name in sorted(trunk):
            net = nets[net_name]
            rule = rules.get(net["rule"])
            if rule is None:
                breaches["clock"].append(f"trunk net {net_name}: no non-default rule")
            else:
                for layer_name in args.clock_layers:
                    least = 2 * round(layers[layer_name]["spacing"] * dbu)
                    spacing = rule.get(layer_name, {}).get("spacing")
                    if spacing is None or spacing < least:
                        breaches["clock"].append(f"trunk net {net_name}: rule {net['rule']} spacing "
                                                 f"{um(spacing or 0, dbu)} on {layer_name}, "
                                                 f"below {um(least, dbu)}")
            if not net["shapes"]:
                breaches["clock"].append(f"trunk net {net_name}: not routed")
            boxes = pin_boxes(net, components, macros, pin_shapes, dbu)
            for layer, rect, kind, tapered in net["shapes"]:
                lower = layer not in args.clock_layers
                if (lower or (tapered and kind == "wire")) and not near(rect, boxes, margin):
                    detail = f"{kind} on {layer}" if lower else f"default-width wire on {layer}"
                    breaches["clock"].append(f"trunk net {net_name}: {detail} at {where(rect, dbu)}")

    # Padding: one free site each side of flip-flops and of cells with five or more signal pins
    padded = {name for name, cell in cells.items()
              if name in macros and macros[name]["class"].startswith("CORE")
              and (cell["ff"] or len(signal_pins(cell)) >= 5)}
    site = min(int(step) for step in re.findall(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ",
                                                text, re.M))
    rows = {}
    for name, master, x, y, orient in components:
        kind = macros[master]["class"]
        if kind.startswith("CORE") and "SPACER" not in kind:
            rows.setdefault(round(y * dbu), []).append((round(x * dbu), macros[master]["size"][0],
                                                        master in padded, name, master))
    padded_count = 0
    for y, row in sorted(rows.items()):
        row.sort()
        padded_count += sum(1 for cell in row if cell[2])
        for (x1, w1, pad1, name1, master1), (x2, w2, pad2, name2, master2) in zip(row, row[1:]):
            gap = x2 - (x1 + w1)
            if (pad1 or pad2) and gap < site * (pad1 + pad2):
                breaches["padding"].append(f"{name1} ({master1}) and {name2} ({master2}) "
                                           f"{um(gap, dbu)} um apart at ({um(x1 + w1, dbu)} {um(y, dbu)})")
    print(f"padding: {len(padded)} padded masters from the Liberty, {padded_count} padded cells")

    # Reserved tracks: no shape within spacing of a reserved track
    layer_name = settings["reserved_layer"]
    layer = layers[layer_name]
    pitch = round(float(settings["reserved_pitch"]) * dbu)
    half = round(float(settings["reserved_width"]) * dbu) // 2
    die_dbu = [round(v * dbu) for v in die]
    tracks = (die_dbu[3] - die_dbu[1]) // pitch + 1
    shapes = [(f"net {n['name']}", rect, kind) for n in nets.values()
              for lay, rect, kind, _ in n["shapes"] if lay == layer_name]
    shapes += [(f"supply {n['name']}", rect, kind) for n in special.values()
               for lay, rect, kind, _ in n["shapes"] if lay == layer_name]
    shapes += [(f"pin {name}", rect, "pin") for name, lay, rect in pin_shapes if lay == layer_name]
    shapes += [("fill", rect, "fill") for lay, rect in read_fills(text) if lay == layer_name]
    reach = max(spacing_needed(layer, 10 ** 9, 10 ** 9, dbu), 0) + half
    for owner, rect, kind in shapes:
        width = max(min(rect[2] - rect[0], rect[3] - rect[1]), 2 * half)
        length = max(0, min(rect[2], die_dbu[2]) - max(rect[0], die_dbu[0]))
        clearance = half + spacing_needed(layer, width, length, dbu)
        first = max(0, (rect[1] - reach - die_dbu[1]) // pitch)
        for k in range(first, min(tracks, (rect[3] + reach - die_dbu[1]) // pitch + 1)):
            y = die_dbu[1] + k * pitch
            if rect[1] < y + clearance and rect[3] > y - clearance:
                breaches["reserved"].append(f"{owner}: {kind} at {where(rect, dbu)} "
                                            f"on the track at y {um(y, dbu)}")
    for name, master, x, y, orient in components:
        if master == part_master and (round(y * dbu) - die_dbu[1]) % pitch:
            breaches["reserved"].append(f"{name} at y {y:.3f} is off the {um(pitch, dbu)} um track grid")
    print(f"reserved {layer_name}: {tracks} tracks at {um(pitch, dbu)} um, {len(shapes)} shapes checked")

    # Report
    for rule, found in breaches.items():
        for line in found:
            print(f"BREACH {rule} {line}")
    skipped = " (clock rule not checked on a placed DEF)" if args.placed else ""
    total = sum(len(found) for found in breaches.values())
    counts = ", ".join(f"{rule} {len(found)}" for rule, found in breaches.items())
    print(f"rules {design}: {total} breaches ({counts}){skipped}")
    return 1 if total else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unparsed, OSError, KeyError, ValueError, IndexError, AttributeError) as fault:
        print(f"FAIL rules report cannot run: {type(fault).__name__} {fault}")
        sys.exit(2)
