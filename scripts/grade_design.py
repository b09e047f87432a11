#!/usr/bin/env python3
# ==============================================================================
# grade_design.py : design description of a speed grade
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def grade_periods(path):
    values = dict(re.findall(r"^set ::(\w+)\s+([0-9.]+)\s*$", Path(path).read_text(), re.M))
    missing = [name for name in ("clk_period", "fb_clk_period") if name not in values]
    if missing:
        sys.exit(f"grade_design: {path} does not set {' '.join(missing)}")
    return {"clk": float(values["clk_period"]), "fb_clk": float(values["fb_clk_period"])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--grade-sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    periods = grade_periods(args.grade_sdc)
    ports = [clock["port"] for clock in design["clocks"]]
    if sorted(ports) != sorted(periods):
        sys.exit(f"grade_design: {args.design} has clocks {ports}, the grade sets {sorted(periods)}")

    design["flow"]["sdc"] = [args.grade_sdc if re.search(r"grade_\w+\.sdc$", path) else path
                             for path in design["flow"]["sdc"]]
    if args.grade_sdc not in design["flow"]["sdc"]:
        sys.exit(f"grade_design: {args.design} lists no grade file among its constraints")

    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.out}: clk {periods['clk']} ns, fb_clk {periods['fb_clk']} ns")


if __name__ == "__main__":
    main()
