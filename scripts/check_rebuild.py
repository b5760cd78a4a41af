#!/usr/bin/env python3
"""Content of the final databases against runs/rebuild_fingerprints.txt"""
import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
FILES = ("6_final.odb", "6_final.gds")
HEX = re.compile(r"[0-9a-f]{64}")


class CheckError(Exception):
    pass


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, env, log_path, timeout):
    try:
        result = subprocess.run(command, env=dict(os.environ, **env), stdin=subprocess.DEVNULL,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        log_path.write_text(output.decode(errors="replace") if isinstance(output, bytes) else output)
        raise CheckError(f"timed out after {timeout} s, see {log_path}")
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    log_path.write_text(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"exit status {result.returncode}, see {log_path}")
    values = dict(re.findall(r"^(\w+) (\S+)$", result.stdout, re.M))
    if not HEX.fullmatch(values.get("fingerprint", "")):
        raise CheckError(f"no fingerprint in the output, see {log_path}")
    return values


def fingerprint(path, work, name, args, plant=None, copy=None):
    """Fingerprint one database file; the canonical text and log go to work/name.*."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    work.mkdir(parents=True, exist_ok=True)
    text = work / f"{name}.txt"
    log = work / f"{name}.log"
    if path.suffix == ".odb":
        env = {"FINGERPRINT_ODB": str(path), "FINGERPRINT_TEXT": str(text)}
        if plant:
            env["FINGERPRINT_BREAK"] = plant
        if copy:
            env["FINGERPRINT_COPY"] = str(copy)
        command = [args.openroad, "-exit", "-no_init", "-threads", "1", str(SCRIPTS / "db_fingerprint.tcl")]
        values = run(command, env, log, args.timeout)
    elif path.suffix == ".gds":
        command = [args.python, str(SCRIPTS / "gds_fingerprint.py"), str(path), "--text", str(text)]
        if plant:
            command += ["--break", plant]
        if copy:
            command += ["--copy", str(copy)]
        values = run(command, {}, log, args.timeout)
    else:
        raise CheckError(f"{path}: neither .odb nor .gds")
    values["sha256"] = file_sha256(path)
    return values


def run_all(tasks, jobs):
    """Run (key, function, arguments) tasks in parallel; returns key -> values or CheckError."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(function, *arguments): key for key, function, arguments in tasks}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except CheckError as error:
                results[futures[future]] = error
    return results


def read_record(path):
    record = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the record {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not HEX.fullmatch(fields[2]) or not HEX.fullmatch(fields[3]):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        record[(fields[0], fields[1])] = (fields[2], fields[3])
    return record


def summary(values):
    keys = ("instances", "nets", "routed_nets", "net_shapes", "cells", "shapes")
    return ", ".join(f"{values[key]} {key.replace('_', ' ')}" for key in keys if key in values)


def compare(label, key, values, record):
    """Print one PASS or FAIL line for a fingerprint against its record line; True on PASS."""
    if isinstance(values, CheckError):
        print(f"FAIL {label} cannot be fingerprinted: {values}")
        return False
    if key not in record:
        print(f"FAIL {label} has no line in the record ({key[0]} {key[1]})")
        return False
    # The file SHA-256 is shown only. A rebuild in another folder or on
    # another day writes other bytes for the same design (RTL paths in the
    # .odb, write times in the .gds).
    recorded, recorded_sha = record[key]
    if values["fingerprint"] != recorded:
        print(f"FAIL {label} fingerprint {values['fingerprint']} recorded {recorded} ({summary(values)})")
        return False
    same = "the same" if values["sha256"] == recorded_sha else "other"
    print(f"PASS {label} fingerprint {values['fingerprint'][:16]} as recorded, {same} file bytes ({summary(values)})")
    return True


def check(args):
    try:
        record = read_record(args.fingerprints)
    except CheckError as error:
        print(f"FAIL {error}")
        return False
    tasks = [((variant, name), fingerprint, (args.results / variant / name, args.work / variant, name, args))
             for variant in args.variants for name in FILES]
    results = run_all(tasks, args.jobs)
    passed = True
    for variant in args.variants:
        for name in FILES:
            passed &= compare(f"{variant} {name}", (variant, name), results[(variant, name)], record)
    return passed


def write_record(args):
    tasks = [((variant, name), fingerprint, (args.results / variant / name, args.work / variant, name, args))
             for variant in args.variants for name in FILES]
    results = run_all(tasks, args.jobs)
    lines = []
    for variant in args.variants:
        for name in FILES:
            values = results[(variant, name)]
            if isinstance(values, CheckError):
                print(f"FAIL {variant} {name} cannot be fingerprinted: {values}")
                continue
            print(f"{variant} {name}: {summary(values)}")
            lines.append(f"{variant} {name} {values['fingerprint']} {values['sha256']}")
    if len(lines) != len(tasks):
        print(f"record not written: {len(tasks) - len(lines)} of {len(tasks)} files failed")
        return False
    header = [
        "# Content fingerprints of the final databases, generated by scripts/check_rebuild.py --record",
        f"# from {args.results}. The file SHA-256 is for information only.",
        "# variant file fingerprint sha256",
    ]
    Path(args.fingerprints).write_text("\n".join(header + lines) + "\n")
    print(f"wrote {args.fingerprints}")
    return True


def self_test(args):
    variant = args.variants[0]
    work = args.work / "test"
    work.mkdir(parents=True, exist_ok=True)
    odb = args.results / variant / "6_final.odb"
    gds = args.results / variant / "6_final.gds"

    # Copies: written again unchanged, RTL paths of another checkout, planted faults
    copies = {
        "rewritten.odb": (odb, None),
        "clone_path.odb": (odb, "clone-path"),
        "move_cell.odb": (odb, "move-cell"),
        "wire.odb": (odb, "wire"),
        "rewritten.gds": (gds, None),
        "add_shape.gds": (gds, "add-shape"),
    }
    for name in copies:
        (work / name).unlink(missing_ok=True)
    tasks = [(f"source_{name}", fingerprint, (source, work, f"source_{name}", args, plant, work / name))
             for name, (source, plant) in copies.items()]
    sources = run_all(tasks, args.jobs)
    references = {"odb": sources["source_rewritten.odb"], "gds": sources["source_rewritten.gds"]}
    record = {}
    for kind, values in references.items():
        if isinstance(values, CheckError):
            print(f"FAIL {variant} 6_final.{kind} cannot be fingerprinted: {values}")
            return False
        record[(variant, f"6_final.{kind}")] = (values["fingerprint"], values["sha256"])
    for key, values in sources.items():
        if isinstance(values, CheckError):
            print(f"FAIL copy {key[len('source_'):]} not made: {values}")
            return False
        (work / f"{key}.txt").unlink(missing_ok=True)

    tasks = [(name, fingerprint, (work / name, work, name, args)) for name in copies]
    results = run_all(tasks, args.jobs)

    # Unchanged content must pass, and every planted fault must fail.
    expected = {
        "rewritten.odb": True,
        "clone_path.odb": True,
        "move_cell.odb": False,
        "wire.odb": False,
        "rewritten.gds": True,
        "add_shape.gds": False,
    }
    passed = True
    for name, want in expected.items():
        key = (variant, "6_final." + name.rsplit(".", 1)[1])
        got = compare(f"{variant} {name}", key, results[name], record)
        if want and not isinstance(results[name], CheckError):
            same = results[name]["sha256"] == record[key][1]
            print(f"  {name}: file bytes {'equal to' if same else 'differ from'} the source")
            # The two copies that model a rebuild only show something when their bytes differ.
            if same and name in ("clone_path.odb", "rewritten.gds"):
                print(f"FAIL test {name} has the source's bytes, so it shows nothing")
                passed = False
        outcome = "as expected" if got == want else "NOT as expected"
        print(f"test {name}: {'PASS' if got else 'FAIL'} {outcome}")
        passed &= got == want
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variants", nargs="+", help="variant folders under --results")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--record", action="store_true", help="write the record from the current build")
    mode.add_argument("--test", action="store_true", help="planted faults on copies of the first variant")
    parser.add_argument("--results", type=Path, default=Path("build/flow_backend/results/ihp-sg13g2/oamaru_tdi"))
    parser.add_argument("--fingerprints", type=Path, default=Path("runs/rebuild_fingerprints.txt"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/rebuild"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per fingerprint")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", sys.executable))
    args = parser.parse_args()

    try:
        if args.record:
            passed = write_record(args)
        elif args.test:
            passed = self_test(args)
        else:
            passed = check(args)
    except Exception as error:
        print(f"FAIL check crashed: {type(error).__name__}: {error}")
        passed = False
    name = "TEST" if args.test else "RECORD" if args.record else ""
    print(f"CHECK REBUILD{' ' + name if name else ''} {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
