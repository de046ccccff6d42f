#!/usr/bin/env python3
# ==============================================================================
# unchain_copy.py    Netlist with one register copy taken off its chain
# ==============================================================================

# The chain is closed around the first copy in name order: the pin that
# carried its output towards the next scan input takes the copy's own scan
# input instead, so the copy is left in no chain.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from merge_copies import COPY, read_instances, written  # noqa: E402
from scan_chains import net_name, read_liberty, single_input  # noqa: E402


def scan_link(name, loads, instances, cells, net, depth=0):
    """The pin on net that leads through buffers only to a scan input."""
    for load, pin in loads.get(net, []):
        master, pins = instances[load]
        if pin == "SCD":
            return load, pin
        repeater = single_input(cells, master)
        if depth < 16 and repeater is not None and not repeater[1] and pin == repeater[0]:
            output = next(other for other, info in cells[master].items() if info.get("direction") == "output")
            if scan_link(name, loads, instances, cells, net_name(pins.get(output, "")), depth + 1):
                return load, pin
    return None


def main():
    parser = argparse.ArgumentParser(description="Take one register copy off its scan chain.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", required=True, nargs="+")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    text = open(args.netlist).read()
    listed = read_instances(text)
    instances = {name: (master, pins) for name, master, pins, _, _ in listed}
    spans = {name: (start, end) for name, _, _, start, end in listed}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if cells.get(master, {}).get(pin, {}).get("direction") == "input":
                loads.setdefault(net_name(net), []).append((name, pin))

    for name in sorted(instances):
        master, pins = instances[name]
        if not COPY.match(name) or "SCD" not in pins or "Q" not in pins:
            continue
        link = scan_link(name, loads, instances, cells, net_name(pins["Q"]))
        if link is None:
            continue
        load, pin = link
        start, end = spans[load]
        scan_input = f".{pin}({written(net_name(pins['SCD']))})"
        body, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, lambda _: scan_input, text[start:end], count=1)
        if count != 1:
            sys.exit(f"pin {pin} of {load} not found")
        with open(args.output, "w") as output:
            output.write(text[:start] + body + text[end:])
        print(f"{name.lstrip(chr(92))} taken off its chain at {load.lstrip(chr(92))}/{pin}")
        return 0
    sys.exit("no register copy on a scan chain")


if __name__ == "__main__":
    sys.exit(main())
