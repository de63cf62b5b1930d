#!/usr/bin/env python3
# ----------------------------------------------------------------------
# b1_names.py
# Copy of a B1 netlist with spare flops under their registers' names
# ----------------------------------------------------------------------

import argparse
import json
import re


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch record of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patch) as handle:
        flops = json.load(handle)["flops"]
    with open(args.netlist) as handle:
        text = handle.read()

    for flop in flops:
        pattern = re.compile(r"(\n\s*\w+\s+)" + re.escape(flop["spare"]) + r"(\s*\()")
        text, count = pattern.subn(lambda m: m.group(1) + escaped(flop["register"]) + m.group(2), text)
        if count != 1:
            raise SystemExit(f"spare flop {flop['spare']} found {count} times in {args.netlist}")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
