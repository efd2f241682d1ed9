#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reserved_view.py : reserved Metal5 tracks of a level as LEF
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import lef_sizes, read_def, read_settings  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    text = pathlib.Path(args.def_file).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    die, _, _, _, blockages = read_def(args.def_file)[:5]
    layer = settings["reserved_layer"]
    pitch = float(settings["reserved_pitch"])
    half = float(settings["reserved_width"]) / 2

    # Tracks as the floorplan made them, checked against the grid
    found = sorted(box for name, box in blockages["layer"] if name == layer)
    expected = []
    y = die[1]
    while y <= die[3] + 1e-6:
        expected.append((die[0], max(die[1], y - half), die[2], min(die[3], y + half)))
        y = die[1] + len(expected) * pitch
    faults = []
    for box in expected:
        if not any(all(abs(a - b) < 0.0015 for a, b in zip(box, other)) for other in found):
            faults.append(f"no {layer} reservation at y {(box[1] + box[3]) / 2:.3f}")
    for box in found:
        if not any(all(abs(a - b) < 0.0015 for a, b in zip(box, other)) for other in expected):
            faults.append(f"{layer} blockage off the track grid at {tuple(round(v, 3) for v in box)}")
    for fault in faults:
        print(f"FAIL {args.def_file}: {fault}")
    if faults:
        print(f"{len(faults)} faults, no view written")
        return 1

    # View
    name = f"{design}_reserved"
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {name}", "  CLASS COVER ;", f"  ORIGIN {-die[0] or 0.0:.3f} {-die[1] or 0.0:.3f} ;",
             f"  SIZE {die[2] - die[0]:.3f} BY {die[3] - die[1]:.3f} ;", "  OBS", f"    LAYER {layer} ;"]
    lines += [f"      RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in expected]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))

    # Read back
    sizes, _ = lef_sizes([output])
    written = len(re.findall(r"^\s+RECT ", output.read_text(), re.M))
    if name not in sizes or written != len(expected):
        print(f"FAIL {output}: view reads back with {written} tracks")
        return 1
    print(f"{output}: {written} reserved {layer} tracks at {pitch} um over "
          f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError) as fault:
        print(f"FAIL reserved view cannot run: {type(fault).__name__} {fault}")
        sys.exit(2)
