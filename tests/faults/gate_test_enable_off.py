import argparse
import re
import sys


def def_name(instance):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gate", help="clock gate whose test enable moves, by default the first one placed")
    args = parser.parse_args()

    with open(args.def_path) as def_file:
        text = def_file.read()
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    nets = text[begin:end]

    gates = re.findall(r"\n\s*- (\S+) ICG\w+ ", text[:begin])
    if not gates:
        sys.exit(f"gate test enable off: {args.def_path} holds no clock gates")
    gate = def_name(args.gate) if args.gate else gates[0]

    # the test enable joins the gate's own functional enable
    test_enable = f"( {gate} SE )"
    enable = f"( {gate} ENA )"
    if nets.count(test_enable) != 1 or nets.count(enable) != 1:
        sys.exit(f"gate test enable off: {args.def_path} does not connect {test_enable} and {enable} once each")
    nets = nets.replace(" " + test_enable, "").replace(enable, f"{enable} {test_enable}")
    with open(args.def_path, "w") as def_file:
        def_file.write(text[:begin] + nets + text[end:])
    print(f"moved the test enable of {gate} onto its enable net in {args.def_path}")


if __name__ == "__main__":
    main()
