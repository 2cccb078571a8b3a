#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
MODELS = sorted((ROOT / "tb" / "models").glob("*.sv"))
TESTS = ["workload", "stalls", "axi", "framing", "enable", "enable_race", "core_reset", "last_pass", "cfg_reset", "both_resets"]
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "--x-initial", "unique", "--x-assign", "unique",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-UNOPTFLAT",
]


def design():
    return json.loads((ROOT / "design.json").read_text())


def top_copy(files, top, columns, folder):
    """The design's file list with the top module replaced by a copy whose MAC_COLUMNS default is columns.

    The bench may not override the design's parameters, and Verilator's -G reaches only the
    bench's own top, so each column count is built from a copy kept in the build folder.
    """
    source = next(path for path in files if path.stem == top)
    text = source.read_text()
    changed, count = re.subn(r"(parameter\s+(?:int\s+)?MAC_COLUMNS\s*=\s*)\d+", rf"\g<1>{columns}", text)
    if count != 1:
        raise SystemExit(f"{source}: expected one MAC_COLUMNS default, found {count}")
    copy = folder / source.name
    copy.write_text(changed)
    return [copy if path == source else path for path in files]


def build(files, bench, columns, jobs):
    folder = BUILD / f"columns_{columns}"
    folder.mkdir(parents=True, exist_ok=True)
    sources = top_copy(files, design()["top"], columns, folder)
    command = ["verilator", *VERILATOR_FLAGS, "--top-module", bench["top"], "--Mdir", str(folder / "obj"),
               "--build-jobs", str(jobs), "-o", "bench",
               *map(str, MODELS), *map(str, sources), *(str(ROOT / name) for name in bench["files"])]
    log = folder / "build.log"
    with open(log, "w") as output:
        done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode:
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        raise SystemExit(f"build at MAC_COLUMNS = {columns} failed: {errors[:1] or log}")
    return folder / "obj" / "bench"


def verdict(output, code):
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines() if line.strip() and not line.startswith(("FIGURE ", "- "))]
    failure = re.search(r"^BENCH FAIL.*", output, re.M)
    if failure:
        return failure[0]
    if code:
        return f"exit code {code}"
    if not lines or lines[-1] != "BENCH PASS":
        return f"last line {lines[-1] if lines else 'missing'!r}"
    return "PASS"


def run(program, plusargs, period_ns, folder, start_seed):
    name = "_".join(word.lstrip("+").replace("=", "-") for word in plusargs)
    arguments = [str(program), *plusargs, "+verilator+rand+reset+2", f"+verilator+seed+{start_seed}", f"+period_ns={period_ns}"]
    started = time.monotonic()
    done = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True)
    seconds = time.monotonic() - started
    (folder / f"{name}.log").write_text(done.stdout + done.stderr)
    cycles = re.search(r"clk cycles (\d+)", done.stdout)
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", done.stdout, re.M))
    return name, verdict(done.stdout + done.stderr, done.returncode), int(cycles[1]) if cycles else 0, seconds, figures


def main():
    parser = argparse.ArgumentParser(description="Build the testbench in Verilator at several MAC_COLUMNS values and run it.")
    parser.add_argument("--columns", type=int, nargs="+", default=[3, 4, 5], help="MAC_COLUMNS values (default 3 4 5)")
    parser.add_argument("--test", nargs="+", help="run these tests with +seed=1 (default: the runs in design.json and every other test)")
    parser.add_argument("--rtl", nargs="+", help="design files instead of those in design.json, a netlist for example")
    parser.add_argument("--start-seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--jobs", type=int, default=2, help="runs and compile jobs side by side (default 2)")
    args = parser.parse_args()

    stated = design()
    bench = stated["bench"]
    files = [ROOT / name for name in (args.rtl or stated["files"])]
    if args.test:
        runs = [[f"+test={name}", "+seed=1"] for name in args.test]
    else:
        runs = [entry.split() for entry in bench["plusargs"]]
        named = {word for entry in runs for word in entry}
        runs += [[f"+test={name}", "+seed=1"] for name in TESTS if f"+test={name}" not in named]
    period_ns = stated["clocks"][0]["period_ns"]

    failures = 0
    for columns in args.columns:
        program = build(files, bench, columns, args.jobs)
        folder = program.parent.parent
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(lambda plusargs: run(program, plusargs, period_ns, folder, args.start_seed), runs))
        total = 0.0
        for name, outcome, cycles, seconds, figures in results:
            total += seconds
            shown = " ".join(f"{key}={value}" for key, value in figures.items())
            print(f"N={columns} {name:28} {cycles:>8} cycles {seconds:6.1f} s  {outcome} {shown}".rstrip())
            failures += outcome != "PASS"
        print(f"N={columns} all runs {total:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
