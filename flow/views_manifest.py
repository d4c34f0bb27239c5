#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import os
import sys

COLUMNS = ["file", "bytes", "sha256", "stage", "commit", "source"]


def stop(message):
    print(f"views_manifest: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--sources", nargs="*", default=[],
                        help="records of file, stage, commit and source, tab-separated, one view a line")
    parser.add_argument("--out", default="manifest.tsv")
    args = parser.parse_args()

    if not os.path.isdir(args.folder):
        stop(f"no folder {args.folder}")

    # Read what each step recorded of its views
    recorded = {}
    for path in args.sources:
        if not os.path.isfile(path):
            stop(f"no record {path}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    stop(f"{path}:{number}: expected file, stage, commit and source")
                recorded[fields[0]] = fields[1:]

    # Hash every file in the folder, the manifest itself left out
    rows = []
    unrecorded = []
    for name in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, name)
        if name == args.out or not os.path.isfile(path):
            continue
        stage, commit, source = recorded.get(name, ["unrecorded", "unrecorded", "unrecorded"])
        if name not in recorded or "unrecorded" in (stage, commit):
            unrecorded.append(name)
        rows.append([name, str(os.path.getsize(path)), sha256(path), stage, commit, source])
        print(f"views_manifest: {name} {rows[-1][1]} bytes, stage {stage}")
    if not rows:
        stop(f"no files in {args.folder}")
    for name in sorted(set(recorded) - {row[0] for row in rows}):
        stop(f"{name} is recorded but not in {args.folder}")

    if unrecorded:
        stop(f"no stage or commit recorded for {', '.join(unrecorded)}")

    with open(os.path.join(args.folder, args.out), "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"views_manifest: {len(rows)} files in {os.path.join(args.folder, args.out)}")


if __name__ == "__main__":
    main()
