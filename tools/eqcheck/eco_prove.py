#!/usr/bin/env python3
# ==============================================================================
# eco_prove.py : eqcheck run of a patched netlist against the new one
# ==============================================================================

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

from run import drop_ports, quoted  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Prove a patched netlist equal to the new netlist, "
                                                 "register by register.")
    parser.add_argument("--golden", required=True, help="the new netlist")
    parser.add_argument("--candidate", required=True, help="the start netlist with the patch applied")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--ignore-cell", nargs="*", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder.
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    for name, source in (("golden.v", args.golden), ("candidate.v", args.candidate)):
        text = Path(source).read_text()
        (inputs / name).write_text(drop_ports(text, args.top, args.remove_port))

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))
    job = (HERE / "eco.yaml.in").read_text()
    for key, value in {
        "TOP": args.top,
        "LIBS": quoted(os.path.realpath(lib) for lib in args.lib),
        "CLOCKS": quoted(args.clock),
        "CONSTANTS": constants,
        "IGNORED": quoted(args.ignore_cell),
        "WALL": str(args.wall),
        "THREADS": str(args.threads),
    }.items():
        job = job.replace(f"@{key}@", value)
    (work / "job.yaml").write_text(job)

    # Only exit 0 is a proof; 2 (no answer) fails as well.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eco proof: exit {result.returncode}, report {work / 'report.json'}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
