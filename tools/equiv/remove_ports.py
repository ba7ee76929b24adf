#!/usr/bin/env python3
"""Output ports removed from a gate netlist."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST TOP OUTPUT PORT...")
    source, top, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    # Find the top module header
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Turn each removed output into a wire of the same width
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s[^;]*?\b" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")

    result = text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]
    with open(target, "w") as handle:
        handle.write(result)
    print(f"remove_ports: {target} without {' '.join(sorted(ports))}")


if __name__ == "__main__":
    main()
