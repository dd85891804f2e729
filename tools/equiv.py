#!/usr/bin/env python3
# ============================================================================
#  equiv.py   Equivalence of a wdp netlist against the RTL
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(source, target, ports):
    # The scan outputs exist only in layout, so the copy loses them as ports
    # and keeps them as plain wires.
    with open(source) as stream:
        text = stream.read()
    header = re.search(r"module\s+wdp\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output {port} in {source}")
    with open(target, "w") as stream:
        stream.write(text)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="real folder, no links")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--blackbox", default="phy_dfi_dp")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its working
    # folder, so it runs in the real folder with its inputs one folder down.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.exists(inputs):
        shutil.rmtree(inputs)
    os.makedirs(inputs)

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", "wdp", "--blackbox", args.blackbox,
               "--remove-port", "scan_out", "-o", reference,
               "--findings", os.path.join(inputs, "ref.findings")]
    for lib in args.libs:
        command += ["--lib", lib]
    subprocess.run(command + args.sources, check=True)

    netlist = os.path.join(inputs, "net.v")
    strip_ports(args.netlist, netlist, ["scan_out"])
    stages = os.path.join(inputs, "stages")
    shutil.copytree(args.stages, stages)

    relative = lambda path: os.path.relpath(path, work)
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as stream:
        stream.write("input_paths:\n")
        stream.write(f"  - {quoted([relative(reference), relative(reference) + '.boxes'])}\n")
        stream.write(f"  - {quoted([relative(netlist), relative(reference) + '.boxes'])}\n")
        stream.write("verilog_design1_top: 'wdp'\n")
        stream.write("verilog_design2_top: 'wdp'\n")
        stream.write(f"liberty_files: {quoted(args.libs)}\n")
        stream.write("mode: replace\n")
        stream.write("golden_x: free\n")
        stream.write("coarse_cells: true\n")
        stream.write("clock: ['clk']\n")
        stream.write("constants: {scan_en: 0}\n")
        stream.write(f"hints: {quoted([relative(stages)])}\n")
        stream.write(f"threads: {args.threads}\n")
        stream.write(f"budget_wall_s: {args.wall}\n")
        stream.write(f"report_json: 'report.json'\n")
        stream.write(f"log_file: 'equiv.log'\n")

    # Only exit 0 is a proof; 1 is a difference and 2 no answer.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if result.returncode != 0:
        sys.exit(f"equiv: eqcheck exit {result.returncode}, see {work}/equiv.log")
    print(f"equiv: {args.netlist} is equivalent to the RTL")


if __name__ == "__main__":
    main()
