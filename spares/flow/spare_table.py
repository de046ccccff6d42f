#!/usr/bin/env python3
# ==============================================================================
# spare_table.py    Spare cells and nearest free loads, as a table
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_spares  # noqa: E402
import spare_def  # noqa: E402

CLOCK_GATE_OUTPUT = "GCLK"
MUX_DATA = re.compile(r"A\d+$")
MUX_SELECT = re.compile(r"S\d*$")


# ------------------------------------------------------------------------------
# Sources of clock, reset and scan-enable nets
# ------------------------------------------------------------------------------

class Tracer:
    def __init__(self, layout):
        self.layout = layout
        self.memo = {}

    # Buffers and inverters pass their input, multiplexers their data inputs
    @staticmethod
    def followed_pins(macro):
        inputs = macro.signal_pins("INPUT")
        if len(inputs) == 1:
            return inputs
        if all(MUX_DATA.match(pin) or MUX_SELECT.match(pin) for pin in inputs):
            return [pin for pin in inputs if MUX_DATA.match(pin)]
        return None

    # Sources as (type, name, gated) of every path up from a net. A path ends
    # at a port, a flop, a tie cell, a macro or any other gate.
    def sources(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = frozenset({("loop", net, False)})
        layout = self.layout
        found = set()
        drivers = layout.drivers.get(net, [])
        if not drivers:
            found.add(("undriven", net, False))
        for instance, pin in drivers:
            if instance == "PIN":
                found.add(("port", pin, False))
                continue
            macro = layout.master(instance)
            if macro.name in check_spares.TIE_LEVELS:
                found.add(("tie", instance, False))
            elif macro.kind == "BLOCK":
                found.add(("macro", instance, False))
            elif pin == CLOCK_GATE_OUTPUT:
                upstream = layout.net_of.get((instance, "CLK"))
                if upstream is None:
                    found.add(("open", f"{instance}/CLK", False))
                    continue
                found.update((kind, name, True) for kind, name, _ in self.sources(upstream))
            elif "CLK" in macro.pins:
                found.add(("flop", check_spares.unit_of(instance), False))
            else:
                pins = self.followed_pins(macro)
                if pins is None:
                    found.add(("cell", instance, False))
                    continue
                for input_pin in pins:
                    upstream = layout.net_of.get((instance, input_pin))
                    if upstream is None:
                        found.add(("open", f"{instance}/{input_pin}", False))
                    else:
                        found.update(self.sources(upstream))
        self.memo[net] = frozenset(found)
        return self.memo[net]

    def clock_kind(self, net):
        found = self.sources(net)
        if len(found) != 1:
            return None
        kind, name, gated = next(iter(found))
        if kind != "port":
            return None
        if name == "core_clk":
            return "core_clk gated leaf" if gated else "core_clk leaf"
        return f"{name} leaf"

    def reset_kind(self, net):
        found = self.sources(net)
        flops = sorted({name for kind, name, _ in found if kind == "flop"})
        if flops:
            return "reset " + "+".join(flops)
        ports = sorted({name for kind, name, _ in found if kind == "port"})
        if ports and all(kind == "port" for kind, _, _ in found):
            return "reset " + "+".join(ports)
        if found and all(kind == "tie" for kind, _, _ in found):
            return TIED
        return None

    def enable_kind(self, net):
        found = self.sources(net)
        ports = sorted({name for kind, name, _ in found if kind == "port"})
        if not ports or any(kind != "port" for kind, _, _ in found):
            return None
        return "scan enable" if ports == ["scan_en"] else "scan enable " + "+".join(ports)


# ------------------------------------------------------------------------------
# Pin positions
# ------------------------------------------------------------------------------

def pin_point(layout, instance, pin):
    if instance == "PIN":
        port = layout.design.ports[pin]
        return (layout.um(port.x), layout.um(port.y))
    component = layout.design.components[instance]
    macro = layout.macros[component.master]
    box = macro.pins[pin].box
    if box is None:
        return layout.centre(instance)
    x = (box[0] + box[2]) / 2 - macro.origin[0]
    y = (box[1] + box[3]) / 2 - macro.origin[1]
    width, height = macro.width, macro.height
    x, y = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[component.orient]
    return (layout.um(component.x) + x, layout.um(component.y) + y)


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

FIXED_KINDS = ["core_clk leaf", "core_clk gated leaf", "hclk leaf"]
TIED = "tied"


def kind_order(kind):
    if kind in FIXED_KINDS:
        return (0, FIXED_KINDS.index(kind), kind)
    return (1 if kind.startswith("reset") else 2, 0, kind)


def build(layout, limit):
    errors = []
    tracer = Tracer(layout)
    nets = layout.load_nets()
    classify = {"clock leaf": tracer.clock_kind, "reset": tracer.reset_kind, "scan enable": tracer.enable_kind}

    # Nets with a free load, by kind
    free = defaultdict(list)
    totals = defaultdict(int)
    tied = defaultdict(int)
    for group, found in nets.items():
        unknown = []
        for net, sinks in found.items():
            kind = classify[group](net)
            if kind is None:
                unknown.append(net)
                continue
            if kind == TIED:
                tied[group] += 1
                continue
            totals[kind] += 1
            if sinks <= limit:
                free[kind].append(net)
        if unknown:
            errors.append(f"{len(unknown)} {group} nets trace to no known source: {check_spares.listing(unknown)}")
    kinds = sorted(set(totals) | set(FIXED_KINDS) | {"scan enable"}, key=kind_order)
    for kind in kinds:
        if not free[kind]:
            errors.append(f"no {kind} net has a free load ({totals[kind]} nets of that kind)")

    # Pins of those nets
    points = {}
    for kind in kinds:
        points[kind] = [(x, y, net) for net in sorted(free[kind])
                        for x, y in (pin_point(layout, instance, pin)
                                     for instance, pin in layout.design.nets[net].connections)]

    rows = []
    for cluster in sorted(layout.clusters):
        cx, cy = layout.centre_of(sorted(layout.clusters[cluster].values()))
        for kind in kinds:
            if not points[kind]:
                continue
            distance, net = min((abs(x - cx) + abs(y - cy), net) for x, y, net in points[kind])
            rows.append((cluster, cx, cy, kind, net, layout.sinks[net], distance))
    return kinds, totals, free, tied, rows, errors


def write_table(path, layout, def_name, limit, rows):
    lines = [
        f"# Spare cells of {layout.design.name} and the nearest net of each kind with a free load",
        f"# Generated by make spare-table with flow/spare_table.py from the routed DEF ({def_name}). Do not edit.",
        f"# A net has a free load at {limit} sinks or fewer. Positions are lower-left corners in um,",
        "# distances are Manhattan in um from a cluster centre to the nearest pin of the net.",
        "",
        "# Spares",
        "\t".join(("name", "master", "x_um", "y_um", "orient")),
    ]
    order = {kind: index for index, kind in enumerate(layout.mix)}
    for name in sorted(layout.spares, key=lambda name: (layout.spares[name][0], order[layout.spares[name][1]])):
        component = layout.design.components[name]
        lines.append("\t".join((name, component.master, f"{layout.um(component.x):.2f}",
                                f"{layout.um(component.y):.2f}", component.orient)))
    lines += ["", "# Clusters",
              "\t".join(("cluster", "centre_x_um", "centre_y_um", "kind", "net", "sinks", "distance_um"))]
    for cluster, cx, cy, kind, net, sinks, distance in rows:
        lines.append("\t".join((cluster, f"{cx:.2f}", f"{cy:.2f}", kind, net, str(sinks), f"{distance:.2f}")))
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    sys.setrecursionlimit(20000)
    arguments = build_parser().parse_args()
    try:
        layout = check_spares.load(arguments)
    except (spare_def.ReadError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1

    layout.find_spares()
    errors = list(layout.failures)
    if not layout.spares:
        errors.append("the DEF holds no spare cells")
    kinds, totals, free, tied, rows, build_errors = build(layout, arguments.max_sinks)
    errors += build_errors

    for kind in kinds:
        print(f"{kind:<36} {totals[kind]:6d} nets, {len(free[kind]):6d} with a free load")
    for group, count in sorted(tied.items()):
        print(f"{group + ' tied by a tie cell':<36} {count:6d} nets, not listed")
    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        Path(arguments.output).unlink(missing_ok=True)
        print("Spare table: FAIL, nothing written")
        return 1
    write_table(arguments.output, layout, Path(arguments.def_file).name, arguments.max_sinks, rows)
    print(f"Spare table: {len(layout.spares)} spares, {len(layout.clusters)} clusters, written to {arguments.output}")
    return 0


def build_parser():
    parser = argparse.ArgumentParser(description="Write the spare table of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--prefix", default="spare_c")
    parser.add_argument("--mix", default=check_spares.DEFAULT_MIX)
    parser.add_argument("--max-sinks", type=int, default=7)
    return parser


if __name__ == "__main__":
    sys.exit(main())
