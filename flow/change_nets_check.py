import argparse
import re
import sys


class DefError(Exception):
    pass


# Entries of a section by name, each as its list of tokens.
def entries(text, name):
    header = re.search(rf"^{name} (\d+) ;[ \t]*\n", text, re.M)
    if not header:
        raise DefError(f"no {name} section")
    end = re.compile(rf"^END {name}[ \t]*$", re.M).search(text, header.end())
    if not end:
        raise DefError(f"the {name} section has no END")
    found = {}
    current = None
    for number, line in enumerate(text[header.end():end.start()].split("\n"), 1):
        tokens = re.findall(r'"[^"]*"|\S+', line) if '"' in line else line.split()
        if not tokens:
            continue
        if current is None:
            if tokens[0] != "-" or len(tokens) < 2:
                raise DefError(f"{name}: cannot parse line {number} of the section: {line.strip()}")
            current = []
        if ";" in tokens[:-1]:
            raise DefError(f"{name}: more than one statement on line {number} of the section")
        current.extend(tokens)
        if tokens[-1] == ";":
            if current[1] in found:
                raise DefError(f"{name}: {current[1]} appears twice")
            found[current[1]] = current
            current = None
    if current is not None:
        raise DefError(f"{name}: the last entry has no ';'")
    if len(found) != int(header.group(1)):
        raise DefError(f"{name}: the header counts {header.group(1)} entries, the section holds {len(found)}")
    return found


# Pins, attributes and wiring of a net. Paths are compared as a set, so the
# order in which a writer lists them does not count.
def net_key(tokens):
    position = 2
    pins = []
    while tokens[position] == "(":
        if ")" not in tokens[position:]:
            raise DefError(f"NETS: cannot parse the pins of {tokens[1]}")
        close = tokens.index(")", position)
        pins.append(" ".join(tokens[position + 1:close]))
        position = close + 1
    groups = []
    for token in tokens[position:-1]:
        if token == "+":
            groups.append([])
        elif not groups:
            raise DefError(f"NETS: cannot parse the entry of {tokens[1]} at {token}")
        else:
            groups[-1].append(token)
    attributes = []
    for group in groups:
        if group and group[0] in ("ROUTED", "FIXED", "COVER", "NOROUTE"):
            paths = " ".join(group[1:]).split(" NEW ")
            attributes.append(group[0] + " " + " NEW ".join(sorted(paths)))
        else:
            attributes.append(" ".join(group))
    return sorted(pins), sorted(attributes)


def differing(base, changed, key):
    names = set(base) | set(changed)
    return names, {name for name in names
                   if name not in base or name not in changed or key(base[name]) != key(changed[name])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    try:
        with open(args.nets) as names_file:
            listed = {line.strip() for line in names_file if line.strip()}
        with open(args.base) as base_file:
            base = base_file.read()
        with open(args.changed) as changed_file:
            changed = changed_file.read()
        nets, changed_nets = differing(entries(base, "NETS"), entries(changed, "NETS"), net_key)
        special_nets, changed_special_nets = differing(entries(base, "SPECIALNETS"), entries(changed, "SPECIALNETS"),
                                                       tuple)
        components, changed_components = differing(entries(base, "COMPONENTS"), entries(changed, "COMPONENTS"),
                                                   tuple)
    except (DefError, OSError) as error:
        sys.exit(f"change nets check: {error}")

    rerouted = changed_nets | changed_special_nets
    print(f"change nets check: {len(nets)} nets and {len(special_nets)} special nets compared, "
          f"{len(rerouted)} differ, {len(listed)} listed")
    print(f"change nets check: {len(components)} components compared, {len(changed_components)} differ")

    faults = []
    if rerouted - listed:
        faults.append("nets changed outside the list: " + " ".join(sorted(rerouted - listed)))
    if listed - rerouted:
        faults.append("listed nets that did not change: " + " ".join(sorted(listed - rerouted)))
    if changed_components:
        faults.append("components changed: " + " ".join(sorted(changed_components)[:20]))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit("change nets check: FAIL")
    print("change nets check: PASS")


if __name__ == "__main__":
    main()
