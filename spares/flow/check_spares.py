#!/usr/bin/env python3
# ==============================================================================
# check_spares.py    Spare clusters, tie-offs and free loads of a DEF
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_def  # noqa: E402

DEFAULT_MIX = ("sdff_0 sdff_1 mux2 nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 and2 or2 xor2 aoi21 oai21 buf4 "
               "tielo_0 tielo_1 tielo_2 tielo_3 tielo_4 tiehi")

MASTERS = {
    "sdff":  "sg13g2_sdfrbp_1",
    "mux2":  "sg13g2_mux2_1",
    "nand2": "sg13g2_nand2_1",
    "nor2":  "sg13g2_nor2_1",
    "inv":   "sg13g2_inv_1",
    "and2":  "sg13g2_and2_1",
    "or2":   "sg13g2_or2_1",
    "xor2":  "sg13g2_xor2_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "buf4":  "sg13g2_buf_4",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
TIE_LEVELS = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
HIGH_PINS = {"RESET_B", "SET_B"}
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
FANOUT_LIMIT = 8
LISTED = 5


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def listing(names):
    names = sorted(names)
    shown = ", ".join(names[:LISTED])
    return f"{shown} and {len(names) - LISTED} more" if len(names) > LISTED else shown


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self, design, macros, prefix, mix):
        self.design = design
        self.macros = macros
        self.prefix = prefix
        self.mix = mix
        self.dbu = design.dbu
        self.failures = []
        self.net_of = {}
        self.drivers = {}
        self.sinks = {}
        self.read_problems()
        self.connect()

    def fail(self, text):
        self.failures.append(text)

    def um(self, value):
        return value / self.dbu

    def master(self, instance):
        return self.macros.get(self.design.components[instance].master)

    def read_problems(self):
        for problem in self.design.problems:
            self.fail(f"DEF: {problem}")
        unknown = Counter()
        unplaced = []
        for component in self.design.components.values():
            if component.master not in self.macros:
                unknown[component.master] += 1
            elif component.x is None:
                unplaced.append(component.name)
        for master, count in sorted(unknown.items()):
            self.fail(f"master {master} of {count} components is in no LEF that was read")
        if unplaced:
            self.fail(f"{len(unplaced)} components are not placed: {listing(unplaced)}")
        unplaced_ports = [port.name for port in self.design.ports.values()
                          if port.use not in spare_def.POWER_USES and port.x is None]
        if unplaced_ports:
            self.fail(f"{len(unplaced_ports)} ports have no pin: {listing(unplaced_ports)}")

    # Drivers and sink counts of every net. Block inputs drive, block outputs
    # count as sinks.
    def connect(self):
        components = self.design.components
        ports = self.design.ports
        directions = {}
        problems = []
        for net in self.design.nets.values():
            drivers = []
            sinks = 0
            for instance, pin in net.connections:
                self.net_of[(instance, pin)] = net.name
                if instance == "PIN":
                    port = ports.get(pin)
                    direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port.direction) if port else None
                else:
                    component = components.get(instance)
                    master = component.master if component else None
                    key = (master, pin)
                    direction = directions.get(key)
                    if direction is None:
                        macro = self.macros.get(master)
                        lef_pin = macro.pins.get(pin) if macro else None
                        direction = lef_pin.direction if lef_pin else None
                        directions[key] = direction
                if direction == "OUTPUT":
                    drivers.append((instance, pin))
                elif direction == "INPUT":
                    sinks += 1
                else:
                    problems.append(f"{instance}/{pin} on net {net.name}")
            self.drivers[net.name] = drivers
            self.sinks[net.name] = sinks
        if problems:
            self.fail(f"{len(problems)} net connections have no known direction: {listing(problems)}")

    # --------------------------------------------------------------------------
    # Spare cells and clusters
    # --------------------------------------------------------------------------

    def find_spares(self):
        pattern = re.compile(re.escape(self.prefix) + r"(\d{3})_(\w+)$")
        self.spares = {}
        self.clusters = defaultdict(dict)
        strays = []
        for name, component in self.design.components.items():
            if not name.startswith(self.prefix):
                continue
            match = pattern.match(name)
            if not match or match.group(2) not in self.mix:
                strays.append(name)
                continue
            cluster, kind = match.group(1), match.group(2)
            self.spares[name] = (cluster, kind)
            self.clusters[cluster][kind] = name
        if strays:
            self.fail(f"{len(strays)} cells carry the spare prefix {self.prefix} without a cluster number "
                      f"and kind of the mix: {listing(strays)}")

        self.whole = {}
        wrong_master = []
        for cluster in sorted(self.clusters):
            cells = self.clusters[cluster]
            missing = [kind for kind in self.mix if kind not in cells]
            wrong = [cells[kind] for kind in self.mix if kind in cells
                     and self.design.components[cells[kind]].master != MASTERS[base_kind(kind)]]
            wrong_master.extend(wrong)
            placed = all(self.design.components[cell].x is not None for cell in cells.values())
            if missing:
                self.fail(f"cluster {cluster} is incomplete: no {', '.join(missing)}")
            if not missing and not wrong and placed:
                self.whole[cluster] = self.centre_of(sorted(cells.values()))
        for name in wrong_master:
            kind = self.spares[name][1]
            self.fail(f"spare {name} is a {self.design.components[name].master}, not {MASTERS[base_kind(kind)]}")

    def centre(self, name):
        component = self.design.components[name]
        macro = self.macros[component.master]
        width, height = macro.width, macro.height
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (self.um(component.x) + width / 2, self.um(component.y) + height / 2)

    def centre_of(self, names):
        points = [self.centre(name) for name in names]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def design_cells(self):
        spares = self.spares
        for name, component in self.design.components.items():
            macro = self.macros.get(component.master)
            if macro is None or component.x is None or not macro.is_core():
                continue
            if name in spares or name.startswith(self.prefix) or component.master.startswith(FILL_PREFIXES):
                continue
            yield name, macro

    # --------------------------------------------------------------------------
    # Register pins and the nets that carry them
    # --------------------------------------------------------------------------

    def register_pins(self):
        clock_pins = set()
        reset_pins = set()
        enable_pins = set()
        macro_clocks = set()
        for macro in self.macros.values():
            inputs = set(macro.signal_pins("INPUT"))
            outputs = set(macro.signal_pins("OUTPUT"))
            if macro.kind == "BLOCK":
                # The wrappers tie the BIST clocks off, so only the functional
                # clock pins are register clocks.
                for pin in inputs:
                    if pin.endswith("CLK") and "BIST" not in pin:
                        clock_pins.add((macro.name, pin))
                        macro_clocks.add(pin)
            elif "CLK" in inputs:
                clock_pins.add((macro.name, "CLK"))
                if "SCE" in inputs:
                    enable_pins.add((macro.name, "SCE"))
                if "GCLK" not in outputs and "RESET_B" in inputs:
                    reset_pins.add((macro.name, "RESET_B"))
        return clock_pins, reset_pins, enable_pins, macro_clocks

    # Nets of each kind, as {name: sinks}, less the spare tie nets
    def load_nets(self):
        self.spare_ties = {name for name, component in self.design.components.items()
                           if name.startswith(self.prefix) and component.master in TIE_LEVELS}
        clock_pins, reset_pins, enable_pins, macro_clocks = self.register_pins()
        self.macro_clocks = macro_clocks
        wanted = {"clock leaf": clock_pins, "reset": reset_pins, "scan enable": enable_pins}
        components = self.design.components
        nets = {kind: {} for kind in wanted}
        for net in self.design.nets.values():
            if any(instance in self.spare_ties for instance, _ in self.drivers[net.name]):
                continue
            for instance, pin in net.connections:
                if instance == "PIN":
                    continue
                component = components.get(instance)
                if component is None:
                    continue
                key = (component.master, pin)
                for kind, pins in wanted.items():
                    if key in pins:
                        nets[kind][net.name] = self.sinks[net.name]
        return nets


def base_kind(kind):
    return re.sub(r"_\d+$", "", kind)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_clusters(layout, report):
    layout.find_spares()
    spare_area = sum(layout.macros[layout.design.components[name].master].area
                     for name in layout.spares if layout.design.components[name].master in layout.macros)
    design_area = sum(macro.area for _, macro in layout.design_cells())
    share = 100.0 * spare_area / design_area if design_area else 0.0
    report(f"Clusters     {len(layout.whole)} whole of {len(layout.clusters)}, {len(layout.spares)} spare cells, "
           f"{spare_area:.1f} um2, {share:.2f}% of {design_area:.1f} um2 of design cells")
    if not layout.whole:
        layout.fail("no whole spare cluster in the layout")
        return
    spread = max(((max(max(abs(x - centre[0]), abs(y - centre[1]))
                       for x, y in (layout.centre(name) for name in layout.clusters[cluster].values())), cluster)
                  for cluster, centre in layout.whole.items()))
    report(f"             cells lie within {spread[0]:.1f} um of their cluster centre (widest: cluster {spread[1]})")


def check_distance(layout, report, limit):
    if not layout.whole:
        report("Distance     not measured: there is no whole cluster")
        return

    # Clusters in bins of the limit, so that a cell finds every cluster within
    # the limit in its own bin and the eight around it
    bins = defaultdict(list)
    for centre in layout.whole.values():
        bins[(int(centre[0] // limit), int(centre[1] // limit))].append(centre)
    centres = list(layout.whole.values())

    worst = {}
    far = []
    for name, macro in layout.design_cells():
        x, y = layout.centre(name)
        column, row = int(x // limit), int(y // limit)
        nearby = [centre for dx in (-1, 0, 1) for dy in (-1, 0, 1) for centre in bins.get((column + dx, row + dy), ())]
        distance = min((max(abs(x - cx), abs(y - cy)) for cx, cy in nearby), default=None)
        if distance is None or distance > limit:
            distance = min(max(abs(x - cx), abs(y - cy)) for cx, cy in centres)
        unit = unit_of(name)
        if unit not in worst or distance > worst[unit][0]:
            worst[unit] = (distance, name)
        if distance > limit:
            far.append(name)

    report(f"Distance     largest distance along x and y to a whole cluster, by unit (limit {limit:g} um):")
    for unit in sorted(worst):
        distance, name = worst[unit]
        report(f"  {unit:<28} {distance:8.1f} um  {name}")
    if far:
        layout.fail(f"{len(far)} cells lie farther than {limit:g} um from every whole cluster: {listing(far)}")


def check_ties(layout, report):
    components = layout.design.components
    tied = Counter()
    untied = []
    mistied = []
    connected = []
    tie_loads = {}
    for name, (cluster, kind) in sorted(layout.spares.items()):
        macro = layout.master(name)
        if macro is None:
            continue
        if components[name].master in TIE_LEVELS:
            outputs = macro.signal_pins("OUTPUT")
            tie_loads[name] = layout.sinks.get(layout.net_of.get((name, outputs[0])), 0) if outputs else 0
            continue

        # Inputs of the logic spares
        for pin in sorted(macro.signal_pins("INPUT")):
            level = "high" if pin in HIGH_PINS else "low"
            net = layout.net_of.get((name, pin))
            if net is None:
                untied.append(f"{name}/{pin}")
                continue
            drivers = layout.drivers[net]
            tie = drivers[0][0] if len(drivers) == 1 else None
            if (tie is None or tie not in layout.spares or layout.spares[tie][0] != cluster
                    or TIE_LEVELS.get(components[tie].master) != level):
                source = " ".join(f"{instance}/{output}" for instance, output in drivers) or "nothing"
                mistied.append(f"{name}/{pin} on {net} from {source}")
                continue
            tied[level] += 1

        # Outputs stay open
        for pin in sorted(macro.signal_pins("OUTPUT")):
            net = layout.net_of.get((name, pin))
            if net is not None and len(layout.design.nets[net].connections) > 1:
                connected.append(f"{name}/{pin} on {net}")

    # Loads of the tie cells: spare inputs of their own cluster only
    strangers = []
    overloaded = []
    for tie, loads in sorted(tie_loads.items()):
        outputs = layout.master(tie).signal_pins("OUTPUT")
        net = layout.net_of.get((tie, outputs[0])) if outputs else None
        cluster = layout.spares[tie][0]
        if net is not None:
            strangers += [f"{instance}/{pin} on {tie}" for instance, pin in layout.design.nets[net].connections
                          if instance != tie and layout.spares.get(instance, ("",))[0] != cluster]
        if loads > FANOUT_LIMIT:
            overloaded.append(f"{tie} ({loads})")

    if untied:
        layout.fail(f"{len(untied)} spare inputs are not tied: {listing(untied)}")
    if mistied:
        layout.fail(f"{len(mistied)} spare inputs are not on a tie cell of their own cluster and level "
                    f"(high for {', '.join(sorted(HIGH_PINS))}, else low): {listing(mistied)}")
    if connected:
        layout.fail(f"{len(connected)} spare outputs are connected: {listing(connected)}")
    if strangers:
        layout.fail(f"{len(strangers)} loads of spare tie cells are not spare inputs of their cluster: "
                    f"{listing(strangers)}")
    if overloaded:
        layout.fail(f"{len(overloaded)} spare tie cells drive more than {FANOUT_LIMIT} inputs: {listing(overloaded)}")
    spread = ", ".join(f"{loads} x{count}" for loads, count in sorted(Counter(tie_loads.values()).items()))
    report(f"Tie-off      {tied['low']} inputs tied low and {tied['high']} high by {len(tie_loads)} tie cells, "
           f"loads per tie cell: {spread or 'none'}")


def check_isolation(layout, report):
    mixed = []
    for net in layout.design.nets.values():
        spare = other = False
        for instance, _ in net.connections:
            if instance.startswith(layout.prefix):
                spare = True
            else:
                other = True
        if spare and other:
            mixed.append(net.name)
    if mixed:
        layout.fail(f"{len(mixed)} nets join spare pins to design pins: {listing(mixed)}")
    report(f"Isolation    {len(mixed)} nets join spare pins to design pins")


def check_loads(layout, report, limit, clock_tree):
    nets = layout.load_nets()
    report(f"Free loads   register clocks of the macros: {', '.join(sorted(layout.macro_clocks)) or 'none'}")
    if not layout.macro_clocks and any(macro.kind == "BLOCK" for macro in layout.macros.values()):
        layout.fail("no clock pin was found in the macro LEFs")
    for kind, found in nets.items():
        if kind == "clock leaf" and not clock_tree:
            report(f"  {kind:<12} not checked: the DEF is from before the clock tree")
            continue
        if not found:
            layout.fail(f"no {kind} net was found")
            continue
        full = sorted(net for net, sinks in found.items() if sinks > limit)
        largest = max(found.values())
        report(f"  {kind:<12} {len(found):6d} nets, {len(found) - len(full):6d} with a free load, largest {largest} sinks")
        if full:
            layout.fail(f"{len(full)} {kind} nets have more than {limit} sinks: "
                        + listing(f"{net} ({found[net]})" for net in full))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the spare clusters of a placed or routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_c")
    parser.add_argument("--mix", default=DEFAULT_MIX, help="kinds of a cluster, separated by spaces")
    parser.add_argument("--distance", type=float, default=150.0, help="um along x and y to a whole cluster")
    parser.add_argument("--max-sinks", type=int, default=7, help="sinks of a net with a free load")
    parser.add_argument("--before-clock-tree", action="store_true",
                        help="the DEF is from before the clock tree, so clock leaves are not counted")
    return parser.parse_args()


def load(arguments):
    for path in [arguments.def_file] + arguments.lef:
        if not Path(path).is_file():
            raise spare_def.ReadError(f"{path} is missing")
    mix = arguments.mix.split()
    unknown = [kind for kind in mix if base_kind(kind) not in MASTERS]
    if unknown or len(set(mix)) != len(mix):
        raise spare_def.ReadError(f"the mix must name each kind once, from {', '.join(MASTERS)}")
    macros = spare_def.read_lefs(arguments.lef)
    design = spare_def.read_def(arguments.def_file)
    return Layout(design, macros, arguments.prefix, mix)


def main():
    arguments = parse_arguments()
    try:
        layout = load(arguments)
    except (spare_def.ReadError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        print("Spares: FAIL")
        return 1

    def report(text):
        print(text, flush=True)

    report(f"Spare check of {layout.design.name} from {Path(arguments.def_file).name}: "
           f"{len(layout.design.components)} components, {len(layout.design.nets)} nets")
    check_clusters(layout, report)
    check_distance(layout, report, arguments.distance)
    check_ties(layout, report)
    check_isolation(layout, report)
    check_loads(layout, report, arguments.max_sinks, not arguments.before_clock_tree)

    for failure in layout.failures:
        print(f"FAIL: {failure}")
    print(f"Summary: {len(layout.failures)} failures")
    print("Spares: FAIL" if layout.failures else "Spares: pass")
    return 1 if layout.failures else 0


if __name__ == "__main__":
    sys.exit(main())
