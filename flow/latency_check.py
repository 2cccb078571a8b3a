import argparse
import os
import re
import sys
from collections import defaultdict

from layout_db import flow_settings, read_layout

OPERAND = re.compile(r"\.operand_q\[\d+\]\[\d+\]")
ADDRESS = re.compile(r"^u_(weight_ram\d?|ctu_ram|act_ram\d)\.address_q\[\d+\]")
ACCUMULATOR = re.compile(r"^(.*\.accumulator_q\[\d+\])\[(\d+)\]")


class Netlist:
    def __init__(self, block):
        self.instances = {}
        self.kinds = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                kind = "macro"
            elif any(term.getSigType() == "CLOCK" for term in master.getMTerms()):
                kind = "register"
            else:
                kind = "logic"
            name = inst.getName().replace("\\", "")
            self.instances[name] = inst
            self.kinds[inst.getId()] = kind
        self.cones = {}
        self.fanin = {}

    def cone(self, net):
        """Registers and macros that drive a net through logic alone."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current.getId() in self.cones:
                stack.pop()
                continue
            sources = set()
            waiting = []
            for term in current.getITerms():
                if term.getIoType() != "OUTPUT":
                    continue
                inst = term.getInst()
                if self.kinds[inst.getId()] != "logic":
                    sources.add(inst.getName().replace("\\", ""))
                    continue
                for pin in inst.getITerms():
                    if pin.getIoType() != "INPUT" or pin.getNet() is None:
                        continue
                    if pin.getNet().getId() in self.cones:
                        sources |= self.cones[pin.getNet().getId()]
                    else:
                        waiting.append(pin.getNet())
            if waiting:
                stack.extend(waiting)
                continue
            self.cones[current.getId()] = frozenset(sources)
            stack.pop()
        return self.cones[net.getId()]

    def sources(self, name):
        """One register stage back: a register's D pin, or a macro's read address."""
        if name not in self.fanin:
            inst = self.instances[name]
            follow = "addr_in" if self.kinds[inst.getId()] == "macro" else "D"
            found = set()
            for pin in inst.getITerms():
                if pin.getNet() is not None and pin.getMTerm().getName().partition("[")[0] == follow:
                    found |= self.cone(pin.getNet())
            self.fanin[name] = found
        return self.fanin[name]


def read_latency(netlist, operands):
    upstream = set()
    pending = list(operands)
    while pending:
        name = pending.pop()
        if name not in upstream:
            upstream.add(name)
            pending.extend(netlist.sources(name))

    loads = defaultdict(set)
    for name in upstream:
        for source in netlist.sources(name):
            if source != name:
                loads[source].add(name)
    path = set()
    pending = [name for name in upstream if ADDRESS.match(name)]
    while pending:
        name = pending.pop()
        if name not in path:
            path.add(name)
            pending.extend(loads[name])

    # Hold loops of enabled registers are left out, so that a word may wait
    # in a register. Any longer loop on the path fails.
    inputs = {name: {source for source in netlist.sources(name) if source in path and source != name} for name in path}
    waiting = {name: len(inputs[name]) for name in path}
    ready = [name for name in path if not waiting[name]]
    stages = {}
    while ready:
        name = ready.pop()
        if ADDRESS.match(name):
            stages[name] = 0
        else:
            # an address register counts only where it feeds a macro
            macro = netlist.kinds[netlist.instances[name].getId()] == "macro"
            counts = [stages[source] for source in inputs[name]
                      if stages[source] is not None and (macro or not ADDRESS.match(source))]
            stages[name] = max(counts) + 1 if counts else None
        for load in loads[name]:
            waiting[load] -= 1
            if not waiting[load]:
                ready.append(load)
    return {name: stages.get(name) for name in operands}, sorted(path - set(stages))


def loop_length(netlist, name, limit=8):
    frontier = {name}
    seen = set()
    for depth in range(1, limit + 1):
        reached = set()
        for register in frontier:
            reached |= netlist.sources(register)
        if name in reached:
            return depth
        frontier = reached - seen
        seen |= reached
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--read-limit", type=int, default=4, help="register stages from address to operand")
    args = parser.parse_args()

    if not os.path.isfile(args.def_path):
        sys.exit(f"latency check: {args.def_path} is missing")
    netlist = Netlist(read_layout(args.def_path, flow_settings()))
    failures = []

    # read pipeline
    operands = sorted(name for name in netlist.instances if OPERAND.search(name))
    if not operands:
        sys.exit(f"latency check: {args.def_path} holds no operand registers")
    stages, looped = read_latency(netlist, operands)
    untraced = [name for name in operands if stages[name] is None]
    worst = "none" if untraced or looped else max(stages.values())
    for name in untraced:
        failures.append(f"{name}: no path back to a memory's address register")
    for name in looped:
        failures.append(f"{name}: on or behind a register loop of the read path")
    for name in operands:
        if stages[name] is not None and stages[name] > args.read_limit:
            failures.append(f"{name}: {stages[name]} register stages from the address register")
    print(f"read pipeline: {len(operands) - len(untraced)} of {len(operands)} operand bits traced, "
          f"longest path {worst} register stages from an address register, limit {args.read_limit}")
    print(f"FIGURE read_latency_stages {worst}")

    # accumulate loop
    # The hold path of an enabled register closes a one-cycle loop by itself,
    # so every lower bit of the same accumulator must also reach the bit
    # through logic alone, as the carry of a one-cycle add does.
    accumulators = defaultdict(dict)
    for name in netlist.instances:
        match = ACCUMULATOR.match(name)
        if match:
            accumulators[match.group(1)][int(match.group(2))] = name
    bits = sum(len(word) for word in accumulators.values())
    if not bits:
        sys.exit(f"latency check: {args.def_path} holds no accumulator registers")
    cycles = 1
    for word in accumulators.values():
        if sorted(word) != list(range(len(word))):
            failures.append(f"{next(iter(word.values()))}: its accumulator has gaps among its {len(word)} bits")
        for bit, name in sorted(word.items()):
            sources = netlist.sources(name)
            missing = [word[lower] for lower in range(bit + 1) if lower in word and word[lower] not in sources]
            if name in missing:
                length = loop_length(netlist, name)
                cycles = None if length is None or cycles is None else max(cycles, length)
                failures.append(f"{name}: loop of {length or 'more than 8'} register stages back to itself")
            elif missing:
                failures.append(f"{name}: {missing[0]} reaches it only through a register")
    print(f"accumulate loop: {bits} bits of {len(accumulators)} accumulators checked")
    print(f"FIGURE accumulator_loop_cycles {cycles if cycles is not None else 'none'}")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"latency check: {len(failures)} failing, at most 20 listed")


if __name__ == "__main__":
    main()
