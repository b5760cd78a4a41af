#!/usr/bin/env python3
"""Compare macro places and power grid shapes of an ECO database with its start.

Usage: check_frozen.py START.txt FINAL.txt

Both files come from scripts/frozen_dump.tcl. Prints PASS or one FAIL line per
difference (at most 20 of each kind, then a count) and exits 1 on any
difference, or when either file is missing, empty or holds a line that is
not a macro or a shape. Sign-off's [frozen] check has no key for these, so
the 125 MHz rounds are held to them here.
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
    other = [line for line in lines if not line.startswith(("macro ", "shape "))]
    if other:
        sys.exit(f"FAIL {path}: unparsed line: {other[0]}")
    if not macros or not shapes:
        sys.exit(f"FAIL {path}: {len(macros)} macros and {len(shapes)} grid shapes, expected both")
    return set(macros), set(shapes)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start_macros, start_shapes = read(sys.argv[1])
    final_macros, final_shapes = read(sys.argv[2])
    failures = 0
    for kind, start, final in (("macro", start_macros, final_macros), ("shape", start_shapes, final_shapes)):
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
    print("FROZEN PASS macros and grid shapes on Metal1, Metal5 and TopMetal1 as at the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
