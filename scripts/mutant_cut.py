#!/usr/bin/env python3
# ==============================================================================
# mutant_cut.py : property proof of a mutant at its cut
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PASS, FAIL, UNDECIDED, NOT_RUN = 0, 1, 2, 3

# The kit cell of the clock_gate wrapper, as a latch open while the clock is
# low and an AND, which is its Liberty class latch_posedge_precontrol.
GATE_CELL = """\
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg open_q;
    always @* if (!CLK) open_q = GATE | SCE;
    assign GCLK = CLK & open_q;
endmodule
"""

IDENTIFIER = re.compile(r"\b([A-Za-z_][A-Za-z0-9_]*)\b")


class NotRun(Exception):
    pass


def run(command, **options):
    print("+ " + " ".join(str(word) for word in command), flush=True)
    return subprocess.run([str(word) for word in command], **options)


# ------------------------------------------------------------------------------
#  Designs
# ------------------------------------------------------------------------------

def mutate(patch, source, folder, top):
    """Patched copy of source in folder, with the top renamed."""
    mutated = folder / "mutant.sv"
    result = run(["patch", "--quiet", "--output", mutated, source, patch])
    if result.returncode != 0:
        raise NotRun(f"{patch} does not apply to {source}")
    text = mutated.read_text()
    text, count = re.subn(rf"^module\s+{top}\b", f"module {top}_mutant", text, flags=re.M)
    if count != 1:
        raise NotRun(f"{source} holds no module {top}")
    mutated.write_text(text)
    return mutated


def top_inputs(folder, sources, top, macros):
    """Input ports of the top as (name, width), read back by Yosys."""
    script = folder / "ports.ys"
    script.write_text("".join(f"read_liberty -lib {lib}\n" for lib in macros)
                      + f"read_slang {' '.join(map(str, sources))} --top {top} --no-implicit-memories\n"
                      + f"write_json {folder / 'ports.json'}\n")
    result = run(["yosys", "-q", "-s", script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise NotRun(f"Yosys could not read {top}")
    ports = json.loads((folder / "ports.json").read_text())["modules"][top]["ports"]
    return [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]


def macro_cells(libraries):
    cells = set()
    for library in libraries:
        cells |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", library.read_text(), re.M))
    return sorted(cells)


def renamed(expression, prefix, signals):
    return IDENTIFIER.sub(lambda match: f"{prefix}_{match.group(1)}"
                          if match.group(1) in signals else match.group(1), expression)


def expanded(invariants, elements):
    """Each invariant that names {k} once for every element k of an array.

    {e} stands for the part select of element k. An unpacked array is read as
    one word with element 0 in its highest bits.
    """
    count, width = elements.get("count", 0), elements.get("width", 0)
    lines = []
    for invariant in invariants:
        if "{k}" not in invariant and "{e}" not in invariant:
            lines.append(invariant)
            continue
        for k in range(count):
            low = (count - 1 - k) * width
            lines.append(invariant.replace("{k}", str(k)).replace("{e}", f"[{low + width - 1}:{low}]"))
    return lines


def wrapper(top, inputs, signals, cut, reset, constants):
    """Both designs side by side, reset in the first step, asserted equal at the cut."""
    lines = ["module proof_top ("]
    lines.append(",\n".join(f"    input [{width - 1}:0] {name}" for name, width in inputs))
    lines.append(");")
    for prefix in ("gold", "mutant"):
        for name, width in signals.items():
            lines.append(f"    wire [{width - 1}:0] {prefix}_{name};")
    for module, prefix in ((top, "gold"), (f"{top}_mutant", "mutant")):
        connections = [f".{name}({name})" for name, _ in inputs]
        connections += [f".{name}({prefix}_{name})" for name in signals]
        lines.append(f"    {module} u_{prefix} (" + ", ".join(connections) + ");")
    # Registers that the mutant leaves alike, and the relations that hold
    # between the two designs, are proved with the cut and not assumed. They
    # form one property, so that each helps to prove the others.
    checks = []
    for expression in cut["compare"]:
        gold = renamed(expression, "gold", signals)
        mutant = renamed(expression, "mutant", signals)
        checks.append(f"(({gold}) == ({mutant}))")
    checks += [f"(gold_{name} == mutant_{name})" for name in cut.get("equal", [])]
    checks += [f"({invariant})" for invariant in expanded(cut.get("invariants", []), cut.get("elements", {}))]
    lines.append("    wire holds = " + "\n        && ".join(checks) + ";")

    # A module with synchronous resets is held in reset for its first clock
    # edges, and the cut is asserted only after them.
    port, level = reset
    edges = cut.get("reset_edges", 0)
    if edges:
        clock = cut.get("clock", "clk")
        lines.append(f"    reg [3:0] settled = 4'd0;")
        lines.append(f"    always @(posedge {clock}) if (settled != 4'd{edges}) settled <= settled + 4'd1;")
        in_reset, judged = f"settled != 4'd{edges}", f"settled == 4'd{edges}"
    else:
        in_reset, judged = "$initstate", "!$initstate"
    lines.append("    always @* begin")
    lines.append(f"        if ({in_reset}) assume ({port} == 1'b{level});")
    for name, value in constants.items():
        lines.append(f"        assume ({name} == 1'b{value});")
    # Inputs that come from registers held by the same reset in the block
    for name in cut.get("quiet_in_reset", []):
        lines.append(f"        if ({port} == 1'b{level}) assume ({name} == 0);")
    lines.append(f"        if ({judged}) assert (holds);")
    lines.append("    end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def signal_widths(folder, sources, top, names, macros):
    script = folder / "signals.ys"
    script.write_text("".join(f"read_liberty -lib {lib}\n" for lib in macros)
                      + f"read_slang {' '.join(map(str, sources))} --top {top} --no-implicit-memories\n"
                      + "proc\n"
                      + f"expose {' '.join(f'{top}/w:{name}' for name in names)}\n"
                      + f"write_json {folder / 'signals.json'}\n")
    result = run(["yosys", "-q", "-s", script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise NotRun(f"Yosys could not expose {names} in {top}")
    ports = json.loads((folder / "signals.json").read_text())["modules"][top]["ports"]
    missing = [name for name in names if name not in ports]
    if missing:
        raise NotRun(f"{top} has no signal {missing}")
    return {name: len(ports[name]["bits"]) for name in names}


# ------------------------------------------------------------------------------
#  Proof
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prove a mutant equal to the original at a cut.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--cuts", required=True, help="JSON file of the cuts, by patch name")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="Liberty files of the macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    patch = Path(args.patch).resolve()
    name = patch.stem
    cuts = json.loads(Path(args.cuts).read_text())
    if name not in cuts:
        raise NotRun(f"{args.cuts} has no cut for {name}")
    cut = cuts[name]
    top = cut["top"]
    match = re.search(r"^--- a/(\S+)", patch.read_text(), re.M)
    if not match or match.group(1) not in args.rtl:
        raise NotRun(f"{patch} names no source file of the RTL")
    source = Path(match.group(1)).resolve()

    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "gate_cell.v").write_text(GATE_CELL)
    mutated = mutate(patch, source, work, top)
    macros = [Path(lib).resolve() for lib in args.macros]
    original = [work / "gate_cell.v"] + [Path(file).resolve() for file in args.rtl]

    inputs = top_inputs(work, original, top, macros)
    signals = signal_widths(work, original, top, cut["signals"], macros)
    constants = {port: value for port, value in cut.get("constants", {}).items()}
    reset = tuple(cut["reset"].split("=", 1))
    names = [path.name for path in macros + original + [mutated]]
    if len(set(names)) != len(names):
        raise NotRun("two inputs share a file name")

    # A cut with slices is proved one bit of its words at a time, {b} standing
    # for the bit. No bit of those words steers the logic that moves them, so
    # each proof holds the control and one slice of the data.
    slices = cut.get("slices", 0)
    outcomes = []
    start = time.monotonic()
    for bit in range(slices) if slices else [None]:
        folder = work if bit is None else work / f"bit{bit}"
        folder.mkdir(exist_ok=True)
        outcomes.append(prove(folder, top, inputs, signals, sliced(cut, bit), reset, constants,
                              macros, original, mutated, args.wall))
        if outcomes[-1][0] != PASS:
            break
    seconds = time.monotonic() - start

    verdict, status, trace = max(outcomes, key=lambda outcome: (outcome[0] != PASS, outcome[0] == FAIL))
    where = f" in bit {len(outcomes) - 1}" if slices and verdict != PASS else ""
    count = f" in {len(outcomes)} proofs" if slices else ""
    print(f"mutant_cut: {name}: {top} at {', '.join(cut['compare'])}: "
          f"{status or 'no status'}{where}{count} after {seconds:.0f} s"
          + (f", trace {trace}" if verdict == FAIL and trace.exists() else ""))
    return verdict


def sliced(cut, bit):
    if bit is None:
        return cut
    return {key: [item.replace("{b}", str(bit)) for item in value] if key in ("compare", "equal", "invariants")
            else value for key, value in cut.items()}


def prove(folder, top, inputs, signals, cut, reset, constants, macros, original, mutated, wall):
    """One property run in folder; returns its verdict, status and trace."""
    (folder / "proof_top.v").write_text(wrapper(top, inputs, signals, cut, reset, constants))

    # The mutant file goes in beside the original, so that its top is added
    # under the new name and every other module is read once.
    exposed = " ".join(f"{module}/w:{signal}" for module in (top, f"{top}_mutant") for signal in signals)
    sby = [
        "[options]",
        "mode prove",
        "multiclock on",
        f"timeout {wall}",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        *[f"read_liberty -lib {lib.name}" for lib in macros],
        "read_slang " + " ".join(path.name for path in original + [mutated])
        + f" --top {top} --top {top}_mutant --no-implicit-memories",
        "proc",
        # A module's own assertions on its inputs hold at the top level, where
        # the testbench checks them, so a cut may take them as assumptions.
        *(["chformal -assert2assume"] if cut.get("design_asserts") == "assume" else []),
        f"expose {exposed}",
        "read_verilog -formal proof_top.v",
        "prep -top proof_top",
        # Macros are cut out, and their outputs read free values in each design.
        *[f"delete t:{cell}" for cell in macro_cells(macros)],
        # A part select past the end of a word reads 0 in both designs alike.
        "techmap -map +/techmap.v t:$shiftx",
        "setundef -zero",
        "",
        "[files]",
        *[str(path) for path in macros + original + [mutated, folder / "proof_top.v"]],
    ]
    (folder / "cut.sby").write_text("\n".join(sby) + "\n")

    with (folder / "sby.log").open("w") as log:
        result = run(["sby", "-f", "cut.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    status_file = folder / "cut" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else ""
    verdict = {"PASS": PASS, "FAIL": FAIL, "UNKNOWN": UNDECIDED, "TIMEOUT": UNDECIDED}.get(status, NOT_RUN)
    if verdict == PASS and result.returncode != 0:
        verdict = NOT_RUN
    return verdict, status, folder / "cut" / "engine_0" / "trace.vcd"


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NotRun, OSError, KeyError, ValueError) as error:
        print(f"mutant_cut: {error}", file=sys.stderr)
        sys.exit(NOT_RUN)
