#!/usr/bin/env python3
"""Hand-off manifest: python3 manifest.py write FOLDER... or python3 manifest.py check FOLDER..."""

import hashlib
import os
import sys

MANIFEST = "manifest.sha256"


# The folder is named after its level, and each view is named after the level.
def expected_files(level):
    views = [".gds", ".v", ".lef", "_ss.lib", "_tt.lib", "_ff.lib", ".spef", ".func.sdc", ".shift.sdc", ".pins"]
    return [level + suffix for suffix in views]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write(folder):
    names = sorted(name for name in os.listdir(folder) if name != MANIFEST)
    with open(os.path.join(folder, MANIFEST), "w") as manifest:
        for name in names:
            manifest.write(f"{sha256(os.path.join(folder, name))}  {name}\n")
    print(f"{os.path.join(folder, MANIFEST)}: {len(names)} files")


def check(folder):
    problems = []
    level = os.path.basename(os.path.normpath(folder))
    if not os.path.isdir(folder):
        return [f"{folder}: no such folder"]
    manifest_path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(manifest_path):
        return [f"{folder}: no {MANIFEST}"]

    listed = {}
    with open(manifest_path) as manifest:
        for number, line in enumerate(manifest, 1):
            fields = line.rstrip("\n").split("  ", 1)
            if len(fields) != 2 or len(fields[0]) != 64 or not fields[1]:
                problems.append(f"{manifest_path}:{number}: unparsed line '{line.rstrip()}'")
                continue
            listed[fields[1]] = fields[0]

    # An unlisted view that is present is reported with the other unlisted files below.
    for name in expected_files(level):
        if name not in listed and not os.path.isfile(os.path.join(folder, name)):
            problems.append(f"{folder}: {name} is missing")
    for name, digest in sorted(listed.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append(f"{folder}: {name} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{folder}: {name} is empty")
        elif sha256(path) != digest:
            problems.append(f"{folder}: {name} has a checksum that differs from the manifest")
    for name in sorted(os.listdir(folder)):
        if name != MANIFEST and name not in listed:
            problems.append(f"{folder}: {name} is not in the manifest")
    return problems


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("write", "check"):
        sys.exit(__doc__)
    if sys.argv[1] == "write":
        for folder in sys.argv[2:]:
            write(folder)
        return

    failed = 0
    for folder in sys.argv[2:]:
        problems = check(folder)
        for problem in problems:
            print(f"FAIL {problem}")
        if problems:
            failed += 1
        else:
            print(f"ok   {folder}: {len(expected_files(os.path.basename(os.path.normpath(folder))))} files match the manifest")
    if failed:
        print(f"handoff-check: {failed} of {len(sys.argv) - 2} folders failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
