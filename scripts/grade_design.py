#!/usr/bin/env python3
# ============================================================================
# grade_design.py : design description of a speed grade
# ============================================================================
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design description of the RTL that the grade lays out")
    parser.add_argument("output")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ns", type=float, required=True, help="period of the bench's clock")
    parser.add_argument("--target-ns", type=float, required=True, help="period that the layout is closed at")
    parser.add_argument("--flow-config", required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    design = json.load(open(args.source))
    found = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(found) != 1:
        raise SystemExit(f"grade_design: {args.clock} is not one clock of {args.source}")
    found[0]["period_ns"] = args.period_ns
    found[0]["target_ns"] = args.target_ns
    design["flow"] = {"config": args.flow_config, "sdc": [args.sdc]}

    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
