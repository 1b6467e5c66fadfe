#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its sha256, the run and stage or repository file it came from, and the commit."""

import argparse
import csv
import hashlib
import pathlib
import re
import sys

# stage of the flow that writes each of a level's files
STAGES = [
    (r"^(\w+)/6_final\.gds$", "gds"),
    (r"^(\w+)/6_final\.(v|spef)$", "finish"),
    (r"^(\w+)/views/", "views"),
    (r"^(\w+)/pins/", "floorplan"),
]


def described(source):
    """'LEVEL STAGE (build file)' for a build file, the text as given otherwise."""
    for pattern, stage in STAGES:
        match = re.match(pattern, source)
        if match:
            return f"{match.group(1)} {stage} ({source})"
    return source


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--sources", required=True, help="lines of 'FILE SOURCE', FILE relative to the root")
    parser.add_argument("--source", action="append", default=[], help="one more 'FILE SOURCE'")
    parser.add_argument("--commit", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    output = pathlib.Path(args.output)
    sources = {}
    for line in open(args.sources).read().splitlines() + args.source:
        name, _, source = line.partition(" ")
        if not source:
            sys.exit(f"{args.sources}: no source on line '{line}'")
        sources[name] = source

    # every file in the folder has a source, and every source its file
    files = sorted(str(path.relative_to(root)) for path in root.rglob("*") if path.is_file() and path != output)
    unlisted = [name for name in files if name not in sources]
    absent = [name for name in sources if name not in files]
    if unlisted or absent:
        sys.exit(f"{root}: files without a source: {unlisted[:5]}; sources without a file: {absent[:5]}")

    with open(output, "w", newline="") as out:
        table = csv.writer(out, lineterminator="\n")
        table.writerow(["file", "sha256", "source", "commit"])
        for name in files:
            table.writerow([name, sha256(root / name), described(sources[name]), args.commit])
    print(f"{output}: {len(files)} files at {args.commit}")


if __name__ == "__main__":
    main()
