import argparse
import pathlib
import re
import sys

# The kit describes its cells for the RVT library alone. Every L and SL cell
# has the function of its R twin, so each module is repeated under those names
# and the primitives that the modules share are kept once.
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.MULTILINE | re.DOTALL)
SUFFIXES = ("L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    text = []
    names = set()
    for source in sources:
        if not source.is_file():
            sys.exit(f"cell models: {source} is missing")
        original = source.read_text()
        modules = list(MODULE.finditer(original))
        if not modules:
            sys.exit(f"cell models: no cell modules in {source}")
        text.append(f"`timescale 1ns/10ps\n{original}\n")
        for module in modules:
            names.add(module.group(1))
            for suffix in SUFFIXES:
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module.group(0))
                text.append(f"`timescale 1ns/10ps\n`celldefine\n{copy}\n`endcelldefine\n")

    pathlib.Path(args.out).write_text("".join(text))
    print(f"cell models: {len(names)} cells in {1 + len(SUFFIXES)} threshold flavours from {len(sources)} files")


if __name__ == "__main__":
    main()
