#!/usr/bin/env python3
# ==============================================================================
# check_route_test.py    Route checks on a damaged layout
# ==============================================================================

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

BUILD = Path(os.environ.get("BUILD_DIR", "build/hepatica_bev"))
WORK = BUILD / "check_test"
BROKEN = WORK / "route_broken.odb"
ROUTED = BUILD / "final.odb"
DAMAGED = ["route-unrouted", "route-supply", "route-drc"]

# Extraction refuses a layout with opens and shorts, so timing cannot be
# judged on it and must fail too.
UNTIMED = ["route-setup-slow", "route-setup-fast", "route-hold-slow", "route-hold-fast"]


# The fabric side's level synchronizer of the core reset is the one data pin
# that an asynchronous input reaches. Without the maximum delay from that
# input it is unconstrained, and the check must say so.
SYNC_PIN = "u_core_reset_level_sync.sync_stage1_reg"
UNBOUND = "unset_path_exceptions -setup -from [get_ports core_rst_n]\n"


def run_check(pending, layout=BROKEN, change=None):
    command = os.environ.get("CHECK_ROUTE_RUN")
    if not command:
        raise SystemExit("FAIL: CHECK_ROUTE_RUN not set; run this through make test-check-route")
    env = dict(os.environ, CHECK_INPUT=str(layout), CHECK_REPORTS=str(WORK), CHECK_PENDING=str(pending))
    if change:
        env["CHECK_SDC_CHANGE"] = str(change)
    result = subprocess.run(shlex.split(command), capture_output=True, text=True, env=env)
    return result.returncode, result.stdout + result.stderr


def states(output):
    return dict(re.findall(r"^(route-[a-z-]+)\s+(pass|pending|FAIL)\b", output, flags=re.M))


def main():
    if not BROKEN.exists():
        raise SystemExit(f"FAIL: {BROKEN} is missing; make test-check-route writes it first")
    failures = []

    # Damage with nothing pending: the check must fail on each fault.
    empty = WORK / "pending_empty"
    empty.write_text("")
    code, output = run_check(empty)
    found = states(output)
    if code == 0:
        failures.append("the check passed a layout with an unrouted net, a loose supply pin and a short")
    for key in DAMAGED + UNTIMED:
        if found.get(key) != "FAIL":
            failures.append(f"{key} is {found.get(key, 'missing')}, not FAIL")
    if found.get("route-unconstrained") != "pass":
        failures.append("route-unconstrained did not pass on a layout whose constraints are whole")
    if "Route checks: FAIL" not in output:
        failures.append("no FAIL verdict")

    # The same faults listed as pending: the check must pass and say so.
    listed = WORK / "pending_listed"
    listed.write_text("".join(f"{key}  damaged on purpose by the test\n" for key in DAMAGED + UNTIMED))
    code, output = run_check(listed)
    found = states(output)
    if code != 0:
        failures.append("the check failed although every fault is pending")
    for key in DAMAGED + UNTIMED:
        if found.get(key) != "pending":
            failures.append(f"{key} is {found.get(key, 'missing')} with the key pending")

    # The routed layout with the bound of the asynchronous input taken away:
    # the synchronizer's data pin must fail as unconstrained.
    change = WORK / "unbound.tcl"
    change.write_text(UNBOUND)
    code, output = run_check(empty, layout=ROUTED, change=change)
    found = states(output)
    if code == 0 or found.get("route-unconstrained") != "FAIL":
        failures.append("route-unconstrained passed with the maximum delay from core_rst_n taken away")
    if not re.search(rf"^Unconstrained: \S*{re.escape(SYNC_PIN)}", output, flags=re.M):
        failures.append(f"the unconstrained endpoints do not name {SYNC_PIN}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"check_route test: pass ({', '.join(DAMAGED)} caught and released by pending, "
          f"the unbound synchronizer pin caught)")


if __name__ == "__main__":
    main()
