#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_ports.py
# Netlist copy without some output ports, for eqcheck
# ----------------------------------------------------------------------
"""drop_ports.py NETLIST COPY PORT...

The ports leave the port list of the netlist's module and their output
declarations become wires, so the logic that drives them stays as it is.
"""

import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as netlist:
        text = netlist.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("drop_ports.py: no port %s" % " ".join(missing))
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                              lambda match: "wire%s %s;" % (match.group(1) or "", port), text)
        if count != 1:
            sys.exit("drop_ports.py: %s is not declared once as an output" % port)
    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
