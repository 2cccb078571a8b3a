import argparse
import re
import sys


class DefError(Exception):
    pass


def section(text, name):
    header = re.search(rf"^{name} (\d+) ;[ \t]*\n", text, re.M)
    if not header:
        return None
    end = re.compile(rf"^END {name}[ \t]*$", re.M).search(text, header.end())
    if not end:
        raise DefError(f"the {name} section has no END")
    return header.start(), header.end(), end.start(), int(header.group(1))


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Entries by name, each as the offsets of its whole lines. An entry starts
# with "- name" on a line of its own and ends on the line that ends in ";".
def entries(text, name):
    span = section(text, name)
    if span is None:
        return {}
    found = {}
    start = None
    position = span[1]
    while position < span[2]:
        line_end = text.index("\n", position) + 1
        line = text[position:line_end]
        tokens = re.findall(r'"[^"]*"|\S+', line) if '"' in line else line.split()
        if start is None and tokens:
            if tokens[0] != "-" or len(tokens) < 2:
                raise DefError(f"{name}: cannot parse line {line_of(text, position)}: {line.strip()}")
            start = position
            entry_name = tokens[1]
        if ";" in tokens[:-1]:
            raise DefError(f"{name}: more than one statement on line {line_of(text, position)}")
        if tokens and tokens[-1] == ";":
            if entry_name in found:
                raise DefError(f"{name}: {entry_name} appears twice")
            found[entry_name] = (start, line_end)
            start = None
        position = line_end
    if start is not None:
        raise DefError(f"{name}: the last entry has no ';'")
    if len(found) != span[3]:
        raise DefError(f"{name}: the header counts {span[3]} entries, the section holds {len(found)}")
    return found


def connections(entry):
    head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def splice(patched, scratch, names):
    if section(patched, "NETS") is None or section(scratch, "NETS") is None:
        raise DefError("a DEF has no NETS section")
    patched_nets = entries(patched, "NETS")
    scratch_nets = entries(scratch, "NETS")
    patched_vias = entries(patched, "VIAS")
    scratch_vias = entries(scratch, "VIAS")
    rules = entries(patched, "NONDEFAULTRULES")

    replacements = []
    new_vias = []
    for name in names:
        if name not in patched_nets:
            raise DefError(f"{name} is not a net of the patched DEF")
        if name not in scratch_nets:
            raise DefError(f"{name} is not a net of the scratch DEF")
        old = patched[slice(*patched_nets[name])]
        new = scratch[slice(*scratch_nets[name])]
        if connections(old) != connections(new):
            raise DefError(f"{name} connects to other pins in the scratch DEF")
        if len(connections(new)) > 1 and not re.search(r"\+\s+(ROUTED|FIXED|COVER)\s", new):
            raise DefError(f"{name} has no wiring in the scratch DEF")
        for rule in re.findall(r"\+\s+NONDEFAULTRULE\s+(\S+)", new):
            if rule not in rules:
                raise DefError(f"{name} uses the rule {rule}, which the patched DEF lacks")

        # vias that the router defined
        for token in sorted(set(new.split()) & set(scratch_vias)):
            definition = scratch[slice(*scratch_vias[token])].split()
            if token in patched_vias:
                if patched[slice(*patched_vias[token])].split() != definition:
                    raise DefError(f"the via {token} differs between the two DEFs")
            elif token not in new_vias:
                new_vias.append(token)
        replacements.append((patched_nets[name], new))

    if new_vias:
        vias = section(patched, "VIAS")
        if vias is None:
            raise DefError(f"the patched DEF has no VIAS section to take {', '.join(new_vias)}")
        replacements.append(((vias[0], vias[1]), f"VIAS {vias[3] + len(new_vias)} ;\n"))
        replacements.append(((vias[2], vias[2]), "".join(scratch[slice(*scratch_vias[via])] for via in new_vias)))

    pieces = []
    position = 0
    for (start, end), text in sorted(replacements, key=lambda replacement: replacement[0]):
        pieces.append(patched[position:start])
        pieces.append(text)
        position = end
    pieces.append(patched[position:])
    return "".join(pieces), new_vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.nets) as names_file:
            names = list(dict.fromkeys(line.strip() for line in names_file if line.strip()))
        if not names:
            raise DefError(f"{args.nets} lists no net")
        with open(args.patched) as patched_file:
            patched = patched_file.read()
        with open(args.scratch) as scratch_file:
            scratch = scratch_file.read()
        final, new_vias = splice(patched, scratch, names)
    except (DefError, OSError) as error:
        sys.exit(f"change splice: {error}")

    with open(args.out, "w") as out_file:
        out_file.write(final)
    carried = f": {', '.join(new_vias)}" if new_vias else ""
    print(f"change splice: {len(names)} nets taken from {args.scratch}, {len(new_vias)} vias carried across{carried}")


if __name__ == "__main__":
    main()
