# ==============================================================================
# spare_def.py    DEF and LEF reader of the spare-cell scripts
# ==============================================================================

import re
from pathlib import Path

POWER_USES = ("POWER", "GROUND")


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Pin:
    __slots__ = ("name", "direction", "use", "box")

    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.box = None


class Macro:
    __slots__ = ("name", "kind", "width", "height", "origin", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.origin = (0.0, 0.0)
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    def is_core(self):
        return self.kind is not None and self.kind.split()[0] == "CORE"

    def signal_pins(self, direction):
        return [pin.name for pin in self.pins.values()
                if pin.direction == direction and pin.use not in POWER_USES]


def read_lefs(paths):
    macros = {}
    for path in paths:
        read_lef(path, macros)
    for macro in macros.values():
        if macro.kind is None or macro.width is None:
            raise ReadError(f"LEF macro {macro.name} has no CLASS or SIZE")
    return macros


def read_lef(path, macros):
    macro = None
    pin = None
    section = None
    obstruction = False
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue

        # Technology sections
        if section is not None:
            if words[0] == "END" and words[1:2] == [section]:
                section = None
            continue
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                section = words[1]
            elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                section = words[0]
            continue

        # Obstructions and pins
        if obstruction:
            obstruction = words != ["END"]
            continue
        if pin is not None:
            if words[0] == "END" and words[1:2] == [pin.name]:
                pin = None
            elif words[0] == "DIRECTION":
                pin.direction = words[1]
            elif words[0] == "USE":
                pin.use = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                add_shape(pin, words)
            continue

        # Macro header
        if words[0] == "END" and words[1:2] == [macro.name]:
            macro = None
        elif words[0] == "CLASS":
            macro.kind = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            macro.width, macro.height = float(words[1]), float(words[3])
        elif words[0] == "ORIGIN":
            macro.origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = Pin(words[1])
            macro.pins[pin.name] = pin
        elif words[0] == "OBS":
            obstruction = True
    if macro is not None:
        raise ReadError(f"{path}: macro {macro.name} has no END")


def add_shape(pin, words):
    values = words[1:]
    if values[0] == "MASK":
        values = values[2:]
    numbers = [float(value) for value in values if value not in (";", "ITERATE")]
    xs, ys = numbers[0::2], numbers[1::2]
    box = (min(xs), min(ys), max(xs), max(ys))
    if pin.box is not None:
        box = (min(pin.box[0], box[0]), min(pin.box[1], box[1]), max(pin.box[2], box[2]), max(pin.box[3], box[3]))
    pin.box = box


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = None
        self.y = None
        self.orient = None
        self.status = None


class Port:
    __slots__ = ("name", "net", "direction", "use", "x", "y")

    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.x = None
        self.y = None


class Net:
    __slots__ = ("name", "connections", "use")

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = "SIGNAL"


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.counts = {}
        self.problems = []
        self.ended = False

    def problem(self, number, text):
        if len(self.problems) < 20:
            self.problems.append(f"line {number}: {text}")
        elif len(self.problems) == 20:
            self.problems.append("further problems not listed")

    def check_counts(self):
        found = {"COMPONENTS": len(self.components), "PINS": len(self.ports), "NETS": len(self.nets)}
        for section, count in found.items():
            if section not in self.counts:
                self.problems.append(f"no {section} section")
            elif self.counts[section] != count:
                self.problems.append(f"{section} declares {self.counts[section]} entries, {count} were read")
        if self.dbu is None or self.die is None:
            self.problems.append("no UNITS or DIEAREA")
        if not self.ended:
            self.problems.append("no END DESIGN: the file is cut short")


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


# Sections that the spare scripts do not read, skipped up to their END
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS",
                    "SLOTS", "STYLES", "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY",
                      "COMPONENTMASKSHIFT"}


def read_def(path):
    design = Design()
    with open(path, errors="replace") as stream:
        lines = iter(enumerate(stream, 1))
        try:
            read_top(design, lines)
        except (IndexError, ValueError) as error:
            design.problems.append(f"reading stopped on a statement that is not understood ({error})")
    design.check_counts()
    return design


def read_top(design, lines):
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "DESIGN":
            design.name = words[1]
        elif keyword == "UNITS":
            design.dbu = int(words[3])
        elif keyword == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                design.problem(number, "DIEAREA is not a rectangle")
                continue
            design.die = tuple(numbers)
        elif keyword == "ROW":
            read_row(design, number, words)
        elif keyword == "COMPONENTS":
            design.counts[keyword] = int(words[1])
            read_statements(design, lines, keyword, read_component)
        elif keyword == "PINS":
            design.counts[keyword] = int(words[1])
            read_statements(design, lines, keyword, read_port)
        elif keyword == "NETS":
            design.counts[keyword] = int(words[1])
            read_nets(design, lines)
        elif keyword in SKIPPED_SECTIONS:
            skip_section(design, lines, keyword)
        elif keyword in SKIPPED_STATEMENTS:
            continue
        elif keyword == "END" and words[1:2] == ["DESIGN"]:
            design.ended = True
            return
        else:
            design.problem(number, f"unexpected statement {keyword}")


def read_row(design, number, words):
    try:
        design.rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                            "orient": words[5], "count": int(words[7]) * int(words[9]),
                            "step": (int(words[11]), int(words[12]))})
    except (IndexError, ValueError):
        design.problem(number, "row not understood")


def skip_section(design, lines, keyword):
    for number, line in lines:
        if line.startswith("END") and line.split()[:2] == ["END", keyword]:
            return
    design.problem(0, f"section {keyword} has no END")


def read_statements(design, lines, keyword, reader):
    statement = []
    start = 0
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if not statement:
            if words[0] == "END":
                if words[1:2] != [keyword]:
                    design.problem(number, f"unexpected END in {keyword}")
                return
            if words[0] != "-":
                design.problem(number, f"unexpected text in {keyword}: {words[0]}")
                continue
            start = number
        statement.extend(words)
        if statement[-1] == ";":
            reader(design, start, statement)
            statement = []
    design.problem(0, f"section {keyword} has no END")


COMPONENT_PLACEMENTS = ("PLACED", "FIXED", "COVER")
COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "PROPERTY", "EEQMASTER", "HALO", "ROUTEHALO",
                      "GENERATE", "FOREIGN", "MASKSHIFT", "UNPLACED"}


def read_component(design, number, words):
    if len(words) < 4:
        design.problem(number, "component not understood")
        return
    component = Component(unescape(words[1]), words[2])
    index = 3
    while index < len(words) - 1:
        word = words[index]
        if word != "+":
            index += 1
            continue
        keyword = words[index + 1]
        if keyword in COMPONENT_PLACEMENTS:
            try:
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ValueError
                component.x = int(words[index + 3])
                component.y = int(words[index + 4])
                component.orient = words[index + 6]
                component.status = keyword
            except (IndexError, ValueError):
                design.problem(number, f"placement of {component.name} not understood")
        elif keyword not in COMPONENT_KEYWORDS:
            design.problem(number, f"component {component.name} has unknown keyword {keyword}")
        index += 2
    if component.name in design.components:
        design.problem(number, f"component {component.name} is declared twice")
    design.components[component.name] = component


def read_port(design, number, words):
    port = Port(unescape(words[1]))
    index = 2
    while index < len(words) - 1:
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        if keyword == "NET":
            port.net = unescape(words[index + 2])
        elif keyword == "DIRECTION":
            port.direction = words[index + 2]
        elif keyword == "USE":
            port.use = words[index + 2]
        elif keyword in COMPONENT_PLACEMENTS and port.x is None:
            try:
                port.x = int(words[index + 3])
                port.y = int(words[index + 4])
            except (IndexError, ValueError):
                design.problem(number, f"placement of port {port.name} not understood")
        index += 2
    if port.use not in POWER_USES and (port.net is None or port.direction is None):
        design.problem(number, f"port {port.name} has no net or direction")
    design.ports[port.name] = port


# The routed DEF holds about two million lines of wires, so lines that
# continue a wiring statement are passed over with a test of their ending.
NET_KEYWORDS = {"SHIELDNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL",
                "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "USE"}
NET_WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_nets(design, lines):
    net = None
    header = False
    wiring = False
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        first = text[0]

        # Wires
        if wiring and first != "-" and (first == "N" or first == "(" or text.startswith("+ ROUTED")
                                         or text.startswith("+ FIXED") or text.startswith("+ COVER")):
            if text[-1] == ";":
                net = None
                wiring = False
            continue

        # Net statements
        if first == "-":
            if net is not None:
                design.problem(number, f"net {net.name} has no closing semicolon")
            words = text.split()
            net = Net(unescape(words[1]))
            if net.name in design.nets:
                design.problem(number, f"net {net.name} is declared twice")
            design.nets[net.name] = net
            header = True
            wiring = False
            words = words[2:]
        elif net is None:
            if text.startswith("END"):
                if text.split()[:2] != ["END", "NETS"]:
                    design.problem(number, "unexpected END in NETS")
                return
            design.problem(number, f"unexpected text in NETS: {text[:40]}")
            continue
        else:
            words = text.split()

        index = 0
        while index < len(words):
            word = words[index]
            if word == "(" and header:
                end = words.index(")", index) if ")" in words[index:] else -1
                if end < 0 or end - index not in (3, 5):
                    design.problem(number, f"connection of net {net.name} not understood")
                    index += 3
                    continue
                instance, pin = unescape(words[index + 1]), unescape(words[index + 2])
                if instance == "*" or pin == "*":
                    design.problem(number, f"net {net.name} has a wildcard connection")
                net.connections.append((instance, pin))
                index = end + 1
            elif word == "+":
                header = False
                keyword = words[index + 1] if index + 1 < len(words) else ""
                if keyword == "USE":
                    net.use = words[index + 2]
                    index += 3
                elif keyword in NET_WIRING:
                    wiring = True
                    break
                elif keyword in NET_KEYWORDS:
                    index += 3
                else:
                    design.problem(number, f"net {net.name} has unsupported keyword {keyword}")
                    break
            elif word == ";":
                net = None
                wiring = False
                break
            elif word == "MUSTJOIN" or word == "SUBNET" or word == "VPIN":
                design.problem(number, f"net {net.name} has unsupported keyword {word}")
                break
            else:
                index += 1
        else:
            continue
        if wiring and words[-1] == ";":
            net = None
            wiring = False
    design.problem(0, "section NETS has no END")
