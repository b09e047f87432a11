#!/usr/bin/env python3
# ==============================================================================
# mutants.py : eqcheck proofs of RTL mutants from reset
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
VERDICT = re.compile(r"Verdict: .*")

# A run that could not be made must not read as exit 1, "not equivalent".
NOT_RUN = 3


def stop(message):
    print(f"mutants: {message}", file=sys.stderr)
    sys.exit(NOT_RUN)


def run(command, **options):
    print("+ " + " ".join(str(word) for word in command), flush=True)
    return subprocess.run([str(word) for word in command], **options)


def patched_source(patch):
    match = re.search(r"^--- a/(\S+)", patch.read_text(), re.M)
    if not match:
        stop(f"{patch} names no source file")
    return match.group(1)


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def prove(folder, template, values, wall):
    """Fill a job template in folder, run eqcheck there and return its exit."""
    job = template.read_text()
    for key, value in values.items():
        job = job.replace(f"@{key}@", value)
    (folder / "job.yaml").write_text(job)

    start = time.monotonic()
    log = folder / "eqcheck.out"
    try:
        with log.open("w") as output:
            result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=wall + 300)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = 124
    seconds = time.monotonic() - start
    verdicts = VERDICT.findall(log.read_text())
    verdict = verdicts[-1] if verdicts else "no verdict line"
    return status, seconds, verdict


def main():
    parser = argparse.ArgumentParser(description="Prove a mutated module equal to the original from reset.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--reset", required=True, help="PORT=LEVEL")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--constant", nargs="*", default=["scan_en=0"], help="PORT=VALUE")
    args = parser.parse_args()

    # --------------------------------------------------------------------------
    #  Mutated copy
    # --------------------------------------------------------------------------
    patch = Path(args.patch).resolve()
    source = patched_source(patch)
    if source not in args.rtl:
        stop(f"{source} is not among the RTL files")

    # eqcheck refuses paths through links and inputs in its own folder.
    work = Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    mutated = work / source
    mutated.parent.mkdir(parents=True)
    run(["patch", "--quiet", "--output", mutated, source, patch], check=True)
    mutant_rtl = [str(mutated) if name == source else os.path.realpath(name) for name in args.rtl]
    original_rtl = [os.path.realpath(name) for name in args.rtl]
    libs = [os.path.realpath(lib) for lib in args.lib]

    # --------------------------------------------------------------------------
    #  Mutant netlist
    # --------------------------------------------------------------------------
    # Registers keep their names and polarity, so that the proof can pair them.
    synthesis = work / "synth"
    synthesis.mkdir()
    command = ["gatesyn", "--top", args.top, "--registers", "keep", "--same-polarity",
               "--period", args.period_ps, "--stages", synthesis / "stages",
               "--threads", args.threads, "-o", synthesis / "mutant.v"]
    for lib in libs:
        command += ["--lib", lib]
    reset_port, reset_level = args.reset.split("=", 1)
    command += ["--reset", reset_port]
    with (synthesis / "synth.log").open("w") as log:
        result = run(command + mutant_rtl, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop(f"synthesis of the mutant failed, see {synthesis / 'synth.log'}")

    # --------------------------------------------------------------------------
    #  Netlist against the mutated RTL
    # --------------------------------------------------------------------------
    # The standard equivalence run ties the netlist to the mutated source.
    tie = run([sys.executable, HERE / "run.py", "--top", args.top,
               "--netlist", synthesis / "mutant.v", "--work", work / "tie",
               "--rtl", *mutant_rtl, "--lib", *libs, "--hints", synthesis / "stages",
               "--clock", *args.clock, "--wall", args.wall, "--threads", args.threads],
              stdout=subprocess.DEVNULL)
    tie_verdicts = VERDICT.findall((work / "tie" / "eqcheck.log").read_text()) \
        if (work / "tie" / "eqcheck.log").exists() else []
    tie_verdict = tie_verdicts[-1] if tie_verdicts else "no verdict line"

    # --------------------------------------------------------------------------
    #  Mutant netlist against the original RTL, from reset
    # --------------------------------------------------------------------------
    folder = work / "reset"
    inputs = folder / "in"
    inputs.mkdir(parents=True)
    run(["gatesyn", "ref", "--top", args.top, "-o", inputs / "ref.v",
         "--findings", inputs / "findings.txt", "--threads", args.threads,
         *[word for lib in libs for word in ("--lib", lib)], *original_rtl],
        check=True, stdout=subprocess.DEVNULL)
    shutil.copy(synthesis / "mutant.v", inputs / "net.v")
    shutil.copytree(synthesis / "stages", inputs / "stages")

    status, seconds, verdict = prove(folder, HERE / "mutant.yaml.in", {
        "TOP": args.top,
        "LIBS": quoted(libs),
        "CLOCKS": quoted(args.clock),
        "RESET": f"{reset_port}: {reset_level}",
        "CONSTANTS": ", ".join(item.replace("=", ": ", 1) for item in args.constant),
        "WALL": str(args.wall),
        "THREADS": str(args.threads),
    }, args.wall)

    # --------------------------------------------------------------------------
    #  Summary
    # --------------------------------------------------------------------------
    # Only exit 0 of both runs proves the mutant equivalent. Exit 2 is no
    # answer. The second verdict counts only where the netlist is shown to be
    # the mutant.
    print(f"mutants: {patch.name}: netlist against mutated RTL: exit {tie.returncode}: {tie_verdict}")
    print(f"mutants: {patch.name}: mutant against original from reset: exit {status} "
          f"after {seconds:.0f} s: {verdict}")
    if tie.returncode != 0:
        return NOT_RUN
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, subprocess.CalledProcessError) as error:
        stop(str(error))
