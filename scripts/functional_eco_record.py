#!/usr/bin/env python3
"""Write runs/functional_eco.csv from the sign-off reports and the round's own reports.

Usage: functional_eco_record.py OUT.csv REVISION=START_CELLS,BEFORE.json,AFTER.json,REPORTS_DIR,COMMIT [...]

For each revision, BEFORE.json is a sign-off report of its release 1.0
database (a whole run or one with --only slack) and AFTER.json the whole
sign-off run of its release 1.1 database. REPORTS_DIR is the functional ECO
round's report folder, with eco_changes.txt and eco_load_copies.txt (written
by flow/eco_function.tcl) and eco_clock_report.txt (flow/eco_clock_report.tcl).
COMMIT is the commit whose scripts built the database and from which the
sign-off run was made. The row gives setup
WNS and TNS at the slow corner and hold WNS at the slow and fast corners
(functional mode) before and after, sign-off's [frozen] figures against the
start, their share of the start's instances, what the patch itself added,
removed and reconnected, the inputs that took a buffered copy of a full
net, the new flip-flops' clock leaves, the equivalence
result and the verdict. A missing file, figure or item stops the script
with an error: nothing is written as zero or left blank.
"""
import csv
import json
import re
import sys

CORNER_SLOW = "slow_1p08V_125C"
CORNER_FAST = "fast_1p32V_m40C"


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: {error}")


def item(report, check, name):
    if check not in report["checks"] or "items" not in report["checks"][check]:
        sys.exit(f"check {check} missing from the report")
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry
    sys.exit(f"{check}:{name} missing from the report")


def figure(report, name):
    if name not in report["figures"]:
        sys.exit(f"figure {name} missing from the report")
    return report["figures"][name]


def status(report, check):
    if check not in report["checks"]:
        sys.exit(f"check {check} missing from the report")
    return report["checks"][check]["status"]


def setup_tns(report):
    setup = item(report, "slack", f"setup/func/{CORNER_SLOW}")
    match = re.search(r"(\d+) of (\d+) endpoints miss, by ([0-9.]+) ns in all", setup["text"])
    if match:
        return -float(match.group(3))
    if setup["status"] == "pass":
        return 0.0
    sys.exit(f"unparsed setup item: {setup['text']}")


def timing(report, label):
    return {
        f"setup_wns_slow_ns_{label}": figure(report, f"setup_slack_func_{CORNER_SLOW}_ns"),
        f"setup_tns_slow_ns_{label}": setup_tns(report),
        f"hold_wns_slow_ns_{label}": figure(report, f"hold_slack_func_{CORNER_SLOW}_ns"),
        f"hold_wns_fast_ns_{label}": figure(report, f"hold_slack_func_{CORNER_FAST}_ns"),
    }


def patch(reports_dir):
    path = f"{reports_dir}/eco_changes.txt"
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"{path}: {error}")
    counts = {"flops": 0, "cells": 0, "diodes": 0, "removed": 0, "reconnected": 0, "rerouted": None}
    for words in lines:
        if words[:2] == ["added", "flop"]:
            counts["flops"] += 1
        elif words[:2] == ["added", "cell"]:
            counts["diodes" if words[3].startswith("sg13g2_antennanp") else "cells"] += 1
        elif words[0] == "removed":
            counts["removed"] += 1
        elif words[0] == "reconnected":
            counts["reconnected"] += 1
        elif words[0] == "rerouted":
            counts["rerouted"] = int(words[1])
        elif words[0] not in ("moved", "resized"):
            sys.exit(f"{path}: unparsed line: {' '.join(words)}")
    if counts["rerouted"] is None:
        sys.exit(f"{path}: no 'rerouted' line")
    if counts["flops"] == 0:
        sys.exit(f"{path}: no flip-flop added")
    return counts


def copies(reports_dir):
    path = f"{reports_dir}/eco_load_copies.txt"
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"{path}: {error}")
    for words in lines:
        if len(words) != 5:
            sys.exit(f"{path}: unparsed line: {' '.join(words)}")
    return len(lines)


def clocks(reports_dir):
    path = f"{reports_dir}/eco_clock_report.txt"
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"{path}: {error}")
    leaves = [line.split() for line in lines if line.startswith("leaf ")]
    news = [line.split() for line in lines if line.startswith("new ")]
    if not leaves or len(leaves) != len(news):
        sys.exit(f"{path}: {len(leaves)} leaves and {len(news)} new sinks")
    return {
        "leaf_sinks_max": max(int(words[3]) for words in leaves),
        "flop_to_leaf_driver_um_max": max(float(words[3]) for words in news),
        "flop_clock_slew_slow_ns_max": max(float(words[4]) for words in news),
    }


def row(revision, argument):
    parts = argument.split(",")
    if len(parts) != 5:
        sys.exit(f"{revision}: expected START_CELLS,BEFORE.json,AFTER.json,REPORTS_DIR,COMMIT")
    start_cells, before_path, after_path, reports_dir, commit = parts
    if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
        sys.exit(f"{revision}: {commit} is not a commit")
    before = load(before_path)
    after = load(after_path)
    added = figure(after, "cells_added")
    moved = figure(after, "cells_moved")
    counts = patch(reports_dir)
    entry = {"revision": revision}
    entry.update(timing(before, "before"))
    entry.update(timing(after, "after"))
    entry.update({
        "cells_added": added,
        "cells_removed": figure(after, "cells_removed"),
        "cells_resized": figure(after, "cells_resized"),
        "cells_moved": moved,
        "added_and_moved_pct": round(100.0 * (added + moved) / int(start_cells), 3),
        "nets_rerouted": figure(after, "nets_rerouted"),
        "patch_flops": counts["flops"],
        "patch_cells": counts["cells"],
        "patch_removed": counts["removed"],
        "patch_pins_reconnected": counts["reconnected"],
        "antenna_diodes": counts["diodes"],
        "inputs_on_buffered_copy": copies(reports_dir),
    })
    entry.update(clocks(reports_dir))
    entry["equivalence"] = status(after, "equiv")
    entry["verdict"] = after["verdict"]
    entry["commit"] = commit
    return entry


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    rows = []
    for argument in sys.argv[2:]:
        revision, _, rest = argument.partition("=")
        rows.append(row(revision, rest))
    with open(sys.argv[1], "w", newline="") as handle:
        handle.write("# generated by scripts/functional_eco_record.py from the sign-off reports and the ECO round's reports\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    for entry in rows:
        print(entry)


if __name__ == "__main__":
    main()
