#!/usr/bin/env python3
# ----------------------------------------------------------------------
# patched_design.py
# Design description of a level on patched copies
# ----------------------------------------------------------------------

import argparse
import json


def moved(path, prefix, folders):
    patched = path.startswith(folders) or path + "/" in folders
    return f"{prefix}/{path}" if patched else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--folders", default="rtl tb model")
    args = parser.parse_args()
    folders = tuple(f"{folder}/" for folder in args.folders.split())

    with open(args.source) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, args.prefix, folders) for path in design["files"]]
    design["inc"] = [moved(path, args.prefix, folders) for path in design.get("inc", [])]
    design["model"] = moved(design["model"], args.prefix, folders)
    bench = design["bench"]
    bench["files"] = [moved(path, args.prefix, folders) for path in bench["files"]]
    bench["inc"] = [moved(path, args.prefix, folders) for path in bench.get("inc", [])]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
