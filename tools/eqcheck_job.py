#!/usr/bin/env python3
"""Prepares the eqcheck job that proves the last netlist of the flow equal to the RTL."""

import argparse
import gzip
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def copy_library(source, folder):
    """eqcheck gets plain Liberty files inside its own input folder."""
    name = source.name[:-3] if source.suffix == ".gz" else source.name
    target = folder / name
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)
    return target


def without_port(text, port):
    """The netlist with an output port turned into a wire of the same width."""
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header in the netlist")
    ports = [name.strip() for name in header[1].split(",")]
    if port not in ports:
        sys.exit(f"the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True, help="the flow's last netlist, with the scan chains stitched")
    parser.add_argument("--stages", required=True, help="the folder that synthesis wrote with -stages")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the cells and macros")
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE of the top module")
    parser.add_argument("--scan-port", action="append", default=[], help="scan outputs left out of the comparison")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE of an input held in mission mode")
    parser.add_argument("--wall", type=int, default=3600, help="budget_wall_s")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    if not args.lib:
        sys.exit("no Liberty given")
    design = json.loads(Path(args.design).read_text())
    top, clocks = design["top"], [clock["port"] for clock in design["clocks"]]
    rtl = [Path(name).resolve() for name in design["files"]]
    for path in [*rtl, Path(args.netlist), Path(args.stages), *map(Path, args.lib)]:
        if not path.exists():
            sys.exit(f"missing input: {path}")

    # The tool refuses links and inputs in its own folder, so the inputs go
    # one folder below the real one.
    work = Path(args.work).resolve()
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    (inputs / "lib").mkdir(parents=True)
    libraries = [copy_library(Path(lib).resolve(), inputs / "lib") for lib in args.lib]
    shutil.copytree(Path(args.stages).resolve(), inputs / "stages", symlinks=False)

    netlist = Path(args.netlist).read_text()
    for port in args.scan_port:
        netlist = without_port(netlist, port)
    (inputs / "net.v").write_text(netlist)

    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", top, "-o", str(reference), "--findings", str(inputs / "ref.findings")]
    for lib in libraries:
        command += ["--lib", str(lib)]
    for param in args.param:
        command += ["-G", param]
    for port in args.scan_port:
        command += ["--remove-port", port]
    command += [str(path) for path in rtl]
    subprocess.run(command, check=True)

    def relative(path):
        return path.relative_to(work).as_posix()

    held = dict(pair.split("=", 1) for pair in args.hold)
    job = [
        "input_paths:",
        f"  - ['{relative(reference)}', '{relative(reference)}.boxes']",
        f"  - ['{relative(inputs / 'net.v')}', '{relative(reference)}.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{relative(lib)}'" for lib in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
        f"hints: ['{relative(inputs / 'stages')}']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
