#!/usr/bin/env python3
"""Check the verdicts of sign-off runs.

Usage: signoff_verdicts.py ALLOWED REPORT.json [REPORT.json ...]

ALLOWED is a comma-separated list of verdicts (PASS, or PASS,OPEN). Prints
each run's verdict and exits 1 when a report is missing or unreadable, has
no verdict, or has one that is not allowed.
"""
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    allowed = sys.argv[1].split(",")
    failed = 0
    for path in sys.argv[2:]:
        try:
            with open(path) as handle:
                verdict = json.load(handle).get("verdict")
        except (OSError, ValueError) as error:
            print(f"{path}: {error}")
            failed += 1
            continue
        good = verdict in allowed
        print(f"{path}: SIGNOFF {verdict}{'' if good else ' (not ' + ' or '.join(allowed) + ')'}")
        failed += not good
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
