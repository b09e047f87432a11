#!/usr/bin/env python3
# ==============================================================================
# run.py : eqcheck run against the RTL
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def drop_ports(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"eqcheck run: module {top} not found in the netlist")
    names = [name.strip() for name in match.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"eqcheck run: ports {' '.join(ports)} not all in the netlist")
    header = f"module {top}({', '.join(kept)});"
    body_end = text.index("endmodule", match.end())
    body = text[match.end():body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck run: no output declaration of {port}")
    return text[:match.start()] + header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hints", default="")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--ignore-cell", nargs="*", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder.
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    libs = [os.path.realpath(lib) for lib in args.lib]
    rtl = [os.path.realpath(source) for source in args.rtl]

    reference = ["gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
                 "--findings", str(inputs / "findings.txt"), "--threads", str(args.threads)]
    for lib in libs:
        reference += ["--lib", lib]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    subprocess.run(reference + rtl, check=True)

    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(drop_ports(netlist, args.top, args.remove_port))

    hints = []
    if args.hints:
        shutil.copytree(args.hints, inputs / "stages")
        hints = ["in/stages"]

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))
    job = (HERE / "job.yaml.in").read_text()
    for key, value in {
        "TOP": args.top,
        "LIBS": quoted(libs),
        "HINTS": quoted(hints),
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
    print(f"eqcheck run: exit {result.returncode}, report {work / 'report.json'}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
