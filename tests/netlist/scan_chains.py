#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py    Scan chains of a flat netlist, traced back
# ==============================================================================

import argparse
import os
import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
COPY = re.compile(r"^.+_copy\d+$")
SIMPLE = re.compile(r"[A-Za-z_][\w$]*(?:\[\d+\])?$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_liberty(path):
    """Direction and function of every pin of every cell."""
    cells = {}
    cell = pin = None
    cell_depth = pin_depth = None
    depth = 0
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
        if match and cell is None:
            cell = cells.setdefault(match.group(1), {})
            cell_depth = depth
        match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
        if match and cell is not None and pin is None and depth == cell_depth + 1:
            pin = cell.setdefault(match.group(1), {})
            pin_depth = depth
        if pin is not None and depth == pin_depth + 1:
            match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)
            if match:
                pin[match.group(1)] = match.group(2).strip()
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def single_input(cells, master):
    """The input pin and inversion of a buffer or inverter, else None."""
    pins = cells.get(master, {})
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [pin for pin in pins.values() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0].get("function", "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return inputs[0], False
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        return inputs[0], True
    return None


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\") and SIMPLE.match(text[1:]):
        return text[1:]
    return text


def read_netlist(path):
    """Instances with their pins, assigned nets and port widths of the top."""
    text = open(path).read()
    instances = {}
    pattern = r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
            pins[pin.group(1)] = net_name(pin.group(2))
        instances[net_name(name)] = (master, pins)
    assigns = {}
    pattern = r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*;"
    for match in re.finditer(pattern, text, re.M):
        assigns[net_name(match.group(1))] = net_name(match.group(2))
    widths = {}
    pattern = r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;"
    for match in re.finditer(pattern, text, re.M):
        high, low = match.group(2), match.group(3)
        widths[match.group(4)] = abs(int(high) - int(low)) + 1 if high else 1
    return instances, assigns, widths


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def is_scan_flop(cells, master):
    pins = cells.get(master, {})
    return "SCD" in pins and "SCE" in pins


class ScanTracer:

    def __init__(self, instances, assigns, cells):
        self.instances = instances
        self.assigns = assigns
        self.cells = cells
        self.drivers = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if cells.get(master, {}).get(pin, {}).get("direction") == "output":
                    self.drivers[net] = (name, pin)

    def source(self, net):
        """The scan flop or undriven net behind a net, through buffers and
        inverters, and whether the way there inverts."""
        inverted = False
        for _ in range(len(self.instances) + len(self.assigns) + 1):
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net not in self.drivers:
                return ("net", net), inverted
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            function = self.cells[master][pin].get("function", "")
            if is_scan_flop(self.cells, master) and function in ("IQ", "IQN"):
                return ("flop", name), inverted ^ (function == "IQN")
            repeater = single_input(self.cells, master)
            if repeater is None:
                raise ValueError(f"net {net} is driven by {name} ({master}), "
                                 "which is neither a scan flop nor a buffer")
            net = pins.get(repeater[0], "")
            inverted ^= repeater[1]
        raise ValueError(f"net {net} lies on a loop of buffers")

    def chain(self, index, scan_in, scan_out):
        """Flops of one chain from scan_in to scan_out, and its inversion."""
        start = f"{scan_in}[{index}]"
        net = f"{scan_out}[{index}]"
        flops = []
        inverted = False
        while True:
            try:
                (kind, name), step_inverted = self.source(net)
            except ValueError as error:
                raise ValueError(f"chain {index}: {error}")
            inverted ^= step_inverted
            if kind == "net":
                if name == start:
                    break
                raise ValueError(f"chain {index} ends at net {name}, not at {start}")
            if name in flops:
                raise ValueError(f"chain {index} loops through {name}")
            flops.append(name)
            net = self.instances[name][1].get("SCD", "")
        flops.reverse()
        return flops, inverted


def find_chains(instances, assigns, cells, chains, scan_in, scan_out):
    tracer = ScanTracer(instances, assigns, cells)
    results = []
    errors = []
    owner = {}
    for index in range(chains):
        try:
            flops, inverted = tracer.chain(index, scan_in, scan_out)
        except ValueError as error:
            errors.append(str(error))
            continue
        for flop in flops:
            if flop in owner:
                errors.append(f"flop {flop} is in chains {owner[flop]} and {index}")
            owner[flop] = index
        results.append((index, flops, inverted))

    # Every scan flop must sit in a chain, the register copies made by the
    # layout included.
    scan_flops = [name for name, (master, _) in instances.items() if is_scan_flop(cells, master)]
    unchained = sorted(name for name in scan_flops if name not in owner)
    if unchained:
        errors.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0].lstrip(chr(92))}")
    return results, errors, len(scan_flops)


# ------------------------------------------------------------------------------
# Testbench include
# ------------------------------------------------------------------------------

def reference(name, pin):
    if name.startswith("\\"):
        return f"dut.{name} .{pin}"
    return f"dut.{name}.{pin}"


def write_include(path, results, enables):
    lengths = ", ".join(str(len(flops)) for _, flops, _ in results)
    inversions = ", ".join(str(int(inverted)) for _, _, inverted in results)
    enable_names = ", ".join(f'"{name.lstrip(chr(92))}/{pin}"' for name, pin in enables)
    lines = [
        "// Written by tests/netlist/scan_chains.py from the netlist under test",
        "",
        f"localparam int CHAINS     = {len(results)};",
        f"localparam int MAX_LENGTH = {max(len(flops) for _, flops, _ in results)};",
        f"localparam int MACRO_PINS = {len(enables)};",
        "",
        f"localparam int    CHAIN_LENGTH   [CHAINS]     = '{{{lengths}}};",
        f"localparam bit    CHAIN_INVERTED [CHAINS]     = '{{{inversions}}};",
        f"localparam string MACRO_PIN_NAME [MACRO_PINS] = '{{{enable_names}}};",
        "",
        "wire [MACRO_PINS-1:0] macro_enable;",
        "",
    ]
    for position, (name, pin) in enumerate(enables):
        lines.append(f"assign macro_enable[{position}] = {reference(name, pin)};")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--enable-pins", nargs="+", default=["A_MEN", "B_MEN"])
    parser.add_argument("--stitch-log", required=True,
                        help="log of the stitching step, with a line on each chain")
    parser.add_argument("--include", help="testbench include to write")
    parser.add_argument("--balanced-chains", type=int, default=16,
                        help="chains 0 to N-1 share one clock and must be balanced")
    parser.add_argument("--balance", type=float, default=0.10,
                        help="longest of those chains over the shortest, less one")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    instances, assigns, widths = read_netlist(args.netlist)

    errors = []
    chains = widths.get(args.scan_in, 0)
    if chains == 0 or widths.get(args.scan_out) != chains:
        errors.append(f"ports {args.scan_in} and {args.scan_out} are missing or differ in width")
    unknown = sorted({master for master, _ in instances.values()} - set(cells))
    if unknown:
        errors.append(f"cells without a Liberty model: {', '.join(unknown)}")

    results, chain_errors, scan_flops = find_chains(
        instances, assigns, cells, chains, args.scan_in, args.scan_out)
    errors += chain_errors

    enables = sorted((name, pin) for name, (_, pins) in instances.items()
                     for pin in pins if pin in args.enable_pins)
    if not enables:
        errors.append("no macro enable pin found")

    print(f"{'Chain':<7}{'Flops':>7}  {'Inverted':<10}{'First flop'}")
    for index, flops, inverted in results:
        first = flops[0].lstrip("\\") if flops else "-"
        print(f"{index:<7}{len(flops):>7}  {'yes' if inverted else 'no':<10}{first}")
    traced = sum(len(flops) for _, flops, _ in results)
    copies = sum(1 for _, flops, _ in results for flop in flops if COPY.match(flop))
    print(f"{traced} of {scan_flops} scan flops on {len(results)} of {chains} chains, "
          f"{copies} of them register copies, {len(enables)} macro enable pins")

    if not results or any(not flops for _, flops, _ in results):
        errors.append("a chain holds no flop")
    balanced = [len(flops) for index, flops, _ in results if index < args.balanced_chains]
    if len(balanced) != args.balanced_chains:
        errors.append(f"{len(balanced)} of the first {args.balanced_chains} chains were traced")
    elif max(balanced) > min(balanced) * (1 + args.balance):
        errors.append(f"chains 0 to {args.balanced_chains - 1} hold {min(balanced)} to {max(balanced)} flops, "
                      f"more than {args.balance:.0%} apart")

    # The lengths must be those that the chains were stitched with.
    stitched = {}
    log_lines = open(args.stitch_log).readlines() if os.path.exists(args.stitch_log) else []
    for line in log_lines:
        match = re.match(r"Scan chain (\d+): \S+, (\d+) flops", line)
        if match:
            stitched[int(match.group(1))] = int(match.group(2))
    if sorted(stitched) != list(range(chains)):
        errors.append(f"{args.stitch_log} lists chains {sorted(stitched)}, not 0 to {chains - 1}")
    for index, flops, _ in results:
        if stitched.get(index, len(flops)) != len(flops):
            errors.append(f"chain {index} holds {len(flops)} flops, but was stitched with {stitched[index]}")
    for error in errors:
        print(f"ERROR: {error}")
    if errors:
        return 1
    if args.include:
        write_include(args.include, results, enables)
    return 0


if __name__ == "__main__":
    sys.exit(main())
