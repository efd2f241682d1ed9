#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# delayed_statistics.py : delayed and prompt record counts on random singles
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys
import time
from dataclasses import dataclass
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csu_model as model
from csu_model import Config, Single, Timing

# ----------------------------------------------------------------------------
# Operating range
# ----------------------------------------------------------------------------

# One tick is 1 ns, so the full rate of 135 M singles/s, one single a core
# cycle, is 0.135 singles a tick
FULL_RATE     = 0.135
POLICIES      = (0, 1, 2)
RING_MIN      = 4
OFFSET_WIDTHS = 8


@dataclass(frozen=True)
class Line:
    rate: float
    interval: int
    width: int
    judged: bool

    def per_window(self):
        return self.rate * self.width

    def offset(self):
        return OFFSET_WIDTHS * self.width


# The last two lines lie beyond the range and are printed only
LINES = (
    Line(FULL_RATE, 1, 8, True),
    Line(FULL_RATE, 1, 4, True),
    Line(FULL_RATE / 4, 4, 8, True),
    Line(FULL_RATE / 4, 4, 32, True),
    Line(FULL_RATE, 1, 20, False),
    Line(0.5, 1, 8, False),
)

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

BLOCKS         = 32
FULL_SINGLES   = 20_000
SHORT_SINGLES  = 6_000
BOUND_SIGMAS   = 4.0
LEAST_RECORDS  = 2_000
LEFT_OUT_SHARE = 0.001

# Occupancy count at one single a core cycle without a group limit, at the
# range's upper edge and beyond it
OCCUPANCY_WIDTHS  = (8, 20)
MARGIN_SIGMAS     = 2.0
OCCUPANCY_BLOCKS  = 32
OCCUPANCY_SINGLES = 20_000
OCCUPANCY_COUNTS  = range(2, 13)


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

def block_singles(seed, count, rate):
    """Poisson arrivals in whole ticks, every field drawn at random."""
    rng = random.Random(seed)
    start = rng.randrange(1 << 32)
    clock = 0.0
    singles = []
    for _ in range(count):
        clock += rng.expovariate(rate)
        singles.append(Single(rng.randrange(model.MODULES), (start + int(clock)) & model.MASK32,
                              addr=rng.randrange(4096), energy=rng.randrange(4096),
                              flags=rng.randrange(8)))
    return singles


def counted(records, start, end):
    """Records whose first timestamp lies in [start, end)."""
    total = 0
    for record in records:
        first = (record >> 96) & model.MASK32
        if model.signed_difference(first, start) >= 0 and model.signed_difference(first, end) < 0:
            total += 1
    return total


def run_block(task):
    line_index, policy, block, count, rule, groups, seed = task
    line = LINES[line_index]
    singles = block_singles(f"{seed}/{line.rate}/{block}", count, line.rate)
    config = Config(window_width=line.width, delay_offset=line.offset(), ring_min=RING_MIN, policy=policy)
    result = model.run(config, [singles], timing=Timing(prompt_interval=line.interval),
                       delayed_rule=rule, delayed_groups=groups)

    # Both windows are counted where delayed copies exist and every first
    # member has its full surroundings in the block
    start = (singles[0].ts + line.offset()) & model.MASK32
    end = singles[-1].ts
    counters = result.counters
    return {
        "line": line_index,
        "policy": policy,
        "prompt": counted(result.prompt, start, end),
        "delayed": counted(result.delayed, start, end),
        "copies": counters["singles_in"],
        "left_out": (counters["delay_drops"], counters["copy_drops"], result.group_drops or 0),
    }


# ----------------------------------------------------------------------------
# Statistics run
# ----------------------------------------------------------------------------

def judge(line, blocks):
    """Totals of one line and its verdict.

    The blocks are independent, so the summed difference of B blocks has a
    standard deviation of sqrt(B) times that of one block, which is
    estimated from the blocks themselves. Without a bias a line of 32 blocks
    exceeds the bound with a probability of 3.7e-4 (Student's t, 31 degrees
    of freedom).
    """
    differences = [block["delayed"] - block["prompt"] for block in blocks]
    count = len(differences)
    mean = sum(differences) / count
    spread = math.sqrt(sum((value - mean) ** 2 for value in differences) / (count - 1))
    summary = {
        "prompt": sum(block["prompt"] for block in blocks),
        "delayed": sum(block["delayed"] for block in blocks),
        "difference": sum(differences),
        "bound": BOUND_SIGMAS * math.sqrt(count) * spread,
        "copies": sum(block["copies"] for block in blocks),
        "left_out": [sum(block["left_out"][k] for block in blocks) for k in range(3)],
    }
    share = sum(summary["left_out"]) / summary["copies"]
    summary["share"] = share

    if not line.judged:
        summary["verdict"] = "INFO"
    elif summary["prompt"] < LEAST_RECORDS:
        summary["verdict"] = "EMPTY"
    elif share > LEFT_OUT_SHARE:
        summary["verdict"] = "LOST"
    elif abs(summary["difference"]) > summary["bound"]:
        summary["verdict"] = "FAIL"
    else:
        summary["verdict"] = "PASS"
    return summary


def line_text(line, policy, summary):
    delay_drops, copy_drops, group_drops = summary["left_out"]
    return (f"policy {policy}  rate {line.rate:6.4f}  width {line.width:2d}  offset {line.offset():3d}  "
            f"{line.per_window():4.2f} a window  "
            f"prompt {summary['prompt']:7d}  delayed {summary['delayed']:7d}  "
            f"diff {summary['difference']:+6d}  bound {summary['bound']:6.0f}  "
            f"left out {delay_drops}/{copy_drops}/{group_drops} ({summary['share']:.3%})  {summary['verdict']}")


def statistics(arguments, groups):
    count = SHORT_SINGLES if arguments.short else FULL_SINGLES
    tasks = [(index, policy, block, count, arguments.rule, groups, arguments.seed)
             for index in range(len(LINES)) for policy in POLICIES for block in range(BLOCKS)]

    started = time.time()
    with Pool(arguments.jobs) as pool:
        blocks = list(pool.imap_unordered(run_block, tasks))
    elapsed = time.time() - started

    rule = arguments.rule
    if rule == model.INSERTED_RULE:
        rule += ", no group limit" if groups is None else f", {groups} delayed groups"
    print(f"rule {rule}, WINDOW_DEPTH {model.WINDOW_DEPTH}, delay_offset {OFFSET_WIDTHS} x window_width, "
          f"ring_min {RING_MIN}, {BLOCKS} blocks of {count} singles a line")
    print(f"bound {BOUND_SIGMAS:g} sqrt(B) s on the summed difference, at least {LEAST_RECORDS} prompt records, "
          f"left out (delay/copy/group) at most {LEFT_OUT_SHARE:.1%} of delayed copies")

    verdicts = []
    for index, line in enumerate(LINES):
        if not line.judged and LINES[index - 1].judged:
            print("beyond the operating range, not judged:")
        for policy in POLICIES:
            chosen = [block for block in blocks if block["line"] == index and block["policy"] == policy]
            summary = judge(line, chosen)
            if line.judged:
                verdicts.append(summary["verdict"])
            print(line_text(line, policy, summary))

    passed = verdicts.count("PASS")
    print(f"summary: {passed} PASS, {len(verdicts) - passed} failed of {len(verdicts)} judged lines, "
          f"rule {arguments.rule}, {elapsed:.0f} s with {arguments.jobs} jobs")
    return 0 if passed == len(verdicts) else 1


# ----------------------------------------------------------------------------
# Occupancy of the delayed groups
# ----------------------------------------------------------------------------

def occupancy_block(task):
    width, block, groups, seed = task
    singles = block_singles(f"{seed}/occupancy/{block}", OCCUPANCY_SINGLES, FULL_RATE)
    config = Config(window_width=width, delay_offset=OFFSET_WIDTHS * width, ring_min=RING_MIN, policy=1)
    result = model.run(config, [singles], timing=Timing(prompt_interval=1),
                       delayed_rule=model.INSERTED_RULE, delayed_groups=groups)
    counters = result.counters
    return {
        "width": width,
        "found": result.group_occupancy,
        "copies": counters["singles_in"],
        "left_out": (counters["delay_drops"], counters["copy_drops"], result.group_drops),
    }


def occupancy(arguments):
    """Groups that can still gain a member, as found by each delayed copy."""
    tasks = [(width, block, None, arguments.seed)
             for width in OCCUPANCY_WIDTHS for block in range(OCCUPANCY_BLOCKS)]
    started = time.time()
    with Pool(arguments.jobs) as pool:
        blocks = list(pool.imap_unordered(occupancy_block, tasks))

    # Copies that need a group and find N open are left out under a limit
    # of N. A copy judged at once is never left out.
    tables = {}
    for width in OCCUPANCY_WIDTHS:
        found = {}
        copies = 0
        other_drops = 0
        for block in blocks:
            if block["width"] != width:
                continue
            copies += block["copies"]
            other_drops += block["left_out"][0] + block["left_out"][1]
            for open_groups, tally in block["found"].items():
                found[open_groups] = [found.get(open_groups, [0, 0])[k] + tally[k] for k in range(2)]
        counts = range(1, max(found) + 2)
        finding = {count: sum(sum(tally) for key, tally in found.items() if key >= count) / copies
                   for count in counts}
        needing = {count: sum(tally[0] for key, tally in found.items() if key >= count) / copies
                   for count in counts}
        tables[width] = (copies, max(found), finding, needing, other_drops / copies)

    print(f"Delayed copies at {FULL_RATE} singles a tick, one single a core cycle, no group limit, "
          f"delay_offset {OFFSET_WIDTHS} x window_width, {OCCUPANCY_BLOCKS} blocks of {OCCUPANCY_SINGLES} singles")
    print("share of delayed copies that find at least N groups open that can still gain a member")
    print("N       " + "".join(f"{'width ' + str(width):>12s}" for width in OCCUPANCY_WIDTHS))
    for count in OCCUPANCY_COUNTS:
        print(f"{count:<8d}" + "".join(f"{tables[width][2].get(count, 0.0):12.2e}" for width in OCCUPANCY_WIDTHS))
    print("copies  " + "".join(f"{tables[width][0]:12,d}" for width in OCCUPANCY_WIDTHS))
    print("most    " + "".join(f"{tables[width][1]:12d}" for width in OCCUPANCY_WIDTHS))

    # First guess at the range's upper edge, with the prompt-copy FIFO and
    # delay buffer losses counted as well
    edge = OCCUPANCY_WIDTHS[0]
    needing, other_share = tables[edge][3], tables[edge][4]
    guess = next(count for count in sorted(needing) if needing[count] + other_share <= LEFT_OUT_SHARE)
    print(f"width {edge}: copy and delay drops {other_share:.2e} of copies, first guess {guess} "
          f"with {needing[guess] + other_share:.2e} left out")

    # A limit changes the later occupancy, so the same blocks are run again
    # with limits around the guess
    runs = {}
    count = guess
    while True:
        runs[count] = limited_run(arguments, edge, count)
        if runs[count]["share"] > LEFT_OUT_SHARE:
            count += 1
        elif count > 1 and count - 1 not in runs:
            count -= 1
        else:
            break
    least = min(count for count, summary in runs.items() if summary["share"] <= LEFT_OUT_SHARE)
    for count in sorted(runs):
        summary = runs[count]
        delay_drops, copy_drops, group_drops = summary["left_out"]
        print(f"width {edge} with {count:2d} groups: left out {delay_drops}/{copy_drops}/{group_drops} "
              f"(delay/copy/group) of {summary['copies']:,} copies, {summary['share']:.3e}, "
              f"margin {summary['margin']:+.0f} copies, {summary['margin'] / summary['sigma']:+.1f} s")

    # The margin is judged against the spread of the left-out count between
    # blocks, not against a fresh set of seeds
    chosen = runs[least]
    sigmas = chosen["margin"] / chosen["sigma"]
    if sigmas < MARGIN_SIGMAS:
        print(f"width {edge} with {least} groups: margin to {LEFT_OUT_SHARE:.1%} is {sigmas:.1f} s, "
              f"under {MARGIN_SIGMAS:g} s")

    elapsed = time.time() - started
    status = 0 if least == model.DELAYED_GROUPS else 1
    verdict = "equal" if status == 0 else "not equal"
    print(f"summary: least DELAYED_GROUPS {least}, model {model.DELAYED_GROUPS}, {verdict}, "
          f"{elapsed:.0f} s with {arguments.jobs} jobs")
    return status


def limited_run(arguments, width, groups):
    """Left-out copies of the occupancy blocks under a group limit."""
    tasks = [(width, block, groups, arguments.seed) for block in range(OCCUPANCY_BLOCKS)]
    with Pool(arguments.jobs) as pool:
        blocks = list(pool.imap_unordered(occupancy_block, tasks))
    copies = sum(block["copies"] for block in blocks)
    left_out = [sum(block["left_out"][k] for block in blocks) for k in range(3)]
    per_block = [sum(block["left_out"]) for block in blocks]
    mean = sum(per_block) / len(per_block)
    spread = math.sqrt(sum((value - mean) ** 2 for value in per_block) / (len(per_block) - 1))
    return {
        "copies": copies,
        "left_out": left_out,
        "share": sum(left_out) / copies,
        "margin": LEFT_OUT_SHARE * copies - sum(left_out),
        "sigma": max(math.sqrt(len(per_block)) * spread, 1.0),
    }


# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

def group_limit(text):
    if text == "none":
        return None
    value = int(text)
    if value < 1:
        raise argparse.ArgumentTypeError("the group limit must be at least 1, or none")
    return value


def main():
    parser = argparse.ArgumentParser(description="Delayed and prompt record counts on uncorrelated singles.")
    parser.add_argument("--rule", choices=model.DELAYED_RULES, default=model.INSERTED_RULE)
    parser.add_argument("--groups", type=group_limit, default=model.DELAYED_GROUPS,
                        help="open delayed groups, or none for no limit")
    parser.add_argument("--short", action="store_true", help="fewer singles a block, for continuous integration")
    parser.add_argument("--occupancy", action="store_true", help="open delayed groups without a limit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.jobs < 1:
        parser.error("--jobs must be at least 1")

    if arguments.occupancy:
        return occupancy(arguments)
    return statistics(arguments, arguments.groups)


if __name__ == "__main__":
    sys.exit(main())
