#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"manifest: FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    """HEAD of the checkout, marked dirty when anything differs from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, check=True,
                                 capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git could not name the commit: {error}")
    if not re.fullmatch(r"[0-9a-f]{40}", head):
        fail(f"git rev-parse HEAD gave '{head}'")
    return head + ("-dirty" if changes.strip() else "")


def capacitance_unit(path):
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"*C_UNIT"):
                return line.decode().split(None, 1)[1].strip()
    fail(f"{path} has no *C_UNIT line")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Write the MANIFEST of the hand-off folder.")
    parser.add_argument("handoff", type=Path, help="hand-off folder")
    parser.add_argument("build", type=Path, help="build folder that holds each level's databases")
    parser.add_argument("rows", nargs="+",
                        help="triples of hand-off file, level/database or 'committed', and source file")
    args = parser.parse_args()
    if len(args.rows) % 3:
        fail(f"{len(args.rows)} row words, not a whole number of triples")
    rows = [args.rows[index:index + 3] for index in range(0, len(args.rows), 3)]

    # Hold the folder to the rows
    listed = {name for name, _, _ in rows}
    present = {str(path.relative_to(args.handoff)) for path in args.handoff.rglob("*")
               if path.is_file() and not path.name.startswith("MANIFEST")}
    for name in sorted(listed - present):
        fail(f"{args.handoff / name} is missing")
    for name in sorted(present - listed):
        fail(f"{args.handoff / name} is not a hand-off file")

    # Hash the stage databases
    databases = sorted({run for _, run, _ in rows if run != "committed"})
    database_lines = [["database", "bytes", "sha256"]]
    for run in databases:
        path = args.build / run
        if not path.is_file():
            fail(f"no database {path}")
        print(f"manifest: hashing {path}")
        database_lines.append([run, str(path.stat().st_size), sha256(path)])

    # Hash every file, and hold each copy to its source
    # The corner SPEFs are scaled, so their source is named with the unit
    # that each one carries.
    file_lines = [["file", "bytes", "sha256", "level", "database", "source"]]
    for name, run, source in rows:
        path = args.handoff / name
        source_path = Path(source)
        if not source_path.is_file():
            fail(f"no source {source} for {name}")
        print(f"manifest: hashing {path}")
        digest = sha256(path)
        try:
            shown = str(source_path.resolve().relative_to(args.build.resolve()))
        except ValueError:
            shown = source
        if path.suffix == ".spef":
            shown += f" at *C_UNIT {capacitance_unit(path)}"
        elif sha256(source_path) != digest:
            fail(f"{path} differs from its source {source}")
        level, _, database = run.partition("/")
        if run == "committed":
            level, database = name.split("/")[0], "committed"
        file_lines.append([name, str(path.stat().st_size), digest, level, database, shown])

    # Write the manifest
    text = [
        "Hand-off of lpa_top and lpa_channel",
        "",
        f"commit {commit()}",
        f"build {args.build.resolve()}",
        "",
        *table(database_lines),
        "",
        *table(file_lines),
    ]
    manifest = args.handoff / "MANIFEST"
    temporary = manifest.with_suffix(".tmp")
    temporary.write_text("\n".join(text) + "\n")
    temporary.rename(manifest)
    print(f"manifest: wrote {manifest} with {len(rows)} files")


if __name__ == "__main__":
    main()
