#!/usr/bin/env python3
# ==============================================================================
# gated.py : eqcheck proof of a gated module against release 1.0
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
sys.path.insert(0, str(HERE))
from run import drop_ports  # noqa: E402
VERDICT = re.compile(r"Verdict: .*")

# A run that could not be made must not read as exit 1, "not equivalent".
NOT_RUN = 3


def stop(message):
    print(f"gated: {message}", file=sys.stderr)
    sys.exit(NOT_RUN)


def run(command, **options):
    print("+ " + " ".join(str(word) for word in command), flush=True)
    return subprocess.run([str(word) for word in command], **options)


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def last_verdict(log):
    verdicts = VERDICT.findall(log.read_text()) if log.exists() else []
    return verdicts[-1] if verdicts else "no verdict line"


def module_ports(text, top):
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not match:
        stop(f"module {top} not found in the netlist")
    return [name.strip() for name in match.group(1).split(",")]


def source(value):
    return f"1'b{value}" if value in ("0", "1") else value


def tie_inputs(text, top, values):
    """Turn input ports of the top module into wires held at a constant or
    driven by another input."""
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in match.group(1).split(",")]
    header = f"module {top}({', '.join(name for name in names if name not in values)});"
    body_end = text.index("endmodule", match.end())
    body = text[match.end():body_end]
    for port, value in values.items():
        body, count = re.subn(rf"^(\s*)input(\s+(?:wire\s+)?{re.escape(port)}\s*;)",
                              rf"\1wire\2\n\1assign {port} = {source(value)};", body, count=1, flags=re.M)
        if count != 1:
            stop(f"no one-bit input declaration of {port}")
    return text[:match.start()] + header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Prove a gated module equal to its release 1.0 form from reset.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--release", required=True, help="git commit of release 1.0")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--reset", nargs="+", required=True, help="PORT=LEVEL, or none")
    parser.add_argument("--constant", nargs="*", default=["scan_en=0"],
                        help="PORT=VALUE, or PORT=INPUT for an input that follows another")
    parser.add_argument("--drop-golden", nargs="*", default=[], help="outputs only release 1.0 has")
    parser.add_argument("--drop-gated", nargs="*", default=[], help="outputs only the gated module has")
    parser.add_argument("--patch", help="a mutation applied to the gated RTL, for the bad case")
    parser.add_argument("--crossings", action="store_true", help="two clocks: let the guards off")
    parser.add_argument("--race-hold", action="store_true",
                        help="an edge as a clear ends does not count, as timing's removal check keeps it")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder.
    work = Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    libs = [os.path.realpath(lib) for lib in args.lib]
    current_rtl = [os.path.realpath(name) for name in args.rtl]
    if args.patch:
        patch = Path(args.patch).resolve()
        match = re.search(r"^--- a/(\S+)", patch.read_text(), re.M)
        if not match or match.group(1) not in args.rtl:
            stop(f"{patch} names no RTL file")
        source = match.group(1)
        mutated = work / "mutated" / source
        mutated.parent.mkdir(parents=True)
        run(["patch", "--quiet", "--output", mutated, source, patch], check=True)
        current_rtl = [str(mutated) if name == source else path for name, path in zip(args.rtl, current_rtl)]

    # --------------------------------------------------------------------------
    #  Release 1.0 sources
    # --------------------------------------------------------------------------
    release_rtl = []
    for name in args.rtl:
        shown = subprocess.run(["git", "show", f"{args.release}:{name}"], capture_output=True, text=True)
        if shown.returncode != 0:
            continue
        copy = work / "release" / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(shown.stdout)
        release_rtl.append(str(copy))
    if not release_rtl:
        stop(f"no RTL file found at {args.release}")

    # --------------------------------------------------------------------------
    #  Netlist of the gated module
    # --------------------------------------------------------------------------
    synthesis = work / "synth"
    synthesis.mkdir()
    command = ["gatesyn", "--top", args.top, "--registers", "keep", "--same-polarity",
               "--period", args.period_ps, "--stages", synthesis / "stages",
               "--threads", args.threads, "-o", synthesis / "gated.v"]
    for lib in libs:
        command += ["--lib", lib]
    for reset in args.reset:
        if reset != "none":
            command += ["--reset", reset.split("=", 1)[0]]
    with (synthesis / "synth.log").open("w") as log:
        result = run(command + current_rtl, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop(f"synthesis of {args.top} failed, see {synthesis / 'synth.log'}")

    # --------------------------------------------------------------------------
    #  Netlist against the gated RTL
    # --------------------------------------------------------------------------
    tie = run([sys.executable, HERE / "run.py", "--top", args.top,
               "--netlist", synthesis / "gated.v", "--work", work / "tie",
               "--rtl", *current_rtl, "--lib", *libs, "--hints", synthesis / "stages",
               "--clock", *args.clock, "--wall", args.wall, "--threads", args.threads],
              stdout=subprocess.DEVNULL)
    tie_verdict = last_verdict(work / "tie" / "eqcheck.log")

    # --------------------------------------------------------------------------
    #  Netlist against release 1.0, from reset
    # --------------------------------------------------------------------------
    folder = work / "release_proof"
    inputs = folder / "in"
    inputs.mkdir(parents=True)
    run(["gatesyn", "ref", "--top", args.top, "-o", inputs / "ref.v",
         "--findings", inputs / "findings.txt", "--threads", args.threads,
         *[word for port in args.drop_golden for word in ("--remove-port", port)],
         *[word for lib in libs for word in ("--lib", lib)], *release_rtl],
        check=True, stdout=subprocess.DEVNULL)
    netlist = (synthesis / "gated.v").read_text()
    (inputs / "net.v").write_text(drop_ports(netlist, args.top, args.drop_gated))
    shutil.copytree(synthesis / "stages", inputs / "stages")

    # Inputs that only the gated module has (scan_en of its gates) are tied in
    # its netlist, since the golden has no such port to hold.
    golden_ports = set(module_ports((inputs / "ref.v").read_text(), args.top))
    gated_ports = set(module_ports((inputs / "net.v").read_text(), args.top))
    constants = dict(item.split("=", 1) for item in args.constant)
    added = sorted(gated_ports - golden_ports)
    removed = sorted(golden_ports - gated_ports)
    if [port for port in added if port not in constants] or removed:
        stop(f"ports differ from release 1.0: added {added}, removed {removed}")
    if added:
        (inputs / "net.v").write_text(tie_inputs((inputs / "net.v").read_text(), args.top,
                                                 {port: constants.pop(port) for port in added}))
    constants = {port: value for port, value in constants.items() if port in golden_ports}

    if args.reset == ["none"]:
        claim = "mode: replace"
    else:
        resets = ", ".join(f"{port}: {level}" for port, level in (item.split("=", 1) for item in args.reset))
        claim = f"mode: reset\nreset: {{{resets}}}\nreset_cycles: 1"

    extra = "control_rule: off\ncrossings: best_effort\n" if args.crossings else ""
    if args.race_hold:
        extra += "race: hold\n"
    job = (HERE / "gated.yaml.in").read_text()
    for key, value in {
        "TOP": args.top,
        "LIBS": quoted(libs),
        "CLOCKS": quoted(args.clock),
        "CLAIM": claim,
        "CONSTANTS": ", ".join(f"{port}: {value}" for port, value in constants.items()),
        "EXTRA": extra,
        "WALL": str(args.wall),
        "THREADS": str(args.threads),
    }.items():
        job = job.replace(f"@{key}@", value)
    (folder / "job.yaml").write_text(job)

    start = time.monotonic()
    try:
        with (folder / "eqcheck.out").open("w") as output:
            proof = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder,
                                   stdout=output, stderr=subprocess.STDOUT, timeout=args.wall + 300)
        status = proof.returncode
    except subprocess.TimeoutExpired:
        status = 124
    seconds = time.monotonic() - start
    verdict = last_verdict(folder / "eqcheck.out")

    # --------------------------------------------------------------------------
    #  Summary
    # --------------------------------------------------------------------------
    # Only exit 0 of both runs proves the module unchanged. Exit 2 is no answer.
    print(f"gated: {args.top}: netlist against gated RTL: exit {tie.returncode}: {tie_verdict}")
    print(f"gated: {args.top}: gated netlist against release 1.0 from reset: exit {status} "
          f"after {seconds:.0f} s: {verdict}")
    if tie.returncode != 0:
        return NOT_RUN if tie.returncode != 1 else 1
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, subprocess.CalledProcessError) as error:
        stop(str(error))
