#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires, for eqcheck."""
import re
import sys


def drop(text, ports):
    for port in ports:
        text, listed = re.subn(r"(\(|,)\s*" + re.escape(port) + r"\s*(?=,|\))",
                               lambda m: m.group(1) if m.group(1) == "(" else "", text, count=1)
        text, declared = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                                 lambda m: "wire" + (m.group(1) or "") + " " + port + ";", text, count=1)
        if not (listed and declared):
            sys.exit(f"drop_ports: no output port {port}")
    return re.sub(r"\(\s*,", "(", text)


if __name__ == "__main__":
    source, target, *names = sys.argv[1:]
    with open(source) as handle:
        netlist = handle.read()
    with open(target, "w") as handle:
        handle.write(drop(netlist, names))
