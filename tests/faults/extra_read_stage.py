import argparse
import re
import sys


def def_name(instance):
    return re.sub(r"([\[\]])", r"\\\1", instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--register", default="u_mac_array.g_column[0].u_column.operand_q[0][0]$_DFFE_PP_",
                        help="operand register that gets the extra stage")
    parser.add_argument("--behind", default="u_mac_array.g_column[0].u_column.operand_q[1][0]$_DFFE_PP_",
                        help="operand register whose output feeds it")
    args = parser.parse_args()

    with open(args.def_path) as def_file:
        text = def_file.read()
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    nets = text[begin:end]

    # the register's D pin moves from its own net onto the other register's output
    load = f"( {def_name(args.register)} D )"
    driver = f"( {def_name(args.behind)} QN )"
    if nets.count(load) != 1 or nets.count(driver) != 1:
        sys.exit(f"extra read stage: {args.def_path} does not connect {load} and {driver} once each")
    nets = nets.replace(" " + load, "").replace(driver, f"{driver} {load}")
    with open(args.def_path, "w") as def_file:
        def_file.write(text[:begin] + nets + text[end:])
    print(f"{args.register} now loads from {args.behind} in {args.def_path}")


if __name__ == "__main__":
    main()
