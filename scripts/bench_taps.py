#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_taps.py : bench runs that tap registers inside the design
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

# Sign-off builds the bench without these taps, since it also runs it on
# netlists and mutants that keep no such names. This run builds them.
TESTS = "sweep_crossing,flow,tie_order"
FILES = "tb/files.txt"

# The bad copy gives the configuration's transfer register the APB reset,
# which the crossing taps must catch while presetn falls over a transfer
BAD_FILE = "rtl/csu_cfg_sync.sv"
BAD_FROM = r"always_ff @\(posedge transfer_clk\) begin\n(\s*)cfg_transfer <= cfg_apb;\n"
BAD_TO = ("always_ff @(posedge transfer_clk or negedge apb_rst_n) begin\n"
          "\\1if (!apb_rst_n) cfg_transfer <= '0;\n"
          "\\1else cfg_transfer <= cfg_apb;\n")
BAD_ERROR = "[presetn over transfer data]"

TIMEOUT_S = 1200


def main():
    parser = argparse.ArgumentParser(description="Run the bench's tapped checks on the RTL")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} and {top} in place of the file list and top")
    parser.add_argument("--bad", action="store_true",
                        help=f"run a copy of {BAD_FILE} with a reset on its transfer register, "
                             "and pass only if the taps catch it")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sources = open(FILES).read().splitlines()
    tests = TESTS
    if args.bad:
        text, count = re.subn(BAD_FROM, BAD_TO, open(BAD_FILE).read(), count=1)
        if count != 1:
            sys.exit(f"bench taps: {BAD_FILE} has no transfer register to change")
        copy = os.path.join(args.out, os.path.basename(BAD_FILE))
        with open(copy, "w") as file:
            file.write(text)
        if BAD_FILE not in sources:
            sys.exit(f"bench taps: {FILES} does not list {BAD_FILE}")
        sources = [copy if source == BAD_FILE else source for source in sources]
        tests = "sweep_crossing"
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as file:
        file.write("\n".join(sources) + "\n")

    command = args.simulate.format(files=shlex.quote(files), top="csu_tb")
    command += f" +test={tests} +period_ns=7.41"
    log_path = os.path.join(args.out, "sim.log")
    try:
        with open(log_path, "w") as log:
            subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        sys.exit(f"bench taps: no result within {TIMEOUT_S} s, see {log_path}")
    log = open(log_path).read()

    summary = re.search(r"^(\d+) checks, (\d+) errors", log, re.M)
    passed = re.search(r"^BENCH PASS", log, re.M) is not None
    failed = re.search(r"^BENCH FAIL", log, re.M) is not None
    if summary is None or passed == failed:
        sys.exit(f"bench taps: no bench result in {log_path}")
    checks, errors = int(summary.group(1)), int(summary.group(2))

    if args.bad:
        if passed or BAD_ERROR not in log:
            sys.exit(f"bench taps: the reset on the transfer register was not caught, see {log_path}")
        print(f"bench taps: the reset on the transfer register was caught ({errors} errors)")
        return
    if not passed or errors != 0 or checks == 0:
        for line in log.splitlines():
            if line.startswith("ERROR"):
                print(line)
        sys.exit(f"bench taps: {tests} failed, {errors} errors in {checks} checks, see {log_path}")
    print(f"bench taps: {tests} passed, {checks} checks")


if __name__ == "__main__":
    main()
