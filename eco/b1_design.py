#!/usr/bin/env python3
# ----------------------------------------------------------------------
# b1_design.py
# Design description of a level on patched copies
# ----------------------------------------------------------------------

import argparse
import json

PATCHED = ("rtl/", "tb/", "model/")


def moved(path, prefix):
    patched = path.startswith(PATCHED) or path + "/" in PATCHED
    return f"{prefix}/{path}" if patched else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, args.prefix) for path in design["files"]]
    design["inc"] = [moved(path, args.prefix) for path in design.get("inc", [])]
    design["model"] = moved(design["model"], args.prefix)
    bench = design["bench"]
    bench["files"] = [moved(path, args.prefix) for path in bench["files"]]
    bench["inc"] = [moved(path, args.prefix) for path in bench.get("inc", [])]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
