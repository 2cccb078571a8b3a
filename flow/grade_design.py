"""Design description of the 1.25 GHz grade, from design.json.

The 1.25 GHz grade runs the same RTL, bench and runs as the hand-off sheet's
grade, with clk at 0.800 ns and cfg_clk at 1.600 ns, so that the bench, the
workload's activity and the power check run at its clock (specification,
Speed grades). design_1g25.json is written by this script and committed;
--check fails where the committed file differs from what it would write.
"""
import argparse
import json
import pathlib
import sys

PERIODS_NS = {"clk": 0.800, "cfg_clk": 1.600}


def grade_design(design):
    ports = [clock["port"] for clock in design["clocks"]]
    if sorted(ports) != sorted(PERIODS_NS):
        sys.exit(f"grade design: design.json has clocks {ports}, expected {sorted(PERIODS_NS)}")
    for clock in design["clocks"]:
        clock["period_ns"] = PERIODS_NS[clock["port"]]
        clock["target_ns"] = PERIODS_NS[clock["port"]]
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="design_1g25.json")
    parser.add_argument("--check", action="store_true", help="compare with the committed file, write nothing")
    args = parser.parse_args()

    text = json.dumps(grade_design(json.loads(pathlib.Path(args.design).read_text())), indent=2) + "\n"
    out = pathlib.Path(args.out)
    if args.check:
        if not out.exists():
            sys.exit(f"grade design: FAIL, {out} is missing")
        if out.read_text() != text:
            sys.exit(f"grade design: FAIL, {out} differs from what flow/grade_design.py writes from {args.design}")
        print(f"grade design: PASS, {out} equals {args.design} with clk 0.800 ns and cfg_clk 1.600 ns")
        return
    out.write_text(text)
    print(f"grade design: wrote {out}")


if __name__ == "__main__":
    main()
