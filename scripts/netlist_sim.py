#!/usr/bin/env python3
# ==============================================================================
# netlist_sim.py : scan shift and unknown-state runs of a netlist
# ==============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbpq?_\d+\s", re.M)
MACRO = re.compile(r"^\s*(RM_IHPSG13_(1P|2P)_\w+)\s", re.M)
SRAM_CORES = {
    "1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

PASS, FAIL, NOT_RUN = 0, 1, 2


class NotRun(Exception):
    pass


# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

def model_files(pdk_root, netlist_text):
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    srams = kit / "sg13g2_sram" / "verilog"
    files = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    masters = sorted(set(MACRO.findall(netlist_text)))
    for kind in sorted({kind for _, kind in masters}):
        files.append(srams / SRAM_CORES[kind])
    files += [srams / f"{master}.v" for master, _ in masters]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise NotRun("missing models: " + " ".join(missing))
    return files


def write_file_list(work, models, netlist, testbench):
    path = work / "files.f"
    lines = [str(Path(item).resolve()) for item in [*models, netlist, testbench]]
    path.write_text("\n".join(lines) + "\n")
    return path


def read_stitch_report(path):
    """Return (chain, domain, flops) rows of the stitch stage's report."""
    rows = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
            rows.append((int(fields[0]), fields[1], int(fields[2])))
    if not rows:
        raise NotRun(f"{path} lists no chains")
    if [row[0] for row in rows] != list(range(len(rows))):
        raise NotRun(f"{path} does not number its chains from 0 in order")
    return rows


# ------------------------------------------------------------------------------
#  Simulation
# ------------------------------------------------------------------------------

def simulate(simulator, file_list, top, plusargs, log):
    command = [*shlex.split(simulator), str(file_list), top, *plusargs]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def table(log_text, row_pattern, summary_pattern, expected_rows, log):
    rows = [match for match in re.finditer(row_pattern, log_text, re.M)]
    summary = re.search(summary_pattern, log_text, re.M)
    if summary is None or len(rows) != expected_rows:
        raise NotRun(f"the simulation ended without its {expected_rows} results, see {log}")
    return rows, summary


def verdict(status, failed, log):
    if failed == 0 and status == 0:
        return PASS
    if failed > 0 and status == 1:
        return FAIL
    raise NotRun(f"simulator exit {status} does not agree with {failed} failures, see {log}")


# ------------------------------------------------------------------------------
#  Scan shift
# ------------------------------------------------------------------------------

def run_scan(args, work, netlist_text):
    chains = read_stitch_report(args.report)
    flops = len(SCAN_FLOP.findall(netlist_text))
    listed = sum(row[2] for row in chains)
    if flops != listed:
        raise NotRun(f"{args.report} lists {listed} flops, the netlist holds {flops}")

    lengths = work / "chain_lengths.hex"
    lengths.write_text("".join(f"{row[2]:04x}\n" for row in chains))
    file_list = write_file_list(work, model_files(args.pdk_root, netlist_text),
                                args.netlist, SCRIPTS / "scan_shift_tb.sv")
    log = work / "simulation.log"
    status, text = simulate(args.simulator, file_list, "scan_shift_tb",
                            [f"+chain_lengths={lengths.resolve()}"], log)

    rows, summary = table(
        text,
        r"^(\d+)\s+(\d+)\s+(\d+|-)\s+(pass|FAIL)[ \t]*(.*)$",
        r"^scan shift: (\d+) chains, (\d+) pass, (\d+) fail, (\d+) cycles",
        len(chains), log)
    print(f"{'chain':<6} {'domain':<7} {'length':>6} {'seen':>6}  {'result':<7} cause")
    failed = 0
    for row, (chain, domain, _) in zip(rows, chains):
        result = row.group(4)
        failed += result == "FAIL"
        print(f"{chain:<6} {domain:<7} {int(row.group(2)):>6} {row.group(3):>6}  "
              f"{result:<7} {row.group(5)}".rstrip())
    print(f"scan shift: {len(chains)} chains, {len(chains) - failed} pass, {failed} fail "
          f"in {summary.group(4)} shift cycles")
    return verdict(status, failed, log)


# ------------------------------------------------------------------------------
#  Unknown outputs
# ------------------------------------------------------------------------------

def run_xprop(args, work, netlist_text):
    file_list = write_file_list(work, model_files(args.pdk_root, netlist_text),
                                args.netlist, SCRIPTS / "xprop_tb.sv")
    log = work / "simulation.log"
    status, text = simulate(args.simulator, file_list, "xprop_tb", [], log)

    rows, summary = table(
        text,
        r"^(\w+)\s+(\d+)\s+(\d+|-)\s+(pass|FAIL)[ \t]*(.*)$",
        r"^unknown outputs: (\d+) outputs, (\d+) pass, (\d+) fail, reset released at ([\d.]+) ns",
        10, log)
    print(f"{'output':<11} {'checked':>8} {'unknown':>8}  {'result':<7} first unknown")
    failed = 0
    for row in rows:
        failed += row.group(4) == "FAIL"
        print(f"{row.group(1):<11} {row.group(2):>8} {row.group(3):>8}  "
              f"{row.group(4):<7} {row.group(5)}".rstrip())
    print(f"unknown outputs: {len(rows) - failed} pass, {failed} fail, "
          f"reset released at {summary.group(4)} ns")
    return verdict(status, failed, log)


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("scan", "xprop"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="scan chain report of the stitch stage")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command that takes a file list, a top and plusargs")
    parser.add_argument("--pdk-root", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not Path(args.netlist).is_file():
            raise NotRun(f"no netlist {args.netlist}")
        netlist_text = Path(args.netlist).read_text()
        if args.check == "scan":
            if not args.report or not Path(args.report).is_file():
                raise NotRun("scan needs the stitch stage's report (--report)")
            return run_scan(args, work, netlist_text)
        return run_xprop(args, work, netlist_text)
    except NotRun as error:
        print(f"netlist_sim: {args.check} did not run: {error}", file=sys.stderr)
        return NOT_RUN


if __name__ == "__main__":
    sys.exit(main())
