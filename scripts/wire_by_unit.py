#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_by_unit.py : routed wire length of a DEF by unit
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys


def unit_of(name):
    if "." not in name or name.startswith("u_part"):
        return None
    return re.sub(r"\\?\[.*", "", name.split(".")[0])


def routed_length(body):
    length = 0
    routed = body.split("+ ROUTED", 1)[1] if "+ ROUTED" in body else ""
    for segment in re.split(r"\bNEW\b", routed):
        segment = re.sub(r"RECT\s*\([^)]*\)", "", segment)
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            if last is None:
                point = (int(x), int(y))
            else:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--rounds", type=int, default=8)
    args = parser.parse_args()

    text = pathlib.Path(args.def_file).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match or "\nNETS " not in text or "END NETS" not in text:
        sys.exit(f"wire_by_unit: {args.def_file} has no units or no NETS section")
    dbu = int(match.group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]

    # Instances and length of each net
    nets = []
    for body in section.split(";")[1:]:
        head = body.split("+")[0]
        members = [inst for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "PIN"]
        nets.append((members, routed_length(body) / dbu))

    # Registers keep their unit's name; other cells take the unit that most
    # of their small nets lead to, round by round
    unit = {inst: unit_of(inst) for members, _ in nets for inst in members}
    for _ in range(args.rounds):
        votes = collections.defaultdict(collections.Counter)
        for members, _ in nets:
            if len(members) > 50:
                continue
            known = collections.Counter(unit[inst] for inst in members if unit[inst])
            if known:
                choice = known.most_common(1)[0][0]
                for inst in members:
                    if unit[inst] is None:
                        votes[inst][choice] += 1
        if not votes:
            break
        for inst, counts in votes.items():
            unit[inst] = counts.most_common(1)[0][0]

    # A net counts for the unit of most of its instances
    totals = collections.Counter()
    for members, length in nets:
        counts = collections.Counter(unit[inst] or "unassigned" for inst in members)
        totals[counts.most_common(1)[0][0] if counts else "ports only"] += length
    for name, length in sorted(totals.items(), key=lambda item: -item[1]):
        print(f"{name:22s} {length:12.0f} um")
    print(f"{'all':22s} {sum(totals.values()):12.0f} um")


if __name__ == "__main__":
    main()
