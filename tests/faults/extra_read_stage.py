import argparse
import re
import sys


def def_name(instance):
    return re.sub(r"([\[\]])", r"\\\1", instance)


def find_register(components, register):
    """The DEF name of a register bit, whatever suffix synthesis gave its flip-flop."""
    found = re.findall(r"\n\s*- (" + re.escape(def_name(register)) + r"(?:\$_\w+)?) ", components)
    if len(found) != 1:
        sys.exit(f"extra read stage: {register} matches {len(found)} cells")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--register", default="u_mac_array.g_column[0].u_column.operand_q[0][0]",
                        help="operand register that gets the extra stage")
    parser.add_argument("--behind", default="u_mac_array.g_column[0].u_column.operand_q[1][0]",
                        help="operand register whose output feeds it")
    args = parser.parse_args()

    with open(args.def_path) as def_file:
        text = def_file.read()
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    nets = text[begin:end]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    register = find_register(components, args.register)
    behind = find_register(components, args.behind)

    # the register's D pin moves from its own net onto the other register's output
    load = f"( {register} D )"
    driver = f"( {behind} QN )"
    if nets.count(load) != 1 or nets.count(driver) != 1:
        sys.exit(f"extra read stage: {args.def_path} does not connect {load} and {driver} once each")
    nets = nets.replace(" " + load, "").replace(driver, f"{driver} {load}")
    with open(args.def_path, "w") as def_file:
        def_file.write(text[:begin] + nets + text[end:])
    print(f"{register} now loads from {behind} in {args.def_path}")


if __name__ == "__main__":
    main()
