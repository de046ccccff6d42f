#!/usr/bin/env python3
# ==============================================================================
# check_spares_test.py    Spare check on good and damaged layouts
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
import spare_def  # noqa: E402

PREFIX = "spare_c"
LIMIT = 150.0
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")


def flow_lefs():
    names = ["TECH_LEF", "SC_LEF", "MACRO_LEFS"]
    missing = [name for name in names if not os.environ.get(name)]
    if missing:
        raise SystemExit(f"FAIL: {', '.join(missing)} not set; run this through make test-check-spares")
    return " ".join(os.environ[name] for name in names).split()


def run_check(def_file, lefs):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "check_spares.py"), str(def_file), "--lef"] + lefs,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# ------------------------------------------------------------------------------
# DEF editing
# ------------------------------------------------------------------------------

# Rewrites a DEF without the dropped components and connections, adding the
# given connections to their nets. A net left with no connection is dropped
# whole, wires included. The section counts follow.
def edit_def(source, target, drop_components=(), drop_connections=(), add_connections=None):
    drop_components = set(drop_components)
    drop_connections = set(drop_connections)
    add_connections = add_connections or {}
    output = []
    counts = {}
    section = None
    removed = {"COMPONENTS": 0, "NETS": 0}
    edits = 0
    net_lines = []
    with open(source) as stream:
        for line in stream:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                counts[section] = (len(output), int(words[1]))
                output.append(line)
                continue
            if words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
            if section == "COMPONENTS" and words[:1] == ["-"]:
                if spare_def.unescape(words[1]) in drop_components:
                    if words[-1] != ";":
                        raise SystemExit(f"FAIL: component {words[1]} spans lines; the test cannot drop it")
                    removed["COMPONENTS"] += 1
                    edits += 1
                    continue
            if section == "NETS":
                if words[:1] == ["-"]:
                    flush_net(net_lines, output, drop_connections, add_connections, removed)
                    net_lines = [line]
                elif net_lines:
                    net_lines.append(line)
                if net_lines and words and words[-1] == ";":
                    edits += flush_net(net_lines, output, drop_connections, add_connections, removed)
                    net_lines = []
                continue
            output.append(line)
    for section, (index, count) in counts.items():
        output[index] = f"{section} {count - removed[section]} ;\n"
    Path(target).write_text("".join(output))
    return edits


def flush_net(lines, output, drop_connections, add_connections, removed):
    if not lines:
        return 0
    header = []
    rest = []
    in_header = True
    for line in lines:
        words = line.split()
        if in_header and (words[0] in ("-", "(")) and "+" not in words and words[-1] != ";":
            header.extend(words)
        elif in_header:
            cut = next((index for index, word in enumerate(words) if word in ("+", ";")), len(words))
            header.extend(words[:cut])
            rest.append("      " + " ".join(words[cut:]) + "\n")
            in_header = False
        else:
            rest.append(line)
    name = spare_def.unescape(header[1])
    connections = [header[index:index + 4] for index in range(2, len(header), 4)]
    kept = [words for words in connections
            if (spare_def.unescape(words[1]), spare_def.unescape(words[2])) not in drop_connections]
    added = add_connections.get(name, [])
    kept += [["(", instance, pin, ")"] for instance, pin in added]
    if len(kept) == len(connections) and not added:
        output.extend(lines)
        return 0
    if not kept:
        removed["NETS"] += 1
        return 1
    output.append(f"    - {header[1]} " + " ".join(" ".join(words) for words in kept) + "\n")
    output.extend(rest)
    return 1


# ------------------------------------------------------------------------------
# The layout as the test sees it
# ------------------------------------------------------------------------------

class View:
    def __init__(self, def_file, lefs):
        self.macros = spare_def.read_lefs(lefs)
        self.design = spare_def.read_def(def_file)
        if self.design.problems:
            raise SystemExit(f"FAIL: {def_file} does not read cleanly: {self.design.problems[0]}")
        self.dbu = self.design.dbu
        self.clusters = defaultdict(list)
        for name in self.design.components:
            match = re.match(re.escape(PREFIX) + r"(\d{3})_(\w+)$", name)
            if match:
                self.clusters[match.group(1)].append(name)

    def centre(self, name):
        component = self.design.components[name]
        macro = self.macros[component.master]
        return (component.x / self.dbu + macro.width / 2, component.y / self.dbu + macro.height / 2)

    def cluster_centre(self, cluster):
        points = [self.centre(name) for name in self.clusters[cluster]]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def design_cells(self):
        for name, component in self.design.components.items():
            macro = self.macros[component.master]
            if macro.kind.split()[0] == "CORE" and not name.startswith(PREFIX) \
                    and not component.master.startswith(FILL_PREFIXES):
                yield name

    # Cells that only one cluster covers, by that cluster
    def sole_cover(self):
        centres = {cluster: self.cluster_centre(cluster) for cluster in self.clusters}
        bins = defaultdict(list)
        for cluster, (x, y) in centres.items():
            bins[(int(x // LIMIT), int(y // LIMIT))].append(cluster)
        stranded = defaultdict(list)
        for name in self.design_cells():
            x, y = self.centre(name)
            column, row = int(x // LIMIT), int(y // LIMIT)
            covering = [cluster for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                        for cluster in bins.get((column + dx, row + dy), ())
                        if max(abs(x - centres[cluster][0]), abs(y - centres[cluster][1])) <= LIMIT]
            if len(covering) == 1:
                stranded[covering[0]].append(name)
        return stranded

    def sinks(self, net):
        count = 0
        for instance, pin in self.design.nets[net].connections:
            if instance == "PIN":
                count += self.design.ports[pin].direction == "OUTPUT"
            else:
                count += self.macros[self.design.components[instance].master].pins[pin].direction == "INPUT"
        return count

    # Clock nets of design flops, by name, with those flops
    def flop_clock_nets(self):
        nets = {}
        for net in self.design.nets.values():
            if any(instance.startswith(PREFIX) for instance, _ in net.connections):
                continue
            flops = [instance for instance, pin in net.connections if pin == "CLK" and instance != "PIN"
                     and "GCLK" not in self.macros[self.design.components[instance].master].pins]
            if flops:
                nets[net.name] = flops
        return nets


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def expect_failure(name, def_file, lefs, expected):
    status, output = run_check(def_file, lefs)
    lines = output.strip().splitlines()
    missing = [text for text in expected if text not in output]
    if status != 1 or not lines or lines[-1] != "Spares: FAIL" or missing:
        print(f"FAIL: {name}: exit {status}, missing {missing}\n" + "\n".join(lines[-12:]))
        return False
    print(f"pass: {name}")
    return True


def remove_cluster(view, source, work, lefs):
    stranded = view.sole_cover()
    if not stranded:
        print("FAIL: cluster removed: every cell is covered by two clusters or more, so no removal leaves a gap")
        return False
    cluster = max(stranded, key=lambda key: (len(stranded[key]), key))
    cells = sorted(stranded[cluster])
    names = set(view.clusters[cluster])
    connections = {(instance, pin) for net in view.design.nets.values()
                   for instance, pin in net.connections if instance in names}
    damaged = work / f"cluster_{cluster}_removed.def"
    edit_def(source, damaged, names, connections)
    x, y = view.cluster_centre(cluster)
    passed = expect_failure(f"cluster {cluster} at ({x:.0f}, {y:.0f}) um removed, {len(cells)} cells stranded",
                            damaged, lefs,
                            [f"{len(cells)} cells lie farther than {LIMIT:g} um from every whole cluster", cells[0]])
    damaged.unlink(missing_ok=True)
    return passed


def remove_cell(view, source, work, lefs):
    cluster = sorted(view.clusters)[len(view.clusters) // 2]
    victim = f"{PREFIX}{cluster}_nand2_1"
    if victim not in view.design.components:
        print(f"FAIL: cell removed: {victim} is not in the layout")
        return False
    connections = {(instance, pin) for net in view.design.nets.values()
                   for instance, pin in net.connections if instance == victim}
    damaged = work / f"{victim}_removed.def"
    edit_def(source, damaged, {victim}, connections)
    passed = expect_failure(f"{victim} removed", damaged, lefs, [f"cluster {cluster} is incomplete: no nand2_1"])
    damaged.unlink(missing_ok=True)
    return passed


# A clock leaf with seven sinks gains a flop from another leaf
def overload_leaf(view, source, work, lefs):
    leaves = view.flop_clock_nets()
    full = sorted(net for net in leaves if view.sinks(net) == 7)
    if not full:
        print("FAIL: leaf overloaded: no clock leaf has seven sinks")
        return False
    leaf = full[0]
    donors = sorted(net for net in leaves if net != leaf and view.sinks(net) >= 2)
    if not donors:
        print("FAIL: leaf overloaded: no other leaf can give up a flop")
        return False
    donor = donors[0]
    flop = sorted(leaves[donor])[0]
    damaged = work / "leaf_with_eight_sinks.def"
    edits = edit_def(source, damaged, (), {(flop, "CLK")}, {leaf: [(escape(flop), "CLK")]})
    if edits != 2:
        print(f"FAIL: leaf overloaded: moving {flop}/CLK changed {edits} nets, not 2")
        passed = False
    else:
        passed = expect_failure(f"{flop}/CLK moved from {donor} to {leaf}", damaged, lefs,
                                ["clock leaf nets have more than 7 sinks", f"{leaf} (8)"])
    damaged.unlink(missing_ok=True)
    return passed


# A spare flop taken off its tie-low cell and put on a clock leaf
def clock_spare(view, source, work, lefs):
    leaves = view.flop_clock_nets()
    roomy = sorted(net for net in leaves if view.sinks(net) <= 5)
    cluster = sorted(view.clusters)[0]
    flop = f"{PREFIX}{cluster}_sdff_0"
    if not roomy or flop not in view.design.components:
        print(f"FAIL: spare on a clock leaf: no leaf with room or no {flop}")
        return False
    leaf = roomy[0]
    damaged = work / "spare_on_clock_leaf.def"
    edits = edit_def(source, damaged, (), {(flop, "CLK")}, {leaf: [(flop, "CLK")]})
    if edits != 2:
        print(f"FAIL: spare on a clock leaf: moving {flop}/CLK changed {edits} nets, not 2")
        passed = False
    else:
        passed = expect_failure(f"{flop}/CLK moved onto {leaf}", damaged, lefs,
                                [f"1 nets join spare pins to design pins: {leaf}", f"{flop}/CLK on {leaf}"])
    damaged.unlink(missing_ok=True)
    return passed


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Run the spare check on the base's DEF and damaged copies.")
    parser.add_argument("--build-dir", default="build/hepatica_bev_spares")
    parser.add_argument("--def", dest="def_file", help="DEF under test, by default the routed one of the build")
    arguments = parser.parse_args()
    build = Path(arguments.build_dir)
    source = Path(arguments.def_file) if arguments.def_file else build / "final.def"
    work = build / "spare_check_test"
    lefs = flow_lefs()
    if not source.is_file():
        print(f"FAIL: {source} is missing; build the base first")
        return 1
    work.mkdir(parents=True, exist_ok=True)

    status, output = run_check(source, lefs)
    passed = status == 0 and output.strip().splitlines()[-1:] == ["Spares: pass"]
    print(f"pass: {source.name} passes" if passed else f"FAIL: {source.name} fails the check\n{output}")
    results = [passed]

    view = View(source, lefs)
    for case in (remove_cluster, remove_cell, overload_leaf, clock_spare):
        if view.clusters:
            results.append(case(view, source, work, lefs))
        else:
            print(f"FAIL: {case.__name__.replace('_', ' ')}: {source.name} holds no spare cluster to damage")
            results.append(False)

    failed = results.count(False)
    print(f"check_spares test: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
