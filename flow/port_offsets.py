import argparse
import csv
import os
import re
import statistics
import sys

# port groups, first match wins
GROUPS = [
    ("east", r"^split_out_"),
    ("west", r"^ctu_in_"),
    ("AXI", r"^s_axi_"),
    ("scan", r"^scan_"),
    ("resets", r"^(rst_n|cfg_rst_n)$"),
]

# allowance over the baseline's largest offset of a group
TOLERANCE_PS = 1.0


def fail(message):
    sys.exit(f"port offsets: {message}")


def group_of(port):
    for group, pattern in GROUPS:
        if re.search(pattern, port):
            return group
    fail(f"port {port} belongs to no group")


def read_timing(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    ports = set()
    arrivals = {}
    references = {}
    pairs = set()
    gates = set()
    cells = 0
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                cells += 1
                if fields[1].startswith("ICG"):
                    gates.update(fields[3:])
            elif fields[0] == "port":
                ports.add(fields[1])
            elif fields[0] == "sink":
                arrivals[fields[2].rpartition("/")[0]] = (fields[1], 1000 * float(fields[3]))
            elif fields[0] == "sdc" and "-reference_pin" in fields:
                clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                pin = fields[fields.index("-reference_pin") + 1].removeprefix("pins:")
                references.setdefault(clock, set()).add(pin.rpartition("/")[0])
            elif fields[0] == "slack":
                pairs.add((fields[5], fields[6]))
    if not arrivals or not pairs:
        fail(f"{path} holds no clock arrivals or no slack")
    if not references:
        fail(f"no port delay in {path} names a reference pin")
    if cells == 0:
        fail(f"{path} lists no cells, so the clock gates are unknown")
    return ports, arrivals, references, pairs, gates


# The port registers are read from sign-off's worst setup and hold path of each
# endpoint: a register that such a path joins to a port.
def port_registers(ports, pairs):
    registers = {}
    for endpoint, startpoint in pairs:
        if startpoint in ports and endpoint not in ports:
            port, register = startpoint, endpoint.rpartition("/")[0]
        elif endpoint in ports and startpoint not in ports:
            port, register = endpoint, startpoint.rpartition("/")[0]
        else:
            continue
        registers.setdefault(group_of(port), set()).add(register)
    return registers


def offsets_by_group(path):
    ports, arrivals, references, pairs, gates = read_timing(path)
    reference_arrival = {}
    for clock, registers in sorted(references.items()):
        if len(registers) != 1:
            fail(f"port delays on {clock} count from {len(registers)} reference registers")
        register = registers.pop()
        if register not in arrivals:
            fail(f"no clock arrival for the reference register {register}")
        reference_arrival[clock] = arrivals[register][1]
        print(f"  reference of {clock:8} {register} at {arrivals[register][1]:.1f} ps")

    # A clock gate's enable from a port is a path of the gate-enable kind. Sign-off
    # gives gates no clock arrival, so they are counted apart.
    offsets = {}
    gated = {}
    for group, registers in port_registers(ports, pairs).items():
        for register in sorted(registers):
            if register in gates:
                gated.setdefault(group, []).append(register)
                continue
            if register not in arrivals:
                fail(f"no clock arrival for {register}, a register of the {group} ports")
            clock, arrival = arrivals[register]
            if clock not in reference_arrival:
                fail(f"{register} is clocked by {clock}, which no port delay counts from")
            offsets.setdefault(group, []).append((arrival - reference_arrival[clock], register))
    for group, names in sorted(gated.items()):
        print(f"  {group} ports also reach {len(names)} clock gate enables, not counted here")
    return offsets


def read_baseline(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as table:
        return {row["group"]: row for row in csv.DictReader(table, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off's timing folder of one mode, such as build/signoff/cpc/timing/func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--baseline", help="offsets of an earlier release, which no group may exceed")
    parser.add_argument("--record", help="write the offsets as a baseline")
    args = parser.parse_args()

    print(f"port registers' clock arrival against the reference register at {args.corner}")
    offsets = offsets_by_group(os.path.join(args.timing, args.corner, "sta.tsv"))
    baseline = read_baseline(args.baseline) if args.baseline else {}
    rows = []
    faults = []
    print(f"  {'group':8} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7}  {'baseline min, mean, max':>23}  farthest register")
    for group, _ in GROUPS:
        if group not in offsets:
            if group in baseline:
                faults.append(f"the {group} ports reach no register")
            continue
        values = [offset for offset, _ in offsets[group]]
        farthest, register = max(offsets[group], key=lambda item: abs(item[0]))
        row = {"group": group, "registers": len(values), "min": f"{min(values):.1f}",
               "mean": f"{statistics.mean(values):.1f}", "max": f"{max(values):.1f}"}
        rows.append(row)
        earlier = ""
        if group in baseline:
            old = baseline[group]
            earlier = f"{float(old['min']):7.1f} {float(old['mean']):7.1f} {float(old['max']):7.1f}"
            limit = max(abs(float(old["min"])), abs(float(old["max"]))) + TOLERANCE_PS
            if abs(farthest) > limit:
                faults.append(f"{register} of the {group} ports is {farthest:+.1f} ps from its reference, "
                              f"over {limit:.1f} ps")
        elif baseline:
            faults.append(f"the baseline has no {group} group")
        print(f"  {group:8} {len(values):9} {min(values):7.1f} {statistics.mean(values):7.1f} {max(values):7.1f}  "
              f"{earlier:>23}  {register} {farthest:+.1f}")

    if args.record:
        with open(args.record, "w", newline="") as table:
            writer = csv.DictWriter(table, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
    if faults:
        for fault in faults:
            print(f"port offsets: {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
