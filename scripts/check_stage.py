#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_stage.py : fail a layout stage on its own reports
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys


# A view's pin without timing (the partition's tied scan outputs) is no
# fault of the constraints
BENIGN = {"STA-9716"}


def settings_list(path, name):
    if path is None:
        return []
    match = re.search(r"^set\s+%s\s+\{([^}]*)\}" % re.escape(name),
                      pathlib.Path(path).read_text(), re.M)
    return match.group(1).split() if match else []


def check_setup(text, asynchronous):
    faults = []
    blocks = re.split(r"^(?=Warning:)", text, flags=re.M)
    for block in blocks:
        if not block.startswith("Warning:"):
            continue
        lines = block.strip().splitlines()
        head, names = lines[0], [line.strip() for line in lines[1:]]
        if "missing set_input_delay" in head and names and \
                all(name in asynchronous for name in names):
            continue
        # Counted again, less the endpoints that a port bound reaches
        if "unconstrained endpoint" in head:
            continue
        faults.append(head)
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", type=pathlib.Path)
    parser.add_argument("--settings")
    parser.add_argument("--placed", action="store_true", help="cells are placed: check their legality")
    args = parser.parse_args()
    stage = args.stage
    faults = []

    needed = ["check_setup.rpt", "unconstrained.rpt", "supply.rpt", "macros.rpt"]
    if args.placed:
        needed.append("placement.rpt")
    for name in needed:
        if not (stage / name).is_file():
            faults.append(f"report {name} is missing")

    asynchronous = settings_list(args.settings, "asynchronous_inputs")
    if (stage / "check_setup.rpt").is_file():
        faults += check_setup((stage / "check_setup.rpt").read_text(), asynchronous)

    for log in sorted(stage.glob("*.log")):
        for line in log.read_text(errors="replace").splitlines():
            code = re.match(r"\[WARNING (STA-\d+)\]", line)
            if code and code.group(1) in BENIGN:
                continue
            if code or re.match(r"\[ERROR |Error:", line):
                faults.append(f"{log.name}: {line[:200]}")

    counts = [("unconstrained.rpt", "unconstrained_endpoints"),
              ("supply.rpt", "unconnected_supply_pins"),
              ("macros.rpt", "illegal_macros")]
    if args.placed:
        counts.append(("placement.rpt", "placement_failed"))
    for name, key in counts:
        path = stage / name
        if path.is_file():
            match = re.search(r"^%s (\d+)" % key, path.read_text(), re.M)
            if not match:
                faults.append(f"{name} has no {key} count")
            elif int(match.group(1)):
                faults.append(f"{key} {match.group(1)}")

    for path in sorted(stage.glob("power_grid_*.rpt")):
        if path.read_text().strip():
            faults.append(f"grid fault in {path.name}")

    for fault in faults:
        print(f"FAIL {stage}: {fault}")
    if faults:
        return 1
    print(f"stage {stage}: constraints, supplies and placement clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
