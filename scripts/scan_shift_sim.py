#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py : shift test of every scan chain at gate level
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAM = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_MODELS = ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

PATTERN = 256
PERIOD = 40


def chain_lengths(report):
    lengths = {}
    with open(report) as file:
        for line in file:
            match = re.match(r"chain\s+(\d+)\s+\S+\s+(\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        sys.exit(f"{report}: no chains")
    return [lengths[chain] for chain in sorted(lengths)]


def chain_member(report, chain, position):
    with open(report) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 4 and fields[0] == str(chain) and fields[1] == str(position):
                return fields[2]
    sys.exit(f"{report}: chain {chain} has no position {position}")


def chain_ends(report):
    """Last element of each chain, from the member list."""
    ends = {}
    with open(report) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 4 and fields[0].isdigit():
                ends[int(fields[0])] = fields[2]
    return ends


def scan_flops(netlist):
    with open(netlist) as file:
        return sum(1 for line in file if re.match(r"\s*sg13g2_sdfrbp", line))


def module_ports(netlist, module):
    """Port declarations of a module in a written netlist, in order."""
    ports = []
    inside = False
    with open(netlist) as file:
        for line in file:
            if re.match(rf"\s*module\s+{module}\b", line):
                inside = True
            elif inside:
                match = re.match(r"\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w\\\[\]]+)\s*;", line)
                if match:
                    ports.append((match.group(1), match.group(2) or "", match.group(3)))
                elif re.match(r"\s*(wire|sg13g2_|RM_|csu_)", line):
                    break
    if not ports:
        sys.exit(f"{netlist}: no ports of {module}")
    return ports


def timed_cells(out_dir):
    """Kit cell models whose flops drive Q 0.1 ns after the clock.

    With zero-delay models a flop behind a clock gate or a clock tree can
    sample its neighbour after that one has already changed.
    """
    text = open(os.path.join(CELLS, "sg13g2_stdcell.v")).read()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for index, body in enumerate(modules):
        if "ihp_dff" in body:
            modules[index] = re.sub(r"\bbuf \((Q|Q_N), ", r"buf #0.1 (\1, ", body)
    path = os.path.join(out_dir, "sg13g2_stdcell_timed.v")
    with open(path, "w") as file:
        file.write("".join(modules))
    return path


def cut_link(netlist, instance, out_dir):
    """Copy of a netlist in which one flop's scan input is tied low."""
    text = open(netlist).read()
    escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance + " "
    start = text.find(escaped)
    if start < 0:
        sys.exit(f"{netlist}: no instance {instance}")
    end = text.find(");", start)
    cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end], count=1)
    if count != 1:
        sys.exit(f"{netlist}: {instance} has no SCD connection")
    path = os.path.join(out_dir, "cut_" + os.path.basename(netlist))
    with open(path, "w") as file:
        file.write(text[:start] + cell + text[end:])
    return path


def bench(module, ports, lengths):
    chains = len(lengths)
    lines = [
        "`timescale 1ns/10ps",
        "",
        "module csu_scan_tb;",
        "",
        f"  localparam int CHAINS  = {chains};",
        f"  localparam int PATTERN = {PATTERN};",
        f"  localparam int CYCLES  = {max(lengths) + PATTERN};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "",
        "  logic clock = 1'b0;",
    ]
    for direction, width, name in ports:
        lines.append(f"  logic {width} {name};")
    lines += ["", f"  {module} dut (.*);", ""]
    for direction, width, name in ports:
        if direction != "input" or name == "scan_in":
            continue
        if name.endswith("clk"):
            lines.append(f"  assign {name} = clock;")
    lines += [
        "",
        "  logic [CHAINS-1:0] stimulus [CYCLES];",
        "  int errors [CHAINS];",
        "  int failed;",
        "",
        "  initial begin",
    ]
    for direction, width, name in ports:
        if direction != "input" or name.endswith("clk") or name == "scan_in":
            continue
        value = "'1" if name.endswith("rst_n") or name in ("presetn", "scan_en", "test_mode") else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    foreach (stimulus[t]) stimulus[t] = CHAINS'($urandom);",
        "    foreach (errors[c]) errors[c] = 0;",
        "",
        "    // Shift: after t edges each chain shows the bit it took LENGTH cycles ago",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      scan_in = stimulus[t];",
        f"      #{PERIOD // 4};",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (t >= LENGTH[c] && t < LENGTH[c] + PATTERN && scan_out[c] !== stimulus[t - LENGTH[c]][c]) begin",
        "          errors[c]++;",
        "        end",
        "      end",
        f"      #{PERIOD // 4} clock = 1'b1;",
        f"      #{PERIOD // 2} clock = 1'b0;",
        "    end",
        "",
        "    failed = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      $display(\"chain %0d length %0d: %0d of %0d bits wrong\", c, LENGTH[c], errors[c], PATTERN);",
        "      if (errors[c] != 0) failed++;",
        "    end",
        "    if (failed != 0) begin",
        "      $error(\"scan shift: %0d of %0d chains broken\", failed, CHAINS);",
        "    end else begin",
        "      $display(\"scan shift: all %0d chains passed\", CHAINS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain")
    parser.add_argument("--module", required=True, help="design under test (csu_part or csu_top)")
    parser.add_argument("--netlist", required=True, help="placed netlist of the module")
    parser.add_argument("--chains", required=True, help="chain report of the module")
    parser.add_argument("--part-netlist", help="placed partition netlist, for the top")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} and {top} in place of the file list and top")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="cut one link in the middle of CHAIN, and pass only if exactly that chain fails")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lengths = chain_lengths(args.chains)

    # Every scan flop on a chain, and no chain ending on a synchronizer stage
    flops = scan_flops(args.netlist)
    if args.part_netlist:
        flops += 4 * scan_flops(args.part_netlist)
    if flops != sum(lengths):
        sys.exit(f"scan shift: {flops} scan flops, but the chains hold {sum(lengths)}")
    for chain, last in chain_ends(args.chains).items():
        if re.search(r"\.stage\[", last):
            sys.exit(f"scan shift: chain {chain} ends on synchronizer stage {last}")
    netlist = args.netlist
    if args.cut is not None:
        victim = chain_member(args.chains, args.cut, lengths[args.cut] // 2)
        netlist = cut_link(netlist, victim, args.out)
        print(f"scan shift: chain {args.cut} cut at {victim}")

    with open(os.path.join(args.out, "csu_scan_tb.sv"), "w") as file:
        file.write(bench(args.module, module_ports(netlist, args.module), lengths))
    sources = [timed_cells(args.out), os.path.join(CELLS, "sg13g2_udp.v")]
    sources += [os.path.join(SRAM, name) for name in SRAM_MODELS]
    if args.part_netlist:
        sources.append(args.part_netlist)
    sources += [netlist, os.path.join(args.out, "csu_scan_tb.sv")]
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as file:
        file.write("\n".join(sources) + "\n")

    command = args.simulate.format(files=shlex.quote(files), top="csu_scan_tb")
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    log = open(log_path).read()
    broken = [int(c) for c, wrong in re.findall(r"chain (\d+) length \d+: (\d+) of", log) if wrong != "0"]
    reported = len(re.findall(r"chain \d+ length \d+:", log))
    for line in log.splitlines():
        if line.startswith("chain ") or "scan shift" in line:
            print(line)

    if reported != len(lengths):
        sys.exit(f"scan shift: {reported} of {len(lengths)} chains reported, see {log_path}")
    if args.cut is None:
        if result.returncode != 0 or broken:
            sys.exit(f"scan shift: FAIL, see {log_path}")
        print("scan shift: PASS")
    else:
        if result.returncode == 0 or broken != [args.cut]:
            sys.exit(f"scan shift: the cut in chain {args.cut} was not caught as expected, see {log_path}")
        print(f"scan shift: the cut in chain {args.cut} was caught")


if __name__ == "__main__":
    main()
