#!/usr/bin/env python3
# ==============================================================================
# chain_spare.py    Netlist with one spare flop put on a scan chain
# ==============================================================================

# The first spare flop in name order is linked in front of the first design
# flop whose scan input is driven: that scan input's net goes to the spare's
# scan input, and the spare's output to the design flop's scan input.

import argparse
import re
import sys

NAME = r"(\\\S+\s|[A-Za-z_][\w$]*)"


def main():
    parser = argparse.ArgumentParser(description="Put one spare flop on a scan chain.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--spare-prefix", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"^\s*(sg13g2_sdfr\w+)\s+" + NAME + r"\s*\((.*?)\);", re.M | re.S)
    spare = None
    design = None
    for match in pattern.finditer(text):
        name = match.group(2).strip()
        if name.lstrip("\\").startswith(args.spare_prefix):
            if spare is None or name < spare.group(2).strip():
                spare = match
        elif design is None and re.search(r"\.SCD\(\s*[^()\s]+\s*\)", match.group(3)):
            design = match
    if spare is None or design is None:
        sys.exit("no spare flop or no design flop with a scan input")

    link = "spare_chain_link"
    scan_net = re.search(r"\.SCD\(\s*([^()]*?)\s*\)", design.group(3)).group(1)
    spare_body = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", lambda _: f".SCD({scan_net})", spare.group(0), count=1)
    spare_body = spare_body.replace(");", f",\n    .Q({link}));", 1) if ".Q(" not in spare_body \
        else re.sub(r"\.Q\(\s*[^()]*?\s*\)", lambda _: f".Q({link})", spare_body, count=1)
    design_body = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", lambda _: f".SCD({link})", design.group(0), count=1)

    edits = sorted([(spare.start(), spare.end(), spare_body), (design.start(), design.end(), design_body)])
    pieces = []
    position = 0
    for start, end, body in edits:
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    damaged = "".join(pieces)
    damaged, count = re.subn(r"(^module\s+\w+\s*\(.*?\);)", lambda match: match.group(1) + f"\n wire {link};",
                             damaged, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit("no module header found")
    with open(args.output, "w") as output:
        output.write(damaged)
    print(f"{spare.group(2).strip().lstrip(chr(92))} put on a chain in front of "
          f"{design.group(2).strip().lstrip(chr(92))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
