#!/usr/bin/env python3
# ==============================================================================
# merge_copies.py    Register copies folded back onto their originals
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import NAME, KEYWORDS, net_name, read_liberty, single_input  # noqa: E402

COPY = re.compile(r"^(.+)_copy(\d+)$")

# Gates that a copy's input may pass before it meets its original's source
GATE_DEPTH = 4

# Leaf nets over which two cones are compared, at most
LEAF_LIMIT = 12

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01](?!\w)|[!'*&^+|()])\s*")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_instances(text):
    """Instances in file order, each with its span and its pins as written."""
    instances = []
    pattern = r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\);[ \t]*\n?"
    for match in re.finditer(pattern, text, re.M | re.S):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((net_name(name), master, pins, match.start(), match.end()))
    return instances


def read_assigns(text):
    assigns = {}
    pattern = r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r"|1'b[01])\s*;"
    for match in re.finditer(pattern, text, re.M):
        assigns[net_name(match.group(1))] = net_name(match.group(2))
    return assigns


def written(name):
    """A net or instance name as Verilog text."""
    if re.match(r"[A-Za-z_][\w$]*(?:\[\d+\])?$", name):
        return name
    return "\\" + name.lstrip("\\") + " "


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

class ConeError(Exception):
    pass


def parse_function(text, inputs):
    """A Liberty function as nested tuples over the given input pins. Operators
    bind in the order !, *, ^, +, and & and | stand for * and +."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise ConeError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    if not tokens:
        raise ConeError("empty function")
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def binary(kind, operators, operand):
        tree = operand()
        while peek() in operators:
            take()
            tree = (kind, tree, operand())
        return tree

    def either():
        return binary("or", ("+", "|"), exclusive)

    def exclusive():
        return binary("xor", ("^",), both)

    def both():
        return binary("and", ("*", "&"), unary)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        tree = primary()
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            tree = either()
            if peek() != ")":
                raise ConeError(f"unbalanced parentheses in {text!r}")
            take()
            return tree
        if token in ("0", "1"):
            return ("constant", int(token))
        if token in inputs:
            return ("net", token)
        raise ConeError(f"unexpected {token!r} in function {text!r}")

    tree = either()
    if peek() is not None:
        raise ConeError(f"unexpected {peek()!r} in function {text!r}")
    return tree


def substitute(tree, nets):
    if tree[0] == "net":
        return nets[tree[1]]
    if tree[0] == "constant":
        return tree
    return (tree[0],) + tuple(substitute(branch, nets) for branch in tree[1:])


def evaluate(tree, values, mask):
    """A function over every row of a truth table at once, one bit a row."""
    kind = tree[0]
    if kind == "net":
        return values[tree[1]]
    if kind == "constant":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    first = evaluate(tree[1], values, mask)
    second = evaluate(tree[2], values, mask)
    if kind == "and":
        return first & second
    if kind == "xor":
        return first ^ second
    return first | second


def leaves(tree, found):
    if tree[0] == "net":
        found.add(tree[1])
    for branch in tree[1:]:
        if isinstance(branch, tuple):
            leaves(branch, found)
    return found


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

class Sources:
    """The net behind a net through assigns, buffers, inverters and register
    copies, and whether the way there inverts or passes a copy."""

    def __init__(self, instances, assigns, cells):
        self.assigns = assigns
        self.cells = cells
        self.functions = {}
        self.drivers = {}
        self.instances = {}
        for name, master, pins, _, _ in instances:
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if cells.get(master, {}).get(pin, {}).get("direction") == "output":
                    self.drivers[net_name(net)] = (name, master, pin)

    def original_output(self, name, pin):
        """The net on the same output of the original of a copy, or None."""
        match = COPY.match(name)
        if match is None or match.group(1) not in self.instances:
            return None
        return self.instances[match.group(1)][1].get(pin)

    def source(self, net):
        net = net_name(net)
        inverted = False
        through_copy = False
        for _ in range(len(self.drivers) + len(self.assigns) + 1):
            if net in self.assigns:
                net = self.assigns[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return (net, inverted), through_copy
            name, master, pin = driver
            original = self.original_output(name, pin)
            if original is not None:
                net = net_name(original)
                through_copy = True
                continue
            repeater = single_input(self.cells, master)
            if repeater is None:
                return (net, inverted), through_copy
            net = net_name(self.instances[name][1].get(repeater[0], ""))
            inverted ^= repeater[1]
        raise ValueError(f"net {net} lies on a loop of buffers")

    def equal(self, first, second, depth=GATE_DEPTH):
        """Whether two nets carry the same function: the same source with the
        same polarity, or outputs of the same pin of two combinational gates of
        one kind (drive strength aside) whose inputs are equal in turn, to a
        depth of gates. Timing repair clones a gate in front of a register copy,
        so a copy's input can come from such a twin, and it also rebuilds such
        gates from other cells, so failing that the cones behind both nets are
        compared as Boolean functions of their leaf nets. The second value
        tells whether either way passed a register copy."""
        same, through = self.twins(first, second, depth)
        if same:
            return True, through
        same, cone_through = self.same_function(first, second, depth)
        return same, through or cone_through

    def twins(self, first, second, depth):
        (first_root, first_inverted), first_through = self.source(first)
        (second_root, second_inverted), second_through = self.source(second)
        through = first_through or second_through
        if (first_root, first_inverted) == (second_root, second_inverted):
            return True, through
        if first_inverted != second_inverted or depth == 0:
            return False, through
        first_driver = self.drivers.get(first_root)
        second_driver = self.drivers.get(second_root)
        if first_driver is None or second_driver is None:
            return False, through
        first_name, first_master, first_pin = first_driver
        second_name, second_master, second_pin = second_driver
        if first_pin != second_pin or not same_kind(self.cells, first_master, second_master):
            return False, through
        library = self.cells.get(first_master, {})
        function = library.get(first_pin, {}).get("function", "")
        if not function or any(pin.get("function") in ("IQ", "IQN") for pin in library.values()):
            return False, through
        first_pins = self.instances[first_name][1]
        second_pins = self.instances[second_name][1]
        for pin, info in sorted(library.items()):
            if info.get("direction") != "input":
                continue
            same, pin_through = self.equal(first_pins.get(pin, ""), second_pins.get(pin, ""), depth - 1)
            through |= pin_through
            if not same:
                return False, through
        return True, through

    def gate_function(self, master, pin):
        """The function of a combinational output over its input pins, or None
        where the net it drives ends a cone."""
        key = (master, pin)
        if key not in self.functions:
            library = self.cells.get(master, {})
            inputs = {name for name, info in library.items() if info.get("direction") == "input"}
            text = library.get(pin, {}).get("function", "")
            sequential = any(info.get("function") in ("IQ", "IQN") for info in library.values())
            if sequential or not text or not inputs:
                self.functions[key] = None
            else:
                tree = parse_function(text, inputs)
                # A three-state driver's function leaves out its enable, so
                # its output is taken as it stands.
                self.functions[key] = tree if leaves(tree, set()) == inputs else None
        return self.functions[key]

    def cone(self, net, depth):
        """The function behind a net over its leaf nets, down to a depth of
        gates, and whether the way passed a register copy."""
        (root, inverted), through = self.source(net)
        tree = ("net", root)
        driver = self.drivers.get(root)
        if depth > 0 and driver is not None:
            name, master, pin = driver
            function = self.gate_function(master, pin)
            if function is not None:
                nets = {}
                for input_pin in leaves(function, set()):
                    input_net = self.instances[name][1].get(input_pin, "")
                    if not input_net:
                        raise ConeError(f"{name} leaves input {input_pin} open")
                    nets[input_pin], input_through = self.cone(input_net, depth - 1)
                    through |= input_through
                tree = substitute(function, nets)
        if inverted:
            tree = ("not", tree)
        return tree, through

    def same_function(self, first, second, depth):
        """Whether two cones compute the same function over every assignment
        of their leaf nets. A cone beyond the leaf limit, or one with an open
        input or a function that cannot be read, is never the same."""
        try:
            first_tree, first_through = self.cone(first, depth)
            second_tree, second_through = self.cone(second, depth)
        except ConeError:
            return False, False
        through = first_through or second_through
        names = sorted(leaves(first_tree, set()) | leaves(second_tree, set()))
        if len(names) > LEAF_LIMIT:
            return False, through

        # Truth table columns
        rows = 1 << len(names)
        mask = (1 << rows) - 1
        values = {}
        for index, name in enumerate(names):
            span = 1 << index
            block = ((1 << span) - 1) << span
            column = 0
            for start in range(0, rows, 2 * span):
                column |= block << start
            values[name] = column

        same = evaluate(first_tree, values, mask) == evaluate(second_tree, values, mask)
        return same, through

    def constant(self, net):
        """Whether a net is tied, directly or through buffers."""
        (root, _), _ = self.source(net)
        if re.match(r"1'b[01]$", root):
            return True
        driver = self.drivers.get(root)
        if driver is None:
            return False
        name, master, pin = driver
        return self.cells.get(master, {}).get(pin, {}).get("function") in ("0", "1")


def same_kind(cells, first, second):
    """Cells that differ at most in drive strength."""
    if first == second:
        return True
    return (re.sub(r"_\d+$", "", first) == re.sub(r"_\d+$", "", second)
            and cells.get(first) == cells.get(second))


# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------

def merge(text, cells, buffer_cell, buffer_input, buffer_output,
          scan_enable="scan_en", scan_enable_pin="SCE", scan_data_pin="SCD"):
    """The netlist with each copy replaced by a buffer from its original, the
    numbers of copies, of originals and of copies without a reset, and the
    errors found."""
    instances = read_instances(text)
    sources = Sources(instances, read_assigns(text), cells)
    by_name = {name: (master, pins) for name, master, pins, _, _ in instances}
    errors = []
    edits = []
    originals = set()
    unreset_copies = 0

    for name, master, pins, start, end in instances:
        match = COPY.match(name)
        if match is None:
            continue
        original = match.group(1)
        if original not in by_name:
            errors.append(f"{name}: no register {original}")
            continue
        original_master, original_pins = by_name[original]
        if not same_kind(cells, master, original_master):
            errors.append(f"{name} is a {master}, its original a {original_master}")
            continue
        library = cells.get(master)
        if library is None:
            errors.append(f"{name}: no Liberty model of {master}")
            continue
        if not any(pin.get("function") in ("IQ", "IQN") for pin in library.values()):
            errors.append(f"{name} ({master}) is not a register")
            continue

        # Every input must come from the same source with the same polarity,
        # through buffers, inverters and other copies only, from twin gates
        # whose inputs do, or from gates of the same function over the same
        # leaf nets (Sources.equal), so the copy loads what the original
        # loads at every edge. A source behind another copy
        # is the same only once that copy holds its original's state, which a
        # shared reset ensures, so a copy without a reset may not use one. The
        # scan data input, which the chains link anywhere, is left out while
        # its enable comes from the scan enable port, which the proof holds low.
        different = []
        through_copies = False
        scan_held = sources.source(pins.get(scan_enable_pin, ""))[0] == (scan_enable, False)
        for pin, info in sorted(library.items()):
            if info.get("direction") != "input" or (pin == scan_data_pin and scan_held):
                continue
            copy_source, _ = sources.source(pins.get(pin, ""))
            original_source, _ = sources.source(original_pins.get(pin, ""))
            same, through = sources.equal(pins.get(pin, ""), original_pins.get(pin, ""))
            through_copies |= through
            if not same:
                different.append(f"{pin} from {copy_source[0]}{' inverted' if copy_source[1] else ''}"
                                 f" against {original_source[0]}"
                                 f"{' inverted' if original_source[1] else ''}")
        if different:
            errors.append(f"{name} differs from {original}: " + "; ".join(different))
            continue
        resets = [pin for pin in library if re.match(r"(RESET|SET|CLEAR)", pin)]
        unreset = all(sources.constant(pins.get(pin, "")) for pin in resets)
        if unreset and through_copies:
            errors.append(f"{name} has no reset and takes an input from another copy")
            continue
        unreset_copies += unreset

        lines = []
        for pin, info in sorted(library.items()):
            if info.get("direction") != "output" or not pins.get(pin):
                continue
            if not original_pins.get(pin):
                errors.append(f"{name}: output {pin} is used, but not on {original}")
                continue
            lines.append(f" {buffer_cell} {written(name + '_' + pin + '_merged')} "
                         f"(.{buffer_input}({written(net_name(original_pins[pin]))}), "
                         f".{buffer_output}({written(net_name(pins[pin]))}));\n")
        edits.append((start, end, "".join(lines)))
        originals.add(original)

    merged = []
    position = 0
    for start, end, replacement in edits:
        merged.append(text[position:start])
        merged.append(replacement)
        position = end
    merged.append(text[position:])
    return "".join(merged), len(edits), len(originals), unreset_copies, errors


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Replace each register copy of a flat netlist by a buffer from its original.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--buffer", default="sg13g2_buf_1")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port, held low")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    repeater = single_input(cells, args.buffer)
    if repeater is None or repeater[1]:
        sys.exit(f"{args.buffer} is not a buffer in the Liberty files given")
    buffer_output = next(pin for pin, info in cells[args.buffer].items()
                         if info.get("direction") == "output")

    text = open(args.netlist).read()
    merged, copies, originals, unreset, errors = merge(text, cells, args.buffer, repeater[0], buffer_output,
                                                   scan_enable=args.scan_enable)
    for error in errors[:20]:
        print(f"ERROR: {error}")
    if errors:
        sys.exit(f"{len(errors)} register copies cannot be merged; the netlist is not written")

    with open(args.output, "w") as output:
        output.write(merged)
    print(f"Merged {copies} copies of {originals} registers ({unreset} copies without a reset)")


if __name__ == "__main__":
    main()
