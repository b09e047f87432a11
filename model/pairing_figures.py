#!/usr/bin/env python3
# =============================================================================
# pairing_figures.py    Alignment figures of the pairing model
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pairing

OFFSETS = [20, -20, 100, -100, 1500, -1500]


def main():
    parser = argparse.ArgumentParser(description="Print the alignment figures of pairing.")
    parser.add_argument("--band", type=float, default=0.1, help="boundary band, cycles")
    parser.add_argument("--phases", type=int, default=8, help="fb_clk phases over one slot")
    parser.add_argument("--samples", type=float, default=3.0, help="drift per run, samples")
    args = parser.parse_args()

    print(f"Boundary band {args.band} cycles, {args.phases} phases, "
          f"{args.samples:g} samples of drift a run, captures one after another")
    print()
    header = ("ppm", "cycles", "captures", "DRIFT", "slips", "reading", "true lag",
              "realignments", "samples", "cycles/realign", "longest wait")
    print("".join(f"{word:>15}" for word in header))

    for ppm in OFFSETS:
        cycles = int(args.samples * pairing.SLOT_CYCLES / (abs(ppm) * 1e-6)) + 4000
        totals = {"captures": 0, "drift_ends": 0, "slips": 0, "realignments": 0}
        reading = 0
        true_lag = 0.0
        wait = 0
        drift_samples = 0.0
        for index in range(args.phases):
            phase = index * pairing.SLOT_CYCLES / args.phases + 0.013 * index
            unit = pairing.run(ppm, cycles, phase=phase, band=args.band, seed=index + 1,
                               push_phase=index % pairing.SLOT_CYCLES)
            result = pairing.figures(unit, ppm, cycles)
            for key in totals:
                totals[key] += result[key]
            reading = max(reading, result["largest_error"] or 0)
            true_lag = max(true_lag, result["largest_true_error"] or 0.0)
            wait = max(wait, result["longest_wait"] or 0)
            drift_samples += result["drift_samples"]

        interval = args.phases * cycles / totals["realignments"] if totals["realignments"] else 0
        row = (ppm, cycles, totals["captures"], totals["drift_ends"], totals["slips"], reading,
               f"{true_lag:.3f}", totals["realignments"], f"{drift_samples:.2f}",
               f"{interval:,.0f}", wait)
        print("".join(f"{word:>15}" for word in row))

    print()
    print("reading: largest |lag error| of a recorded pair as read, cycles")
    print("true lag: largest |true lag - L| of a recorded pair, cycles")
    print("samples: drift from the first lock to the end, summed over the phases")
    print("longest wait: cycles from a capture's start to its first recorded pair")


if __name__ == "__main__":
    main()
