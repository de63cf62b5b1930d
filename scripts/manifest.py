#!/usr/bin/env python3
# ----------------------------------------------------------------------
# manifest.py
# Manifest of a hand-off folder
# ----------------------------------------------------------------------
"""Write the manifest of a hand-off folder from the entries that make
passes, FILE=TARGET=SOURCE, with FILE relative to the folder.

    scripts/manifest.py FOLDER MANIFEST ENTRY...
"""

import csv
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git(*words):
    return subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True, check=True).stdout


# Untracked files count, since the flow picks up constraint files by
# wildcard; ignored files such as the build folder do not.
def commit():
    name = git("rev-parse", "--short=12", "HEAD").strip()
    if git("status", "--porcelain"):
        name += "-dirty"
    return name


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parse(entries):
    rows = []
    for entry in entries:
        parts = entry.split("=")
        if len(parts) != 3 or not all(parts):
            sys.exit("manifest: entry %r is not FILE=TARGET=SOURCE" % entry)
        rows.append(parts)
    return rows


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    folder, manifest = sys.argv[1], sys.argv[2]
    rows = parse(sys.argv[3:])

    # Every listed file present and not empty
    faults = []
    for name, target, source in rows:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            faults.append("%s is missing (from %s, make %s)" % (path, source, target))
        elif os.path.getsize(path) == 0:
            faults.append("%s is empty (from %s, make %s)" % (path, source, target))

    # Nothing in the folder that the manifest would leave out
    listed = {os.path.normpath(name) for name, _, _ in rows}
    listed.add(os.path.relpath(manifest, folder))
    for directory, _, files in os.walk(folder):
        for file in files:
            name = os.path.relpath(os.path.join(directory, file), folder)
            if name not in listed:
                faults.append("%s is in the folder but not listed" % os.path.join(folder, name))

    if faults:
        for fault in faults:
            print("manifest: %s" % fault, file=sys.stderr)
        if os.path.exists(manifest):
            os.remove(manifest)
        return 1

    tree = commit()
    with open(manifest, "w", newline="") as target_file:
        writer = csv.writer(target_file, lineterminator="\n")
        writer.writerow(["file", "sha256", "bytes", "target", "source", "commit"])
        for name, target, source in sorted(rows):
            path = os.path.join(folder, name)
            writer.writerow([name, sha256(path), os.path.getsize(path), target, source, tree])
    print("%s: %d files, commit %s" % (manifest, len(rows), tree))
    return 0


if __name__ == "__main__":
    sys.exit(main())
