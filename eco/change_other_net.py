import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="the change's own net list")
    args = parser.parse_args()

    with open(args.nets) as listing:
        listed = {line.strip() for line in listing if line.strip()}
    with open(args.def_path) as def_file:
        text = def_file.read()
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    nets = text[begin:end]

    # a wire segment of the first routed net outside the list goes
    for entry in re.finditer(r"\n\s*- (\S+)(.*?);", nets, re.S):
        name = entry.group(1).replace("\\", "")
        body = entry.group(2)
        segments = list(re.finditer(r"\n\s*NEW M\d [^\n]*", body))
        if name in listed or len(segments) < 2:
            continue
        cut = segments[0]
        start = entry.start(2) + cut.start()
        stop = entry.start(2) + cut.end()
        nets = nets[:start] + nets[stop:]
        with open(args.def_path, "w") as def_file:
            def_file.write(text[:begin] + nets + text[end:])
        print(f"removed a wire segment of {name}, which the change does not list, in {args.def_path}")
        return
    sys.exit(f"change other net: no routed net outside the list in {args.def_path}")


if __name__ == "__main__":
    main()
