import argparse
import csv
import functools
import pathlib
import re
import sys

MAP_COLUMNS = ["chain", "domain", "position", "inverted", "instance"]
RECORD_COLUMNS = ["source", "fate", "instance", "pin", "polarity", "detail"]
SPARE = re.compile(r"spare_\w+_flop$")
INDEX = re.compile(r"\[(\d+)\]")


def fail(message):
    sys.exit(f"capture join: {message}")


def plain_name(instance):
    """One spelling for the chain map's and the register record's instance names."""
    return instance.replace("\\", "").replace("/", ".")


def read_chain_map(path):
    flops = []
    with open(path, newline="") as map_file:
        reader = csv.reader(map_file, delimiter="\t")
        if next(reader, None) != MAP_COLUMNS:
            fail(f"{path} does not start with the columns {' '.join(MAP_COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(MAP_COLUMNS) or row[1] not in ("clk", "cfg_clk") or row[3] not in ("0", "1"):
                fail(f"{path} line {line} not understood: {row}")
            flops.append({"chain": int(row[0]), "domain": row[1], "position": int(row[2]),
                          "inverted": int(row[3]), "instance": plain_name(row[4])})
    flops.sort(key=lambda flop: (flop["chain"], flop["position"]))
    chains = sorted({flop["chain"] for flop in flops})
    if not flops or chains != list(range(len(chains))):
        fail(f"{path} maps no flip-flops or numbers its chains with gaps")
    for chain in chains:
        positions = [flop["position"] for flop in flops if flop["chain"] == chain]
        if positions != list(range(len(positions))):
            fail(f"chain {chain} has gaps in its positions")
    return flops


def read_register_record(path):
    registers = {}
    removed = []
    with open(path, newline="") as record_file:
        lines = [line for line in record_file if not line.startswith("# generated-by")]
    reader = csv.reader(lines, delimiter="\t")
    header = next(reader, None)
    if header is None or [name.lstrip("# ") for name in header] != RECORD_COLUMNS:
        fail(f"{path} does not start with the columns {' '.join(RECORD_COLUMNS)}")
    for line, row in enumerate(reader, start=2):
        if len(row) != len(RECORD_COLUMNS):
            fail(f"{path} line {line} not understood: {row}")
        source, fate, instance, pin, polarity, detail = row
        if fate == "removed" and detail == "unused":
            removed.append(source)
            continue
        # Merged, copied and moved bits would need two RTL registers loaded
        # alike, so they stop the join.
        if fate != "kept" or pin != "QN" or polarity not in ("same", "inverted"):
            fail(f"{path} line {line}: {fate} register on pin {pin} ({polarity}) is not handled: {source}")
        name = plain_name(instance)
        if name in registers:
            fail(f"{instance} holds two registers ({registers[name]['source']} and {source})")
        registers[name] = {"source": source, "polarity": polarity}
    return registers, removed


class Declarations:
    """Declared shapes of the RTL's variables, found by module and name."""

    def __init__(self, files):
        self.text = {}
        for path in files:
            text = pathlib.Path(path).read_text()
            text = re.sub(r"//[^\n]*", "", text)
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
                self.text[match.group(1)] = match.group(2)
        if "cpc" not in self.text:
            fail("the RTL holds no module cpc")

    @functools.cache
    def child(self, module, instance):
        """Module of an instance, named as in the record (generate scope, then instance)."""
        name = instance.split(".")[-1]
        for match in re.finditer(r"\b(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", self.text[module]):
            if match.group(1) in self.text and match.group(3) == name:
                return match.group(1)
        fail(f"no instance {instance} in module {module}")

    @functools.cache
    def shape(self, module, name):
        """Type name (for an enum or other typedef), packed and unpacked dimensions."""
        pattern = (r"\b(logic|reg|bit|\w+_t)\b\s*(?:signed\b|unsigned\b)?\s*((?:\[[^\]]+\]\s*)*)"
                   + re.escape(name) + r"\s*((?:\[[^\]]+\]\s*)*)[;,)=]")
        matches = re.findall(pattern, self.text[module])
        if len(matches) != 1:
            fail(f"{len(matches)} declarations of {name} in module {module}")
        kind, packed, unpacked = matches[0]
        packed, unpacked = (re.findall(r"\[([^\]]+)\]", dims) for dims in (packed, unpacked))
        return kind.endswith("_t"), packed, unpacked


def literal_range(text):
    """Left and right index of a range given in numbers ([2:0], [3] or [1:3])."""
    parts = [part.strip() for part in text.split(":")]
    if not all(part.isdigit() for part in parts):
        return None
    if len(parts) == 1:
        return 0, int(parts[0]) - 1
    return int(parts[0]), int(parts[1])


def rtl_reference(source, declarations):
    """Element of the RTL variable that holds a bit, and the bit's place in it."""
    parts = source.split("/")
    module = "cpc"
    scope = ["dut"]
    for instance in parts[:-1]:
        module = declarations.child(module, instance)
        scope.append(instance)
    match = re.fullmatch(r"(\w+)((?:\[\d+\])*)", parts[-1])
    if not match:
        fail(f"register name {source} not understood")
    name = match.group(1)
    indexes = [int(index) for index in INDEX.findall(match.group(2))]
    typed, packed, unpacked = declarations.shape(module, name)

    if not unpacked:
        if len(indexes) > 1:
            fail(f"{source} has {len(indexes)} indexes for a vector")
        element = ".".join(scope + [name])
        bit = indexes[0] if indexes else 0
        if packed and not packed[-1].replace(" ", "").endswith(":0"):
            fail(f"{source}: the vector's last range [{packed[-1]}] does not end at 0")
        return element, bit, typed

    # Synthesis names an array's bit by element and bit or, in an array that it
    # took as a memory, by first index and a bit counted over the rest of the row.
    if len(indexes) == len(unpacked) + 1:
        element = ".".join(scope + [name]) + "".join(f"[{index}]" for index in indexes[:-1])
        return element, indexes[-1], typed
    if len(indexes) == len(unpacked) and not packed:
        return ".".join(scope + [name]) + "".join(f"[{index}]" for index in indexes), 0, typed
    if len(indexes) == 2 and len(unpacked) > 1:
        ranges = [literal_range(text) for text in unpacked[1:]]
        width = 1
        for text in packed:
            bounds = literal_range(text)
            if bounds is None:
                fail(f"{source}: the memory's range [{text}] is not a number")
            width *= abs(bounds[0] - bounds[1]) + 1
        if None in ranges:
            fail(f"{source}: a range of the memory {name} is not a number")

        # The further ranges weigh as packed ranges would: the right index is
        # the least significant, so [3], which is [0:2], puts element 2 lowest.
        flat = indexes[1]
        bit = flat % width
        flat //= width
        places = []
        for left, right in reversed(ranges):
            size = abs(left - right) + 1
            digit = flat % size
            places.append(right + digit if left > right else right - digit)
            flat //= size
        if flat:
            fail(f"{source}: bit {indexes[1]} lies beyond the memory's row")
        element = ".".join(scope + [name]) + f"[{indexes[0]}]" + "".join(f"[{place}]" for place in reversed(places))
        return element, bit, typed
    fail(f"{source} has {len(indexes)} indexes for {len(unpacked)} unpacked ranges")


def include_lines(flops):
    """Tasks that load every joined register from a vector and read it back."""
    elements = {}
    typed = set()
    for index, flop in enumerate(flops):
        if flop["register"] is None:
            continue
        elements.setdefault(flop["element"], []).append((flop["bit"], index))
        if flop["typed"]:
            typed.add(flop["element"])

    # A force takes no automatic variable, so the tasks share a static word.
    lines = ["localparam int WORD_BITS = 1024;", "logic [WORD_BITS-1:0] register_word;", ""]
    lines.append("task automatic check_widths();")
    for element, bits in elements.items():
        top = max(bit for bit, _ in bits)
        lines.append(f"  if ($bits({element}) <= {top} || $bits({element}) > WORD_BITS) "
                     f"fail(\"{element} has no bit {top}\");")
    lines.append("endtask")
    lines.append("")
    # Each element is forced and released at once, which deposits the value
    # without a second writer beside the RTL's own always_ff.
    lines.append("task automatic load_registers(input logic [FLOPS-1:0] value);")
    for element, bits in elements.items():
        lines.append(f"  register_word = {element};")
        for bit, index in bits:
            lines.append(f"  register_word[{bit}] = value[{index}];")
        cast = f"type({element})'(register_word)" if element in typed else "register_word"
        lines.append(f"  force {element} = {cast};")
        lines.append(f"  release {element};")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic read_registers(output logic [FLOPS-1:0] value);")
    lines.append("  value = 'z;")
    for element, bits in elements.items():
        lines.append(f"  register_word = {element};")
        for bit, index in bits:
            lines.append(f"  value[{index}] = register_word[{bit}];")
    lines.append("endtask")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="chain map written by the stitching stage")
    parser.add_argument("--registers", required=True, help="register record of synthesis")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files")
    parser.add_argument("--table", required=True, help="joined flip-flop table")
    parser.add_argument("--include", required=True, help="load and read tasks of the RTL testbench")
    args = parser.parse_args()

    flops = read_chain_map(args.map)
    registers, removed = read_register_record(args.registers)
    declarations = Declarations(args.rtl)

    joined = set()
    spares = 0
    for flop in flops:
        register = registers.get(flop["instance"])
        if register is None:
            if not SPARE.search(flop["instance"]):
                fail(f"{flop['instance']} is on chain {flop['chain']} but neither in the register record nor a spare")
            flop.update(register=None, polarity="-", element="-", bit=0, typed=False)
            spares += 1
            continue
        joined.add(flop["instance"])
        element, bit, typed = rtl_reference(register["source"], declarations)
        flop.update(register=register["source"], polarity=register["polarity"], element=element, bit=bit,
                    typed=typed)
    missing = sorted(set(registers) - joined)
    if missing:
        fail(f"{len(missing)} registers of the record are on no chain, {missing[0]} first")
    places = {}
    for flop in flops:
        if flop["register"] is not None:
            key = (flop["element"], flop["bit"])
            if key in places:
                fail(f"{flop['register']} and {places[key]} name the same RTL bit {key[0]}[{key[1]}]")
            places[key] = flop["register"]

    with open(args.table, "w", newline="") as table_file:
        writer = csv.writer(table_file, delimiter="\t", lineterminator="\n")
        writer.writerow(["index", "chain", "position", "inverted", "domain", "instance", "register", "polarity"])
        for index, flop in enumerate(flops):
            writer.writerow([index, flop["chain"], flop["position"], flop["inverted"], flop["domain"],
                             flop["instance"], flop["register"] or "-", flop["polarity"]])

    pathlib.Path(args.include).write_text("\n".join(include_lines(flops)) + "\n")

    print(f"capture join: {len(flops)} flip-flops on {flops[-1]['chain'] + 1} chains, {len(joined)} joined with "
          f"RTL registers, {spares} spares, {len(removed)} removed registers left unloaded")


if __name__ == "__main__":
    main()
