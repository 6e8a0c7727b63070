#!/usr/bin/env python3
# ============================================================================
# handoff.py
# Hand-off views, their checks and manifest
# ============================================================================

import argparse
import datetime
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

MANIFEST = "manifest.txt"


def checksum(path, kind="sha256"):
    digest = hashlib.new(kind)
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")


# ----------------------------------------------------------------------------
# Records of the runs that read the views
# ----------------------------------------------------------------------------

# A sign-off report lists the SHA-256 of every file that the run read, and a
# stage's .sum file the MD5 of every input of that stage.
def read_record(path, verdicts):
    if path.suffix == ".json":
        try:
            report = json.loads(path.read_text())
        except ValueError as error:
            return {"fault": f"{path} is not JSON ({error})"}
        verdict = report.get("verdict")
        entry = {"kind": "sha256", "sums": set(report.get("inputs", {}).values()), "verdict": verdict,
                 "name": report.get("name"), "what": f"sign-off run {report.get('name')}"}
        if report.get("early"):
            entry["fault"] = f"{path} is an early run, not a run of the routed layout"
        elif verdict not in verdicts:
            entry["fault"] = f"{path} ends SIGNOFF {verdict}, and the hand-off takes {' or '.join(verdicts)}"
        elif not entry["sums"]:
            entry["fault"] = f"{path} lists no input"
        return entry
    if path.suffix == ".sum":
        sums = {line.split()[0] for line in path.read_text().splitlines() if len(line.split()) == 2}
        return {"kind": "md5", "sums": sums, "what": f"stage record {path.name}"}
    return {"fault": f"{path} is neither a sign-off report (.json) nor a stage record (.sum)"}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_view(view, records, verdicts, problems):
    name, source, databases, record, read = view
    found = []

    def fail(text):
        found.append(f"{name}: {text}")

    if not source.is_file():
        fail(f"missing, there is no {source}")
    elif source.stat().st_size == 0:
        fail(f"{source} is empty")

    for database in databases:
        if not database.is_file():
            fail(f"its database {database} is missing")
        elif source.is_file() and source.stat().st_mtime < database.stat().st_mtime:
            fail(f"{source} ({stamp(source.stat().st_mtime)}) is older than its database "
                 f"{database} ({stamp(database.stat().st_mtime)})")

    if record is not None:
        witness = source if read == "source" else databases[0] if databases else None
        if witness is None:
            fail("names a database read by its run, and lists no database")
        elif not record.is_file():
            fail(f"the record of the run that read {witness} is missing ({record})")
        else:
            if record not in records:
                records[record] = read_record(record, verdicts)
            entry = records[record]
            if "fault" in entry:
                fail(entry["fault"])
            elif witness.is_file() and checksum(witness, entry["kind"]) not in entry["sums"]:
                fail(f"{witness} is not the file that {entry['what']} read ({record})")

    problems.extend(found)
    return not found


# Every file that a run wrote under a folder must be handed off, so that a
# corner added to sign-off is not left out.
def check_complete(folder, pattern, sources, problems):
    if not folder.is_dir():
        problems.append(f"{folder}: missing")
        return
    for path in sorted(folder.glob(pattern)):
        if path.resolve() not in sources:
            problems.append(f"{path} is not handed off: the hand-off list leaves out a corner or file of that run")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def checkout_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "a folder that is not a git checkout"
    return f"commit {commit}" + (" with local changes" if changes else "")


def write_manifest(out, views, records):
    rows = []
    databases = {}
    for name, source, view_databases, record, _ in views:
        target = out / name
        rows.append((name, str(target.stat().st_size), checksum(target), str(source),
                     " ".join(str(database) for database in view_databases) or "-", str(record or "-")))
        for database in view_databases:
            databases[database] = None

    lines = ["# Hyrax-ZSP hand-off views",
             f"# written {stamp(datetime.datetime.now().timestamp())} UTC from {checkout_state()}"]
    for path, entry in records.items():
        if entry.get("kind") == "sha256":
            note = "" if entry["verdict"] == "PASS" else ", not signed off"
            lines.append(f"# sign-off {entry['name']}: SIGNOFF {entry['verdict']}{note} ({path})")
    lines += ["", "# file\tbytes\tsha256\tsource\tdatabases\tread by"]
    lines += ["\t".join(row) for row in rows]
    lines += ["", "# database\tbytes\tsha256\tmodified (UTC)"]
    for database in databases:
        lines.append("\t".join([str(database), str(database.stat().st_size), checksum(database),
                                stamp(database.stat().st_mtime)]))
    (out / MANIFEST).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="handoff.py")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--verdicts", default="PASS OPEN")
    parser.add_argument("--view", nargs=5, action="append", default=[],
                        metavar=("NAME", "SOURCE", "DATABASES", "RECORD", "READ"))
    parser.add_argument("--complete", nargs=2, action="append", default=[], metavar=("FOLDER", "PATTERN"))
    args = parser.parse_args()
    verdicts = args.verdicts.split()

    out = args.out
    if out.exists() and any(out.iterdir()) and not (out / MANIFEST).exists():
        print(f"handoff: FAIL: {out} holds files that the hand-off did not write")
        sys.exit(1)

    views = []
    for name, source, databases, record, read in args.view:
        if read not in ("source", "database"):
            parser.error(f"--view {name}: READ is source or database, not {read}")
        views.append((name, Path(source), [Path(database) for database in databases.split() if database != "-"],
                      None if record == "-" else Path(record), read))

    problems = []
    records = {}
    passed = sum(check_view(view, records, verdicts, problems) for view in views)
    view_problems = len(problems)
    sources = {view[1].resolve() for view in views}
    for folder, pattern in args.complete:
        check_complete(Path(folder), pattern, sources, problems)

    # An earlier hand-off is removed whatever the outcome, so that no folder
    # of stale views is left standing.
    shutil.rmtree(out, ignore_errors=True)
    if problems:
        for problem in problems:
            print(f"handoff: fail: {problem}")
        failed = len(views) - passed
        others = len(problems) - view_problems
        summary = f"{failed} of {len(views)} views missing, stale or not as signed off"
        if others:
            summary += f", and {others} more {'fault' if others == 1 else 'faults'}"
        print(f"handoff: FAIL: {summary}; nothing written to {out}")
        sys.exit(1)

    partial = out.with_name(out.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    for name, source, _, _, _ in views:
        target = partial / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    write_manifest(partial, views, records)
    partial.rename(out)

    for entry in records.values():
        if entry.get("kind") == "sha256" and entry["verdict"] != "PASS":
            print(f"handoff: note: {entry['name']} is not signed off (SIGNOFF {entry['verdict']})")
    print(f"handoff: PASS: {len(views)} views in {out}, listed in {out / MANIFEST}")


if __name__ == "__main__":
    main()
