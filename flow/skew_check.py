import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--max-ps", type=float, required=True, help="largest clock skew, ps")
    parser.add_argument("--max-port-ps", type=float, help="largest skew of the port registers, ps")
    parser.add_argument("--release", required=True, help="the release that the bar comes from")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        sys.exit(f"skew check: {args.report} is missing, so sign-off has not run")
    figures = json.load(open(args.report)).get("figures", {})
    if "clock_skew_ns" not in figures:
        sys.exit(f"skew check: {args.report} holds no clock skew figure")
    if args.max_port_ps is not None and "port_skew_ns" not in figures:
        sys.exit(f"skew check: {args.report} holds no port skew figure")
    skew = 1000.0 * figures["clock_skew_ns"]
    port_skew = 1000.0 * figures.get("port_skew_ns", float("nan"))
    bars = f"{args.max_ps:.1f} ps" + ("" if args.max_port_ps is None else f" and {args.max_port_ps:.1f} ps")
    print(f"clock skew {skew:.1f} ps, port registers' skew {port_skew:.1f} ps, release {args.release}'s bars {bars}")
    failed = False
    if skew > args.max_ps + 0.05:
        print(f"FAIL clock skew {skew:.1f} ps is over release {args.release}'s {args.max_ps:.1f} ps")
        failed = True
    if args.max_port_ps is not None and port_skew > args.max_port_ps + 0.05:
        print(f"FAIL port registers' skew {port_skew:.1f} ps is over release {args.release}'s {args.max_port_ps:.1f} ps")
        failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
