#!/usr/bin/env python3
# ==============================================================================
# check_lef_pins.py    Outline, pins and pin shapes of two abstract LEF views
# ==============================================================================
"""Compare the outline and the pins of two abstract views of one block.

A chip takes either view set without changing its floorplan only where both
views have the same size, the same pins with the same direction and use, and
the same port shapes on the same layers. Antenna figures and obstructions
follow the routing inside the block and are not compared.

Exit 0 when the outline and every pin are equal, 1 when they differ, 2 when a
file cannot be read or holds no macro or no pin.
"""

import argparse
import re
import sys


class LefError(Exception):
    pass


def read_view(path):
    """Return (macro name, size, {pin: (direction, use, shapes)})."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error}")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO" and macro is None:
            macro = words[1]
        elif words[0] == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{path}:{number}: unread SIZE line: {raw}")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                raise LefError(f"{path}:{number}: pin {pin} given twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            layer = None
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise LefError(f"{path}:{number}: unread RECT line: {raw}")
            pins[pin]["shapes"].append((layer, tuple(round(float(value), 4) for value in words[1:])))
    if macro is None or size is None:
        raise LefError(f"{path}: no MACRO with a SIZE")
    if not pins:
        raise LefError(f"{path}: no PIN")
    for name, pin_data in pins.items():
        if not pin_data["shapes"]:
            raise LefError(f"{path}: pin {name} has no port shape")
        pin_data["shapes"].sort()
    return macro, size, pins


def compare(reference, candidate):
    """Return the list of differences between two views."""
    ref_macro, ref_size, ref_pins = reference
    new_macro, new_size, new_pins = candidate
    faults = []
    if ref_macro != new_macro:
        faults.append(f"macro {new_macro}, not {ref_macro}")
    if ref_size != new_size:
        faults.append(f"size {new_size[0]} x {new_size[1]}, not {ref_size[0]} x {ref_size[1]}")
    for name in sorted(set(ref_pins) - set(new_pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        faults.append(f"pin {name} added")
    for name in sorted(set(ref_pins) & set(new_pins)):
        for key in ("direction", "use", "shapes"):
            if ref_pins[name][key] != new_pins[name][key]:
                faults.append(f"pin {name}: {key} {new_pins[name][key]}, not {ref_pins[name][key]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="the view whose outline and pins bind")
    parser.add_argument("candidate", help="the view that must match it")
    args = parser.parse_args()
    try:
        reference = read_view(args.reference)
        candidate = read_view(args.candidate)
    except LefError as error:
        print(f"LEF pins: cannot compare: {error}")
        return 2
    faults = compare(reference, candidate)
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    size = reference[1]
    if faults:
        print(f"LEF pins: FAIL ({len(faults)} differences from {args.reference})")
        return 1
    print(f"LEF pins: pass (outline {size[0]} x {size[1]} um and {len(reference[2])} pins equal those of "
          f"{args.reference})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
