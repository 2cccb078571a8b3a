import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    with open(args.def_path) as def_file:
        text = def_file.read()
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    nets = text[begin:end]

    # the first spare NAND2 loses its tie on input A
    found = re.search(r"\( (spare_r\d+_c\d+_nand2_0) A \)", nets)
    if not found:
        sys.exit(f"spare input open: {args.def_path} holds no spare NAND2 with a tied input")
    nets = nets[:found.start()] + nets[found.end():]
    with open(args.def_path, "w") as def_file:
        def_file.write(text[:begin] + nets + text[end:])
    print(f"left input A of {found.group(1)} open in {args.def_path}")


if __name__ == "__main__":
    main()
