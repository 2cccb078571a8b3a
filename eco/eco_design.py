import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy of the sources, below the project's root")
    parser.add_argument("--out", required=True, help="design description of the patched copy")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    design = json.loads((source / "design.json").read_text())

    # Sign-off runs from the project's root, so every path of the copy is
    # given from there. The bench's test data stay the base's.
    def moved(path):
        if not (source / path).exists():
            sys.exit(f"eco design: {path} is missing from {source}")
        return str(source / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {len(design['files'])} RTL files and {len(design['bench']['plusargs'])} bench runs in {args.out}")


if __name__ == "__main__":
    main()
