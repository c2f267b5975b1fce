#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_vectors(path):
    # one line a cycle, chain 15 first
    return [line.strip()[::-1] for line in Path(path).read_text().split("\n") if line.strip()]


def main():
    parser = argparse.ArgumentParser(description="compare scan_out of a shift simulation with the traced chains")
    parser.add_argument("chains")
    parser.add_argument("stimulus")
    parser.add_argument("observed")
    args = parser.parse_args()

    chains = [tuple(int(field) for field in line.split()) for line in Path(args.chains).read_text().split("\n") if line.strip()]
    stimulus = read_vectors(args.stimulus)
    observed = read_vectors(args.observed)
    if len(observed) != len(stimulus):
        print(f"SCAN SHIFT FAIL: {len(observed)} cycles simulated, {len(stimulus)} expected")
        return 1

    failures = 0
    print(f"{'chain':>5} {'length':>6} {'inversion':>9} {'measured':>8}  result")
    for chain, length, inverted in chains:
        trace = "".join(vector[chain] for vector in observed)
        pattern = "".join(vector[chain] for vector in stimulus)

        # the first value after the flush that differs from the final one is the walking one
        background = trace[-1]
        start = next((t for t in range(len(trace)) if trace[t] in "01"), None)
        walk = pattern.index("1") if "1" in pattern else None
        seen = next((t for t in range(start, len(trace)) if trace[t] in "01" and trace[t] != background), None) if start is not None else None
        lag = seen - walk if seen is not None and walk is not None else None

        if length == 0:
            result = "not traced in the netlist"
        else:
            result = "pass"
            for t in range(length, len(trace)):
                expected = str(int(pattern[t - length]) ^ inverted)
                if trace[t] not in "01":
                    result = f"{trace[t]} at cycle {t}"
                    break
                if trace[t] != expected:
                    result = f"{trace[t]} at cycle {t}, expected {expected}"
                    break
        if result != "pass":
            failures += 1
        print(f"{chain:>5} {length:>6} {'odd' if inverted else 'even':>9} {lag if lag is not None else '-':>8}  {result}")

    if failures:
        print(f"SCAN SHIFT FAIL: {failures} of {len(chains)} chains")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains over {len(stimulus)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
