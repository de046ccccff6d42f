#!/usr/bin/env python3
# ==============================================================================
# check_floorplan_test.py    Two-lane floorplan check on good and damaged layouts
# ==============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

BUILD = Path(os.environ.get("BUILD_DIR", "build/hepatica_bev_l2"))
PLACED = BUILD / "3_3_detailed.def"
WORK = BUILD / "check_test"

REMAP = r"u_bev\.u_remap\.g_macro\\\[{}\\\]\.u_sram\.u_macro"
GRID = r"u_bev\.u_evidence\.g_grid\\\[{}\\\]\.u_grid\.u_macro"
WEIGHTS = r"u_bev\.u_weights\.g_macro\\\[{}\\\]\.u_sram\.u_macro"
PARTIAL = r"u_bev\.u_evidence\.u_partial\.u_macro"


def flow_lefs():
    names = ["TECH_LEF", "SC_LEF", "MACRO_LEFS"]
    missing = [name for name in names if not os.environ.get(name)]
    if missing:
        raise SystemExit(f"FAIL: {', '.join(missing)} not set; run this through make l2-test-check")
    return " ".join(os.environ[name] for name in names).split()


def run_check(def_file, config="flow/config.mk"):
    result = subprocess.run([sys.executable, "flow/check_floorplan.py", str(def_file), "--config", str(config),
                             "--lef"] + flow_lefs(), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# ------------------------------------------------------------------------------
# Damage
# ------------------------------------------------------------------------------

def macro_place(text, instance):
    found = re.search(rf"- {instance} RM_\S+ \+ FIXED \( (\d+) (\d+) \) (\w+) ;", text)
    if found is None:
        raise SystemExit(f"FAIL: no fixed macro in {PLACED} matches {instance}")
    return int(found.group(1)), int(found.group(2)), found.group(3)


def move_macro(text, instance, dx, dy):
    x, y, _ = macro_place(text, instance)
    pattern = rf"(- {instance} RM_\S+ \+ FIXED \( )\d+ \d+( \))"
    return re.subn(pattern, rf"\g<1>{x + dx} {y + dy}\g<2>", text, count=1)


def move_pin(text, port, x, y):
    pattern = rf"(- {re.escape(port)} \+ NET {re.escape(port)} .*?\+ FIXED \( )\d+ \d+( \))"
    return re.subn(pattern, rf"\g<1>{x} {y}\g<2>", text, count=1, flags=re.S)


def turn_remap_macro(text):
    pattern = rf"(- {REMAP.format(0)} RM_\S+ \+ FIXED \( \d+ \d+ \)) N ;"
    return re.subn(pattern, r"\1 W ;", text, count=1)


def unmirror_shelf(text):
    pattern = rf"(- {REMAP.format(2)} RM_\S+ \+ FIXED \( \d+ \d+ \)) FS ;"
    return re.subn(pattern, r"\1 N ;", text, count=1)


# Ten sites east, off the west edge
def shift_shelf_east(text):
    return move_macro(text, REMAP.format(2), 4800, 0)


# Five rows up, into the channel under the north row
def raise_shelf(text):
    return move_macro(text, REMAP.format(2), 0, 18900)


# One row down, beyond the channel and its row of rounding
def lower_shelf(text):
    return move_macro(text, REMAP.format(2), 0, -3780)


def raise_grid(text):
    return move_macro(text, GRID.format(0), 0, 18900)


def move_return_pin(text):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    return move_pin(text, "fe_ret_valid", int(die.group(1)) // 2, int(die.group(2)))


# Into the channel between the shelf and the north row
def request_pin_over_shelf(text):
    _, north_bottom, _ = macro_place(text, REMAP.format(0))
    return move_pin(text, "fe_req_valid", 0, north_bottom - 75000)


# Inside the halos of the weights row and of the shelf, 10 um from the macros
def return_pin_by_weights(text):
    _, weights_y, _ = macro_place(text, WEIGHTS.format(0))
    return move_pin(text, "fe_ret_data[479]", 0, weights_y + 136970 + 10000)


def request_pin_by_shelf(text):
    _, shelf_y, _ = macro_place(text, REMAP.format(2))
    return move_pin(text, "fe_req_valid", 0, shelf_y - 10000)


def squeeze_channel(text):
    _, grid_y, _ = macro_place(text, GRID.format(3))
    _, partial_y, _ = macro_place(text, PARTIAL)
    return move_macro(text, PARTIAL, 0, grid_y - 118780 - 30000 - partial_y)


def widen_die(text):
    return re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                   lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 4800} {match.group(2)} )", text, count=1)


def cut_chain(text):
    return re.subn(r" \( [^ ()]+ SCD \)", "", text, count=1)


# ------------------------------------------------------------------------------
# Settings damage
# ------------------------------------------------------------------------------

def raise_routing_layer(config):
    return re.subn(r"(export MAX_ROUTING_LAYER\s*=\s*)\S+", r"\1TopMetal1", config, count=1)


def four_lanes(config):
    return re.subn(r"(export LANES\s*=\s*)\S+", r"\g<1>4", config, count=1)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def main():
    if not PLACED.is_file():
        print(f"FAIL: {PLACED} is missing; run make l2-place first")
        return 1
    WORK.mkdir(parents=True, exist_ok=True)
    text = PLACED.read_text()
    failures = 0

    status, output = run_check(PLACED)
    if status != 0:
        print("FAIL: the placed layout fails the check\n" + output)
        failures += 1
    else:
        print("pass: placed layout")

    # Expected reports are regular expressions, so that a distance matches any figure
    shelf = re.escape("shelf macro u_bev.u_remap.g_macro[2].u_sram.u_macro")
    between = "is not between the weights row and the remap shelf"
    cases = [
        ("macro turned R90", turn_remap_macro, "is turned R90"),
        ("shelf macro turned R0", unmirror_shelf, rf"{shelf} must be MX"),
        ("shelf macro 4.8 um off the west edge", shift_shelf_east, rf"{shelf} is not against the west edge"),
        ("shelf macro 18.9 um closer to the north row", raise_shelf, rf"{shelf} is [\d.]+ um below the north row, not"),
        ("shelf macro one row lower", lower_shelf, rf"{shelf} is [\d.]+ um below the north row, not"),
        ("evidence column 18.9 um closer to the north row", raise_grid, r"east column top [\d.]+ um is [\d.]+ um below the north row"),
        ("return pin on the north edge", move_return_pin, "pin fe_ret_valid is on the north edge"),
        ("request pin above the shelf", request_pin_over_shelf, f"pin fe_req_valid {between}"),
        ("request pin in the halo of the shelf", request_pin_by_shelf, f"pin fe_req_valid {between}"),
        ("return pin in the halo of the weights row", return_pin_by_weights, re.escape(f"pin fe_ret_data[479] {between}")),
        ("channel of 30 um under the grid", squeeze_channel, re.escape("channel under u_bev.u_evidence.g_grid[3].u_grid.u_macro")),
        ("scan chain cut", cut_chain, "scan flops are in no chain"),
        ("die 4.8 um wider than the fixed outline", widen_die, "is not the fixed outline"),
    ]
    for name, damage, expected in cases:
        damaged, count = damage(text)
        if count != 1:
            print(f"FAIL: {name}: the damage found nothing to change")
            failures += 1
            continue
        path = WORK / (re.sub(r"\W+", "_", name) + ".def")
        path.write_text(damaged)
        status, output = run_check(path)
        if status == 0 or not re.search(expected, output):
            print(f"FAIL: {name}: the check did not report '{expected}'\n{output}")
            failures += 1
        else:
            print(f"pass: {name} is caught")
            path.unlink()

    config_cases = [
        ("routing layer above Metal5", raise_routing_layer, "above Metal5"),
        ("four lanes in the settings", four_lanes, "WEIGHTS_MACROS matches 2 macros, not 3"),
    ]
    base = Path("flow/config.mk").read_text()
    for name, damage, expected in config_cases:
        config, count = damage(base)
        path = WORK / ("config_" + re.sub(r"\W+", "_", name) + ".mk")
        path.write_text(config)
        status, output = run_check(PLACED, path)
        if count != 1 or status == 0 or expected not in output:
            print(f"FAIL: {name}: the check did not report '{expected}'\n{output}")
            failures += 1
        else:
            print(f"pass: {name} is caught")
            path.unlink()

    print(f"check_floorplan test: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
