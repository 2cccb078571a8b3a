#!/usr/bin/env python3

import argparse
import collections
import concurrent.futures
import json
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TRACE = ROOT / "tb" / "port_trace.sv"
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "--x-initial", "unique", "--x-assign", "unique",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
]
RUN_SECONDS = 120


def design():
    return json.loads((ROOT / "design.json").read_text())


def bench_sources(mutants):
    """The source files of the sign-off's mutant bench, as its build command names them."""
    command = (mutants / "bench0" / "build.log.cmd").read_text()
    words = shlex.split(command.split("&&", 1)[1])
    options = [word for word in words if word.startswith(("-D", "-I"))]
    files = [word for word in words if word.endswith((".sv", ".v")) and not word.startswith("-")]
    missing = [name for name in files if not pathlib.Path(name).is_file()]
    if not files or missing:
        raise SystemExit(f"cannot take the mutant bench's files from {mutants}/bench0/build.log.cmd: missing {missing or 'all'}")
    if not any(pathlib.Path(name).name == "mutated.v" for name in files):
        raise SystemExit(f"{mutants}/bench0/build.log.cmd names no mutated.v")
    return options + files


def build(files, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *VERILATOR_FLAGS, "--top-module", design()["bench"]["top"], "--Mdir", str(folder / "obj"),
               "--build-jobs", str(jobs), "-o", "bench", *files, str(TRACE)]
    log = folder / "build.log"
    with open(log, "w") as output:
        done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode:
        raise SystemExit(f"build failed, see {log}")
    return folder / "obj" / "bench"


def run(program, plusargs, mutant, folder, macros):
    name = ",".join(word.lstrip("+") for word in plusargs) + (f".mutant{mutant}" if mutant is not None else ".clean")
    trace = folder / f"{name}.trace"
    trace.unlink(missing_ok=True)
    period_ns = design()["clocks"][0]["period_ns"]
    arguments = [str(program), *plusargs, "+verilator+seed+1", "+verilator+rand+reset+1", f"+period_ns={period_ns}", f"+trace={trace}"]
    if mutant is not None:
        arguments.append(f"+signoff_mutant={mutant}")
    if macros:
        arguments.append("+macros")
    try:
        done = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        output = f"no end within {RUN_SECONDS} s"
    (folder / f"{name}.log").write_text(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    verdict = "BENCH PASS" if lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output else (lines[-1] if lines else "no output")
    return trace, verdict


def read_trace(path):
    """Port lines and the final cycle count, and the macro accesses, of one trace; None if it did not end."""
    if not path.is_file():
        return None
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("end "):
        return None
    ports = [line for line in lines if line.startswith(("port ", "end "))]
    accesses = [line for line in lines if line.startswith("macro ")]
    return ports, accesses


def first_difference(clean, mutated):
    for a, b in zip(clean, mutated):
        if a != b:
            return f"clean {a[:200]} | mutant {b[:200]}"
    return None if len(clean) == len(mutated) else f"{len(clean)} and {len(mutated)} lines"


def access_difference(clean, mutated):
    only_clean = collections.Counter(clean) - collections.Counter(mutated)
    only_mutant = collections.Counter(mutated) - collections.Counter(clean)
    if not only_clean and not only_mutant:
        return f"same {len(clean)} macro accesses"
    example = [min(lines, key=lambda line: int(line.split()[1])) for lines in (only_clean, only_mutant) if lines]
    return (f"{sum(only_clean.values())} of {len(clean)} macro accesses only without the mutant, {sum(only_mutant.values())} only with it"
            f" (earliest: {' | '.join(example)})")


def main():
    parser = argparse.ArgumentParser(description="Run every bench run on a sign-off mutant netlist with one mutant on and with none, "
                                                 "record every output port in every clk cycle, and compare the two.")
    parser.add_argument("mutants", type=pathlib.Path, help="the mutants folder of a sign-off run, e.g. build/signoff/NAME/mutants")
    parser.add_argument("mutant", type=int, help="mutant number, as in mutants.csv")
    parser.add_argument("--jobs", type=int, default=4, help="runs and compile jobs side by side (default 4)")
    parser.add_argument("--macros", action="store_true", help="also compare every access at the SRAM macros' pins")
    args = parser.parse_args()

    folder = ROOT / "build" / "compare" / f"{args.mutants.resolve().parent.name}-{args.mutant}"
    program = build(bench_sources(args.mutants.resolve()), folder, args.jobs)
    runs = [entry.split() for entry in design()["bench"]["plusargs"]]
    jobs = [(plusargs, mutant) for plusargs in runs for mutant in (None, args.mutant)]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run(program, job[0], job[1], folder, args.macros), jobs))

    differing = 0
    for index, plusargs in enumerate(runs):
        (clean, clean_verdict), (mutated, mutant_verdict) = results[2 * index], results[2 * index + 1]
        if clean_verdict != "BENCH PASS":
            print(f"{' '.join(plusargs):24} clean run failed: {clean_verdict}")
            differing += 1
            continue
        clean_trace, mutant_trace = read_trace(clean), read_trace(mutated)
        if clean_trace is None or mutant_trace is None:
            differing += 1
            print(f"{' '.join(plusargs):24} DIFFERENT, mutant {mutant_verdict}: a trace did not end")
            continue
        difference = first_difference(clean_trace[0], mutant_trace[0])
        cycles = clean_trace[0][-1].split()[-1]
        inside = f", {access_difference(clean_trace[1], mutant_trace[1])}" if args.macros else ""
        if difference:
            differing += 1
            print(f"{' '.join(plusargs):24} DIFFERENT, mutant {mutant_verdict}: {difference}{inside}")
        else:
            print(f"{' '.join(plusargs):24} same: {cycles} clk cycles, {len(clean_trace[0]) - 1} output changes, mutant {mutant_verdict}{inside}")
    print(f"mutant {args.mutant}: {len(runs) - differing} of {len(runs)} runs show the same outputs in every clk cycle")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
