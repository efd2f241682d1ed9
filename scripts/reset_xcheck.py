#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py : four-state reset run of the top from X
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
]
BENCH = "tb/csu_reset_tb.sv"

# The bad copy loses the reset of the output register's valid bit
BAD_FILE = "rtl/csu_record_out.sv"
BAD_LINE = r"^\s*out_valid\s*<=\s*1'b0;\s*\n"
BAD_OUTPUT = "coinc_valid"


def main():
    parser = argparse.ArgumentParser(description="Check that control outputs are known after reset")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} and {top} in place of the file list and top")
    parser.add_argument("--bad", action="store_true",
                        help=f"run a copy of {BAD_FILE} without one reset, and pass only if {BAD_OUTPUT} is caught")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sources = json.load(open("design.json"))["files"]
    if args.bad:
        text = open(BAD_FILE).read()
        text, count = re.subn(BAD_LINE, "", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"reset check: {BAD_FILE} has no line to remove")
        copy = os.path.join(args.out, os.path.basename(BAD_FILE))
        with open(copy, "w") as file:
            file.write(text)
        sources = [copy if source == BAD_FILE else source for source in sources]
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as file:
        file.write("\n".join(MODELS + sources + [BENCH]) + "\n")

    command = args.simulate.format(files=shlex.quote(files), top="csu_reset_tb")
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    log = open(log_path).read()
    unknown = re.findall(r"reset check: (\w+) unknown in \d+ samples", log)
    clean = "reset check: all control outputs known" in log
    for line in log.splitlines():
        if "reset check" in line:
            print(line)

    if not clean and not unknown:
        sys.exit(f"reset check: the run gave no verdict, see {log_path}")
    if not args.bad:
        if result.returncode != 0 or not clean:
            sys.exit(f"reset check: FAIL, see {log_path}")
        print("reset check: PASS")
    else:
        if result.returncode == 0 or BAD_OUTPUT not in unknown:
            sys.exit(f"reset check: the missing reset was not caught, see {log_path}")
        print(f"reset check: the missing reset was caught on {BAD_OUTPUT}")


if __name__ == "__main__":
    main()
