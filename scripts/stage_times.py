#!/usr/bin/env python3
"""Wall time of each flow stage of one make run, from its stamp files.

Usage: stage_times.py OUT.csv STAMP_DIR [STAMP_DIR ...]

Each stage of flow/flow.mk, flow/backend.mk and flow/keep_power.mk ends by
touching its .done stamp, and make rewrites a stage's .sha file when its
inputs change. In a run that builds the stages one after another from a
clean build folder, a stage starts when the one before it ends, and the
first starts when the earliest .sha file was written. The script writes one
row per stage in the order they ended, and exits 1 when a folder holds no
stamp or a stamp's time is older than the run's start.
"""
import csv
import datetime
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out_path = sys.argv[1]
    done = []
    shas = []
    for folder in sys.argv[2:]:
        try:
            names = os.listdir(folder)
        except OSError as error:
            sys.exit(f"stage_times: cannot read {folder}: {error}")
        stamps = [name for name in names if name.endswith(".done")]
        if not stamps:
            sys.exit(f"stage_times: no stage stamp in {folder}")
        for name in stamps:
            done.append((os.path.getmtime(os.path.join(folder, name)), name[:-len(".done")], folder))
        shas += [os.path.getmtime(os.path.join(folder, name)) for name in names if name.endswith(".sha")]
    if not shas:
        sys.exit("stage_times: no .sha file, so the run's start is unknown")
    done.sort()
    start = min(shas)
    if done[0][0] < start:
        sys.exit(f"stage_times: {done[0][1]} ended before the run started")
    rows = []
    previous = start
    for end, stage, folder in done:
        rows.append({
            "stage": stage,
            "folder": folder,
            "started": datetime.datetime.fromtimestamp(previous, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
            "ended": datetime.datetime.fromtimestamp(end, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
            "minutes": f"{(end - previous) / 60.0:.1f}",
        })
        previous = end
    with open(out_path, "w", newline="") as handle:
        handle.write("# Written by scripts/stage_times.py from the stage stamps of one make run\n")
        writer = csv.DictWriter(handle, fieldnames=["stage", "folder", "started", "ended", "minutes"])
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"{row['stage']:16s} {row['minutes']:>7s} min  ended {row['ended']}")
    print(f"total {(done[-1][0] - start) / 60.0:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
