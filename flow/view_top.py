import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)


def read_ports(netlist, module):
    """Direction and bits of each port of the netlist's module."""
    with open(netlist) as source:
        text = source.read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"view top: module {module} not found in {netlist}")
    end = text.find("endmodule", start.end())
    header = text[start.end():end]
    ports = []
    for direction, msb, lsb, name in PORT.findall(header):
        if msb:
            step = 1 if int(lsb) >= int(msb) else -1
            bits = [f"{name}[{i}]" for i in range(int(msb), int(lsb) + step, step)]
        else:
            bits = [name]
        ports.append((direction, name, msb, lsb, bits))
    if not ports:
        sys.exit(f"view top: {module} in {netlist} declares no ports")
    return text, start, ports


def retarget(line, ports_of, clock_sources):
    """A constraint of the block, put on the two copies' ports and pins."""
    def ports(match):
        names = match.group(1).split()
        return "[get_ports {%s}]" % " ".join(" ".join(ports_of(name)) for name in names)

    def pins(match):
        return "[get_pins {%s}]" % " ".join("u_netlist/" + name for name in match.group(1).split())

    line = re.sub(r"(?<!-source )\[get_ports \{([^}]*)\}\]", ports, line)
    line = re.sub(r"-source \[get_ports \{(\S+)\}\]", lambda m: f"-source [get_ports {{{clock_sources(m.group(1))}}}]", line)
    return re.sub(r"\[get_pins \{([^}]*)\}\]", pins, line)


def write_top(netlist, out, module="cpc"):
    text, start, ports = read_ports(netlist, module)

    # The netlist is renamed, so that the Liberty cell of the same name stays free.
    with open(f"{out}/netlist.v", "w") as copy:
        copy.write(text[:start.start()])
        copy.write(f"module {module}_netlist (")
        copy.write(text[start.end():])

    # top: the Liberty model and the netlist side by side, each on ports of its own
    lines = ["module views_top ("]
    lines.append(",\n".join(f"  {prefix}_{name}" for prefix in ("m", "n") for _, name, _, _, _ in ports) + ");")
    for prefix in ("m", "n"):
        for direction, name, msb, lsb, _ in ports:
            width = f" [{msb}:{lsb}]" if msb else ""
            lines.append(f"  {direction}{width} {prefix}_{name};")
    for instance, cell, prefix in (("u_model", module, "m"), ("u_netlist", f"{module}_netlist", "n")):
        connections = ",\n".join(f"    .{name}({prefix}_{name})" for _, name, _, _, _ in ports)
        lines.append(f"  {cell} {instance} (\n{connections});")
    lines.append("endmodule")
    with open(f"{out}/top.v", "w") as top:
        top.write("\n".join(lines) + "\n")

    with open(f"{out}/ports.tsv", "w") as table:
        table.write("port\tdirection\n")
        for direction, _, _, _, bits in ports:
            for bit in bits:
                table.write(f"{bit}\t{direction}\n")


def write_constraints(sdc_path, out_path):
    """Constraints of the block on both copies."""
    def ports_of(name):
        return [f"m_{name}", f"n_{name}"]

    with open(sdc_path) as source, open(out_path, "w") as sdc:
        for line in source:
            # Both copies are driven ideally. A Liberty pin lumps the whole
            # net's capacitance, so a driving cell would be slower into the
            # model than into the extracted net.
            if line.startswith(("current_design", "set_driving_cell")):
                continue
            sdc.write(retarget(line, ports_of, lambda name: f"n_{name}"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="cpc")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True, help="folder for the top, its netlist copy and its constraints")
    args = parser.parse_args()
    write_top(args.netlist, args.out, args.module)
    write_constraints(args.sdc, f"{args.out}/top.sdc")


if __name__ == "__main__":
    main()
