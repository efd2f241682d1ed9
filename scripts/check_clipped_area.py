#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clipped_area.py : minimum-area findings against the whole layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


AREA_RULE = re.compile(r"Min\. (\w+) area \(µm²\) = ([\d.]+)")
POINT = re.compile(r"(-?[\d.]+),(-?[\d.]+)")


def read_report(path):
    root = ElementTree.parse(path).getroot()
    minimum = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        match = AREA_RULE.search(category.findtext("description") or "")
        if name and match:
            minimum[name] = (match.group(1), float(match.group(2)))
    items = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        value = item.findtext("values/value") or ""
        points = [(float(x), float(y)) for x, y in POINT.findall(value)]
        items.append((rule, points))
    return minimum, items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="whole layout, blocks included")
    parser.add_argument("--report", required=True, action="append", help="DRC report database")
    parser.add_argument("--layer", required=True, action="append", help="NAME=LAYER/DATATYPE")
    args = parser.parse_args()

    layers = {}
    for entry in args.layer:
        name, number = entry.split("=")
        layer, datatype = number.split("/")
        layers[name] = (int(layer), int(datatype))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    unit = 1.0 / layout.dbu
    faults = []
    checked = 0

    for report in args.report:
        minimum, items = read_report(report)
        for rule, points in items:
            if rule not in minimum:
                faults.append(f"{report}: finding of {rule}, which is no minimum-area rule")
                continue
            layer_name, least = minimum[rule]
            if layer_name not in layers or len(points) < 3:
                faults.append(f"{report}: {rule} finding on {layer_name} cannot be read")
                continue
            index = layout.layer(*layers[layer_name])
            finding = db.Polygon([db.Point(round(x * unit), round(y * unit)) for x, y in points])
            probe = finding.bbox().enlarged(1, 1)
            shapes = db.Region(top.begin_shapes_rec_touching(index, probe)).merged()
            whole = [polygon for polygon in shapes.each() if polygon.bbox().overlaps(probe)]
            area = max((polygon.area() / unit / unit for polygon in whole), default=0.0)
            checked += 1
            verdict = "met" if area >= least else "BREACH"
            print(f"{rule} at {finding.bbox()}: {area:.4f} um2 in the whole layout, "
                  f"minimum {least} ({verdict})")
            if area < least:
                faults.append(f"{rule} at {finding.bbox()}: {area:.4f} um2 below {least}")

    if checked == 0 and not faults:
        faults.append("no minimum-area finding to check")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"{checked} minimum-area findings meet their rule in the whole layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
