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
DAMAGED = ["route-unrouted", "route-supply", "route-drc"]

# Extraction refuses a layout with opens and shorts, so timing cannot be
# judged on it and must fail too.
UNTIMED = ["route-setup-slow", "route-setup-fast", "route-hold-slow", "route-hold-fast"]


def run_check(pending):
    command = os.environ.get("CHECK_ROUTE_RUN")
    if not command:
        raise SystemExit("FAIL: CHECK_ROUTE_RUN not set; run this through make test-check-route")
    env = dict(os.environ, CHECK_INPUT=str(BROKEN), CHECK_REPORTS=str(WORK), CHECK_PENDING=str(pending))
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

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"check_route test: pass ({', '.join(DAMAGED)} caught and released by pending)")


if __name__ == "__main__":
    main()
