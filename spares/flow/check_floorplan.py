#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    Floorplan, pin and scan targets of a placed DEF
# ==============================================================================

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    layers = []
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "TYPE" and words[1] == "ROUTING" and macro is None:
                if layer not in layers:
                    layers.append(layer)
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and macro is None and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "pins": {}, "block": False}
                macros[words[1]] = macro
            elif macro is not None and words[0] == "CLASS" and words[1] == "BLOCK":
                macro["block"] = True
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
            elif macro is not None and pin and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
    return macros, layers, sites


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "routed_layers": set()}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = {"master": words[2], "place": place}
    elif section == "PINS":
        pin = {"layer": None, "place": None, "shape": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
                pin["shape"] = [int(words[index + k]) for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][name] = pin
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["routed_layers"].add(words[index + 1])


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def macro_box(component, size, dbu):
    x, y, orient = component["place"]
    width, height = (round(value * dbu) for value in size)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(box_a, box_b):
    dx = max(box_b[0] - box_a[2], box_a[0] - box_b[2], 0)
    dy = max(box_b[1] - box_a[3], box_a[1] - box_b[3], 0)
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Checker:
    def __init__(self, design, macros, layers, sites, settings):
        self.sites = sites
        self.design = design
        self.macros = macros
        self.layers = layers
        self.settings = settings
        self.dbu = design["dbu"]
        self.failures = []
        self.notes = []

    def fail(self, text):
        if text not in self.failures:
            self.failures.append(text)

    def um(self, value):
        return value / self.dbu

    def setting(self, name):
        if name not in self.settings:
            raise SystemExit(f"setting {name} is missing from the flow's configuration")
        return self.settings[name]

    def number(self, name):
        return float(self.setting(name))

    # Core of the fixed outline; the die must be the fixed one, and the core
    # must sit on the site and row grid
    def core(self):
        die = [round(float(value) * self.dbu) for value in self.setting("DIE_AREA").split()]
        core = [round(float(value) * self.dbu) for value in self.setting("CORE_AREA").split()]
        if len(die) != 4 or len(core) != 4:
            raise SystemExit("DIE_AREA and CORE_AREA must each give four numbers")
        if list(self.design["die"]) != die:
            self.fail(f"die {self.design['die']} is not the fixed outline {die} (in database units)")
        site_width, row_height = self.macros_site()
        for value, step, name in ((core[0], site_width, "west"), (core[2], site_width, "east"),
                                  (core[1], row_height, "south"), (core[3], row_height, "north")):
            if value % round(step * self.dbu):
                self.fail(f"core {name} edge at {self.um(value):.3f} um is off the grid of {step} um")
        return tuple(core)

    def macros_site(self):
        site = self.setting("PLACE_SITE")
        if site not in self.sites:
            raise SystemExit(f"site {site} is in no LEF that was read")
        return self.sites[site]

    def check_utilization(self):
        core = self.core()
        core_area = self.um(core[2] - core[0]) * self.um(core[3] - core[1])
        used = 0.0
        spares = 0.0
        decap = 0.0
        spare_prefix = self.setting("SPARE_PREFIX")
        for name, component in self.design["components"].items():
            master = self.macros.get(component["master"])
            if master is None or master["size"] is None:
                self.fail(f"no LEF for {component['master']} ({name})")
                continue
            area = master["size"][0] * master["size"][1]
            if component["master"].startswith("sg13g2_fill"):
                continue
            if component["master"].startswith("sg13g2_decap"):
                decap += area
            elif name.startswith(spare_prefix):
                spares += area
            else:
                used += area
        utilization = 100.0 * used / core_area
        target = self.number("CORE_UTILIZATION")
        growth = self.number("CORE_UTILIZATION_GROWTH")
        self.notes.append(f"utilization {utilization:.2f}% without spares (target {target:.0f}%, up to {target + growth:.0f}% after repair)")
        self.notes.append(f"utilization {100.0 * (used + spares) / core_area:.2f}% with spares ({spares:.0f} um2), "
                          f"{100.0 * (used + spares + decap) / core_area:.2f}% with decoupling cells too ({decap:.0f} um2)")
        if not target - 1.0 <= utilization <= target + growth:
            self.fail(f"utilization {utilization:.2f}% is off the target {target:.0f}% (allowed {target - 1:.0f} to {target + growth:.0f})")
        width = self.um(core[2] - core[0])
        height = self.um(core[3] - core[1])
        aspect = self.number("CORE_ASPECT_RATIO")
        if abs(width / height - aspect) > 0.01 * aspect:
            self.fail(f"core {width:.1f} x {height:.1f} um is not {aspect}:1 west to east")

    def placed_macros(self):
        found = {}
        for name, component in self.design["components"].items():
            master = self.macros.get(component["master"])
            if master and master["block"]:
                if component["place"] is None:
                    self.fail(f"macro {name} is not placed")
                    continue
                found[name] = macro_box(component, master["size"], self.dbu)
        return found

    def group(self, boxes, setting):
        pattern = self.setting(setting)
        names = sorted((name for name in boxes if fnmatch.fnmatchcase(name, pattern)), key=natural_key)
        if not names:
            self.fail(f"no macro matches {setting} ({pattern})")
        return names

    def check_macros(self):
        boxes = self.placed_macros()
        core = self.core()
        halo = self.number("MACRO_HALO") * self.dbu
        channel = self.number("GRID_CHANNEL") * self.dbu
        north_gap = self.number("GRID_NORTH_GAP") * self.dbu
        site, row_height = (value * self.dbu for value in self.macros_site())
        grid = 0.005 * self.dbu

        remap = self.group(boxes, "REMAP_MACROS")
        weights = self.group(boxes, "WEIGHTS_MACROS")
        evidence = self.group(boxes, "GRID_MACROS")
        partial = self.group(boxes, "PARTIAL_MACROS")
        expected = {"REMAP_MACROS": (remap, 3), "WEIGHTS_MACROS": (weights, 3),
                    "GRID_MACROS": (evidence, 4), "PARTIAL_MACROS": (partial, 1)}
        for setting, (names, count) in expected.items():
            if len(names) != count:
                self.fail(f"{setting} matches {len(names)} macros, not {count}")
        grouped = set(remap + weights + evidence + partial)
        for name in boxes:
            if name not in grouped:
                self.fail(f"macro {name} belongs to no region")

        orient = {name: self.design["components"][name]["place"][2] for name in boxes}
        for name in boxes:
            if orient[name] not in ("N", "FS"):
                self.fail(f"macro {name} is turned {ORIENT_NAMES.get(orient[name], orient[name])}; only R0 and MX keep its Metal4 supply pins upright")
            box = boxes[name]
            if box[0] % grid or box[1] % grid:
                self.fail(f"macro {name} is off the manufacturing grid")
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                self.fail(f"macro {name} is outside the core")

        # North row: west corner first, flush with the north edge, pins south
        for index, name in enumerate(remap):
            box = boxes[name]
            if orient[name] != "N":
                self.fail(f"remap macro {name} must be R0 (pins facing south)")
            if core[3] - box[3] >= row_height:
                self.fail(f"remap macro {name} is not against the north edge")
            expected_left = core[0] if index == 0 else boxes[remap[index - 1]][2]
            if index == 0 and box[0] - core[0] >= site:
                self.fail(f"remap macro {name} does not start at the west corner")
            if index > 0 and box[0] < expected_left:
                self.fail(f"remap macros are out of order at {name}")

        # South row: west corner first, flush with the south edge, pins north
        for index, name in enumerate(weights):
            box = boxes[name]
            if orient[name] != "FS":
                self.fail(f"weights macro {name} must be MX (pins facing north)")
            if box[1] - core[1] >= row_height:
                self.fail(f"weights macro {name} is not against the south edge")
            if index == 0 and box[0] - core[0] >= site:
                self.fail(f"weights macro {name} does not start at the west corner")
            if index > 0 and box[0] < boxes[weights[index - 1]][2]:
                self.fail(f"weights macros are out of order at {name}")

        # East column: against the east edge, top down, channels under each
        north_bottom = min((boxes[name][1] for name in remap), default=core[3])
        column = evidence + partial
        for index, name in enumerate(column):
            box = boxes[name]
            if orient[name] != "N":
                self.fail(f"east column macro {name} must be R0 (pins facing south)")
            if core[2] - box[2] >= site:
                self.fail(f"east column macro {name} is not against the east edge")
            if index == 0 and north_bottom - box[3] < north_gap:
                self.fail(f"east column top {self.um(box[3]):.1f} um is {self.um(north_bottom - box[3]):.1f} um below the north row, under {self.um(north_gap):.0f} um")
            if index > 0:
                above = boxes[column[index - 1]]
                if above[1] - box[3] < channel:
                    self.fail(f"channel under {column[index - 1]} is {self.um(above[1] - box[3]):.1f} um, under {self.um(channel):.0f} um")
        if column and partial and boxes[partial[-1]][1] > min(boxes[name][1] for name in column):
            self.fail("the partial-sum macro is not at the foot of the east column")

        # Halos and spacing
        names = sorted(boxes)
        for first in range(len(names)):
            for second in range(first + 1, len(names)):
                distance = gap(boxes[names[first]], boxes[names[second]])
                if distance < 2 * halo:
                    self.fail(f"macros {names[first]} and {names[second]} are {self.um(distance):.1f} um apart, under two halos")
        intruders = 0
        for name, component in self.design["components"].items():
            master = self.macros.get(component["master"])
            if master is None or master["block"] or component["place"] is None:
                continue
            x, y = component["place"][:2]
            width, height = (round(value * self.dbu) for value in master["size"])
            for box in boxes.values():
                if x + width > box[0] - halo and x < box[2] + halo and y + height > box[1] - halo and y < box[3] + halo:
                    intruders += 1
                    if intruders <= 3:
                        self.fail(f"cell {name} lies inside a macro halo")
                    break
        if intruders > 3:
            self.fail(f"{intruders} cells lie inside macro halos in all")
        self.boxes = boxes
        self.regions = {"north_east": max(boxes[name][2] for name in remap) if remap else core[2],
                        "south_east": max(boxes[name][2] for name in weights) if weights else core[2],
                        "column_bottom": min(boxes[name][1] for name in column) if column else core[1],
                        "column_top": max(boxes[name][3] for name in column) if column else core[3]}

    def side_of(self, pin):
        die = self.design["die"]
        x, y = pin["place"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def check_pins(self):
        host = ["hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*",
                "hprot*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
        groups = [("fetch engine", ["fe_*"], ["west"]),
                  ("compositor and lane fitter", ["bev_*", "ev_*"], ["east"]),
                  ("AHB", host, ["north", "east"]),
                  ("clock, reset and scan", ["core_clk", "core_rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"], ["south"])]
        top = self.layer_index(self.setting("MAX_ROUTING_LAYER"))
        regions = self.regions
        placed = {}
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["place"] is None:
                self.fail(f"port {name} has no pin")
                continue
            group = next((entry for entry in groups if any(fnmatch.fnmatchcase(name, p) for p in entry[1])), None)
            if group is None:
                self.fail(f"port {name} has no side in the plan")
                continue
            label, _, wanted = group
            side = self.side_of(pin)
            x, y = pin["place"]
            placed[name] = pin
            if self.layer_index(pin["layer"]) > top:
                self.fail(f"pin {name} is on {pin['layer']}, above {self.setting('MAX_ROUTING_LAYER')}")
            if side not in wanted:
                self.fail(f"pin {name} is on the {side} edge, not the {' or '.join(wanted)}")
            elif label == "compositor and lane fitter" and y > regions["column_bottom"]:
                self.fail(f"pin {name} is not below the evidence column")
            elif label == "AHB" and side == "north" and x < regions["north_east"]:
                self.fail(f"pin {name} is not east of the remap row")
            elif label == "AHB" and side == "east" and y < regions["column_top"]:
                self.fail(f"pin {name} is not above the evidence column")
            elif label == "clock, reset and scan" and x < regions["south_east"]:
                self.fail(f"pin {name} is not east of the weights row")
        requests = [pin["place"][1] for name, pin in placed.items() if name.startswith("fe_req")]
        returns = sorted(((bit_index(name), pin["place"][1]) for name, pin in placed.items()
                          if name.startswith("fe_ret_data")))
        if requests and returns and min(requests) <= max(y for _, y in returns):
            self.fail("fetch requests are not above the returns on the west edge")
        for (_, upper), (index, lower) in zip(returns, returns[1:]):
            if lower >= upper:
                self.fail(f"fe_ret_data[{index}] breaks the lane order down the west edge")
                break

    def layer_index(self, layer):
        if layer not in self.layers:
            self.fail(f"layer {layer} is not a routing layer of the technology LEF")
            return len(self.layers)
        return self.layers.index(layer)

    def check_layers(self):
        top = self.layer_index(self.setting("MAX_ROUTING_LAYER"))
        limit = self.layer_index("Metal5")
        if top > limit:
            self.fail(f"MAX_ROUTING_LAYER {self.setting('MAX_ROUTING_LAYER')} is above Metal5")
        if self.layer_index(self.setting("MIN_ROUTING_LAYER")) > top:
            self.fail("MIN_ROUTING_LAYER is above MAX_ROUTING_LAYER")
        for layer in sorted(self.design["routed_layers"]):
            if layer in self.layers and self.layers.index(layer) > limit:
                self.fail(f"a signal wire runs on {layer}, above Metal5")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    def check_chains(self, expect_stitched):
        components = self.design["components"]
        spare_prefix = self.setting("SPARE_PREFIX")
        scan_flops = {name for name, component in components.items()
                      if "SCD" in self.macros.get(component["master"], {"pins": {}})["pins"]
                      and not name.startswith(spare_prefix)}
        pins_of = {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                pins_of[(instance, pin)] = net
        stitched = any((flop, "SCD") in pins_of for flop in scan_flops)
        if not stitched:
            if expect_stitched:
                self.fail("no scan flop has its scan input connected: the chains are not stitched")
            else:
                self.notes.append("chains not stitched yet")
            return

        core_chains = int(self.setting("SCAN_CORE_CHAINS"))
        fabric_chain = int(self.setting("SCAN_FABRIC_CHAIN"))
        lengths = {}
        seen = set()
        for index in range(core_chains + 1):
            net = pins_of.get(("PIN", f"scan_in[{index}]"))
            chain = []
            while True:
                flops, ports = self.scan_loads(net, pins_of, scan_flops)
                if ports and not flops:
                    if ports != [f"scan_out[{index}]"]:
                        self.fail(f"chain {index} ends at {', '.join(ports)}")
                    break
                if len(flops) != 1 or ports:
                    self.fail(f"chain {index} forks or breaks after {len(chain)} flops")
                    chain = None
                    break
                flop = flops[0]
                if flop in seen:
                    self.fail(f"flop {flop} is in two chains or a loop")
                    chain = None
                    break
                seen.add(flop)
                chain.append(flop)
                net = pins_of.get((flop, "Q"))
            if chain is not None:
                lengths[index] = chain
        missing = scan_flops - seen
        if missing:
            self.fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        if len(lengths) != core_chains + 1:
            self.fail(f"{len(lengths)} complete chains, not {core_chains + 1}")
            return

        no_tail = self.setting("SCAN_NO_TAIL")
        for index, chain in lengths.items():
            if fnmatch.fnmatchcase(chain[-1], no_tail):
                self.fail(f"chain {index} ends on the synchronizer stage {chain[-1]}")
            clocks = {self.clock_root(flop) for flop in chain}
            wanted = "hclk" if index == fabric_chain else "core_clk"
            if clocks != {wanted}:
                self.fail(f"chain {index} is clocked by {sorted(clocks)}, not {wanted} alone")
        sizes = [len(lengths[index]) for index in lengths if index != fabric_chain]
        spread = (max(sizes) - min(sizes)) / min(sizes)
        self.notes.append(f"{len(lengths)} chains: core_clk {min(sizes)} to {max(sizes)} flops, hclk {len(lengths[fabric_chain])}")
        if spread > 0.10:
            self.fail(f"core_clk chains range from {min(sizes)} to {max(sizes)} flops, beyond 10%")

    # Scan inputs and scan outputs that a net reaches through buffers and
    # inverters alone
    def scan_loads(self, net, pins_of, scan_flops):
        flops, ports = [], []
        pending, visited = [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in self.design["nets"][current]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                    continue
                if pin == "SCD" and instance in scan_flops:
                    flops.append(instance)
                    continue
                pins = self.macros[self.design["components"][instance]["master"]]["pins"]
                signal = {name: kind for name, kind in pins.items() if name not in ("VDD", "VSS")}
                if pin == "A" and sorted(signal.values()) == ["INPUT", "OUTPUT"]:
                    output = next(name for name, kind in signal.items() if kind == "OUTPUT")
                    pending.append(pins_of.get((instance, output)))
        return flops, ports

    def clock_root(self, flop):
        if not hasattr(self, "drivers"):
            self.drivers = {}
            self.pin_nets = {}
            for net, connections in self.design["nets"].items():
                for instance, pin in connections:
                    self.pin_nets[(instance, pin)] = net
                    if instance == "PIN":
                        if self.design["pins"].get(pin, {}).get("place") and pin in ("core_clk", "hclk"):
                            self.drivers[net] = ("PIN", pin)
                        continue
                    master = self.macros.get(self.design["components"][instance]["master"])
                    if master and master["pins"].get(pin) == "OUTPUT":
                        self.drivers[net] = (instance, pin)
        instance, pin = flop, "CLK"
        for _ in range(64):
            net = self.pin_nets.get((instance, pin))
            driver = self.drivers.get(net)
            if driver is None:
                return "none"
            if driver[0] == "PIN":
                return driver[1]
            instance = driver[0]
            pins = self.macros[self.design["components"][instance]["master"]]["pins"]
            pin = "CLK" if "CLK" in pins else "A"
        return "none"


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--unstitched", action="store_true", help="the DEF is from before scan stitching")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.config] + arguments.lef:
        if not Path(path).is_file():
            print(f"FAIL: {path} is missing")
            return 1

    settings = read_settings(arguments.config)
    macros, layers, sites = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    if "dbu" not in design or "die" not in design or not design["components"]:
        print(f"FAIL: {arguments.def_file} has no units, die area or components")
        return 1

    checker = Checker(design, macros, layers, sites, settings)
    checker.check_utilization()
    checker.check_macros()
    checker.check_pins()
    checker.check_layers()
    checker.check_chains(not arguments.unstitched)

    for note in checker.notes:
        print(f"note: {note}")
    for failure in checker.failures:
        print(f"FAIL: {failure}")
    if checker.failures:
        print(f"floorplan check: {len(checker.failures)} failures")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
