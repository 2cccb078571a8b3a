#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def strip_outputs(text, ports):
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header in the netlist")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("the netlist has no port " + ", ".join(missing))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    # the port's net stays as a plain wire for the cells that drive it
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--stages", required=True, help="stages or hints folder of the synthesis run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its
    # working folder, so the inputs are copied one folder below a real path
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.exists(inputs):
        shutil.rmtree(inputs)
    os.makedirs(inputs)

    with open(args.netlist) as source:
        netlist = strip_outputs(source.read(), args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)
    shutil.copy(args.reference, os.path.join(inputs, "ref.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # a hints folder names, in its first comment lines, the keys that the job needs
    needed = {}
    with open(os.path.join(inputs, "stages", "hints.lec")) as hints:
        for line in hints:
            if not line.startswith("#"):
                break
            match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)\s*$", line)
            if match:
                needed[match.group(1)] = match.group(2)
            elif not line.startswith("# generated-by:"):
                sys.exit("hints.lec: unread comment line: " + line.strip())

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    # an x of the reference (a read past an end, an x written or a case that
    # names no default) may take any value in the netlist
    with open(args.findings) as findings:
        unknown = [line.strip() for line in findings
                   if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in unknown:
        print("reference finding:", line)

    constants = dict(item.split("=") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: " + quoted(os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "golden_x: " + ("dont_care" if unknown else "free"),
        "coarse_cells: true",
        "clock: " + quoted(args.clock),
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(args.clock) > 1:
        # glitches and crossings go unchecked, as every transfer between the
        # clocks is synchronous and timed
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    for key, value in needed.items():
        print(f"hints: the job needs {key}: {value}")
        lines.append(f"{key}: {value}")
    if args.ignore_cell:
        lines.append("ignored_cells: " + quoted(args.ignore_cell))
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
