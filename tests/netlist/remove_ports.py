#!/usr/bin/env python3
# ==============================================================================
# remove_ports.py    Netlist copy without some output ports
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist and turn some of its output ports into plain wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--ports", nargs="+", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"{args.netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"{args.netlist}: no port {', '.join(missing)}")
    kept = [name for name in names if name not in args.ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The port's drivers stay and now drive an internal wire.
    for port in args.ports:
        pattern = r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: port {port} is not declared as an output")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
