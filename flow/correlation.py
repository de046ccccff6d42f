#!/usr/bin/env python3
# ==============================================================================
# correlation.py    Flow slack against sign-off slack at the worst endpoints
# ==============================================================================

import argparse
import hashlib
import os
import statistics
import sys

CHECK_SIDE = {"setup": "max", "hold": "min"}


def read_flow(path, check):
    rows = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["check", "endpoint", "slack", "startpoint"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unparsed line")
            if fields[0] == check:
                rows.append((fields[1], float(fields[2]), fields[3]))
    if len(rows) != 10:
        sys.exit(f"{path}: {len(rows)} {check} endpoints, expected 10")
    return rows


def read_signoff(path, side):
    """Worst slack of each endpoint on one side (max or min) of sign-off's table"""
    worst = {}
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: unparsed slack line")
            if fields[1] != side:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed slack {fields[4]}")
            endpoint = fields[5]
            worst[endpoint] = min(slack, worst.get(endpoint, slack))
    if not worst:
        sys.exit(f"{path}: no {side} slack lines")
    return worst


def digest(path):
    with open(path, "rb") as source:
        return hashlib.file_digest(source, "sha256").hexdigest()


def compare(check, flow_path, signoff_path):
    flow = read_flow(flow_path, check)
    signoff = read_signoff(signoff_path, CHECK_SIDE[check])

    lines = [f"{check.capitalize()}, func mode, flow {flow_path}, sign-off {signoff_path}", ""]
    width = max(len(endpoint) for endpoint, _, _ in flow)
    lines.append(f"{'Endpoint':<{width}}  {'Flow/ns':>8}  {'Sign-off/ns':>11}  {'Diff/ns':>8}")
    differences = []
    for endpoint, slack, _ in flow:
        if endpoint not in signoff:
            sys.exit(f"{signoff_path}: no {check} slack for {endpoint}")
        difference = slack - signoff[endpoint]
        differences.append((difference, endpoint))
        lines.append(f"{endpoint:<{width}}  {slack:8.3f}  {signoff[endpoint]:11.3f}  {difference:+8.3f}")

    values = [difference for difference, _ in differences]
    largest, largest_at = max(differences, key=lambda item: abs(item[0]))
    signoff_worst = sorted(signoff, key=lambda endpoint: (signoff[endpoint], endpoint))[:10]
    shared = len(set(signoff_worst) & {endpoint for endpoint, _, _ in flow})
    lines += [
        "",
        f"Mean difference {statistics.mean(values):+.3f} ns, mean absolute "
        f"{statistics.mean(abs(value) for value in values):.3f} ns, largest {largest:+.3f} ns at {largest_at}",
        f"Sign-off's ten worst {check} endpoints: {shared} of them among the flow's ten",
        "",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Flow slack against sign-off slack at the worst endpoints")
    parser.add_argument("--layout", nargs=2, metavar=("FLOW_DEF", "SIGNOFF_DEF"), required=True,
                        help="routed DEF of the build, and the copy that sign-off timed")
    parser.add_argument("--setup", nargs=2, metavar=("FLOW_TSV", "SIGNOFF_TSV"), required=True)
    parser.add_argument("--hold", nargs=2, metavar=("FLOW_TSV", "SIGNOFF_TSV"), required=True)
    arguments = parser.parse_args()

    if digest(arguments.layout[0]) != digest(arguments.layout[1]):
        sys.exit(f"{arguments.layout[1]} differs from {arguments.layout[0]}: run the sign-off timing again")
    print("Difference is flow slack less sign-off slack, so a negative one is the flow's pessimism.")
    print()
    for check in ("setup", "hold"):
        flow_path, signoff_path = getattr(arguments, check)
        print("\n".join(compare(check, flow_path, signoff_path)))


if __name__ == "__main__":
    main()
