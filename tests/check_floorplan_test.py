#!/usr/bin/env python3
# ==============================================================================
# check_floorplan_test.py    Floorplan check on good and damaged layouts
# ==============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

BUILD = Path(os.environ.get("BUILD_DIR", "build/hepatica_bev"))
PLACED = BUILD / "3_3_detailed.def"
WORK = BUILD / "check_test"


def flow_lefs():
    names = ["TECH_LEF", "SC_LEF", "MACRO_LEFS"]
    missing = [name for name in names if not os.environ.get(name)]
    if missing:
        raise SystemExit(f"FAIL: {', '.join(missing)} not set; run this through make test-check")
    return " ".join(os.environ[name] for name in names).split()


def run_check(def_file, config="flow/config.mk"):
    result = subprocess.run([sys.executable, "flow/check_floorplan.py", str(def_file), "--config", str(config),
                             "--lef"] + flow_lefs(), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# ------------------------------------------------------------------------------
# Damage
# ------------------------------------------------------------------------------

def turn_remap_macro(text):
    pattern = r"(- u_remap\.g_macro\\\[0\\\]\.u_sram\.u_macro RM_\S+ \+ FIXED \( \d+ \d+ \)) N ;"
    return re.subn(pattern, r"\1 W ;", text, count=1)


def move_return_pin(text):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    pattern = r"(- fe_ret_valid \+ NET fe_ret_valid .*?\+ FIXED \( )\d+ \d+( \))"
    return re.subn(pattern, rf"\g<1>{int(die.group(1)) // 2} {die.group(2)}\g<2>", text, count=1, flags=re.S)


def squeeze_channel(text):
    grid = re.search(r"- u_evidence\.g_grid\\\[3\\\]\.u_grid\.u_macro RM_\S+ \+ FIXED \( (\d+) (\d+) \)", text)
    new_y = int(grid.group(2)) - 118780 - 30000
    pattern = r"(- u_evidence\.u_partial\.u_macro RM_\S+ \+ FIXED \( \d+ )\d+( \))"
    return re.subn(pattern, rf"\g<1>{new_y}\g<2>", text, count=1)


def widen_die(text):
    return re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                   lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 4800} {match.group(2)} )", text, count=1)


def cut_chain(text):
    return re.subn(r" \( [^ ()]+ SCD \)", "", text, count=1)


def raise_routing_layer(config):
    return re.subn(r"(export MAX_ROUTING_LAYER\s*=\s*)\S+", r"\1TopMetal1", config, count=1)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def main():
    if not PLACED.is_file():
        print(f"FAIL: {PLACED} is missing; run make place first")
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

    cases = [
        ("macro turned R90", turn_remap_macro, "is turned R90"),
        ("return pin on the north edge", move_return_pin, "pin fe_ret_valid is on the north edge"),
        ("channel of 30 um under the grid", squeeze_channel, "channel under u_evidence.g_grid[3].u_grid.u_macro"),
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
        if status == 0 or expected not in output:
            print(f"FAIL: {name}: the check did not report '{expected}'\n{output}")
            failures += 1
        else:
            print(f"pass: {name} is caught")
            path.unlink()

    config, count = raise_routing_layer(Path("flow/config.mk").read_text())
    path = WORK / "config_top_metal.mk"
    path.write_text(config)
    status, output = run_check(PLACED, path)
    if count != 1 or status == 0 or "above Metal5" not in output:
        print(f"FAIL: routing layer above Metal5: not reported\n{output}")
        failures += 1
    else:
        print("pass: routing layer above Metal5 is caught")

    print(f"check_floorplan test: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
