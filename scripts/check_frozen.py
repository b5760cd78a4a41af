#!/usr/bin/env python3
"""Compare macro places, power grid shapes and clock tree cells of an ECO database with its start.

Usage: check_frozen.py START.txt FINAL.txt

Both files come from scripts/frozen_dump.tcl. Prints PASS or one FAIL line per
difference (at most 20 of each kind, then a count) and exits 1 on any
difference, or when either file is missing, empty or holds a line that is
not a macro, a shape or a clock cell. Sign-off's [frozen] check has no key
for macros and the grid, so the ECO rounds are held to them here. Its
clock_tree key leaves out what [frozen] lists under except (the flip-flops
that a functional ECO adds), so the tree's cells are compared here too.
"""
import sys


def read(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    macros = [line for line in lines if line.startswith("macro ")]
    shapes = [line for line in lines if line.startswith("shape ")]
    clocks = [line for line in lines if line.startswith("clock ")]
    other = [line for line in lines if not line.startswith(("macro ", "shape ", "clock "))]
    if other:
        sys.exit(f"FAIL {path}: unparsed line: {other[0]}")
    if not macros or not shapes or not clocks:
        sys.exit(f"FAIL {path}: {len(macros)} macros, {len(shapes)} grid shapes and {len(clocks)} clock cells, expected all three")
    return set(macros), set(shapes), set(clocks)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start_macros, start_shapes, start_clocks = read(sys.argv[1])
    final_macros, final_shapes, final_clocks = read(sys.argv[2])
    failures = 0
    for kind, start, final in (("macro", start_macros, final_macros), ("shape", start_shapes, final_shapes),
                               ("clock cell", start_clocks, final_clocks)):
        gone = sorted(start - final)
        new = sorted(final - start)
        for label, items in (("missing", gone), ("new", new)):
            for item in items[:20]:
                print(f"FAIL {kind} {label}: {item}")
            if len(items) > 20:
                print(f"FAIL {kind} {label}: {len(items) - 20} more")
            failures += len(items)
        print(f"{kind}s: {len(start)} at the start, {len(final)} now, {len(gone)} missing, {len(new)} new")
    if failures:
        print(f"FROZEN FAIL {failures} differences")
        return 1
    print("FROZEN PASS macros, grid shapes on Metal1, Metal5 and TopMetal1, and clock tree cells as at the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
