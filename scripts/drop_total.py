#!/usr/bin/env python3
"""Total static drop of the top and its partition."""

import argparse
import json
import re
import sys

PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")


class CheckError(Exception):
    pass


def load(path):
    try:
        with open(path) as report:
            return json.load(report)
    except OSError as error:
        raise CheckError(f"{path} cannot be read: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")


def level_drop(path, rails):
    """Each rail's drop and the power it was computed at, from one sign-off report"""
    report = load(path)
    name = report.get("name", path)
    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise CheckError(f"{path} has no checks")
    ir = checks.get("ir")
    if not isinstance(ir, dict):
        raise CheckError(f"{path} has no ir section: the sign-off run left the drop analysis out")
    # An open check is a failing one that signoff/pending lists; its items
    # still carry the drop.
    if ir.get("status") not in ("pass", "fail", "open"):
        raise CheckError(f"{path}: the ir check ended as {ir.get('status')}, so it gives no drop")

    # Take each rail's drop from its item
    drops = {}
    for item in ir.get("items", []):
        item_name = str(item.get("name", ""))
        rail = next((rail for rail in rails if re.search(rf"(^|/){re.escape(rail)}($|/)", item_name)), None)
        if rail is None:
            continue
        match = PERCENT.search(str(item.get("text", "")))
        if not match:
            raise CheckError(f"{path}: ir item {item_name} has no drop in per cent: {item.get('text')!r}")
        if rail in drops:
            raise CheckError(f"{path}: rail {rail} has two ir items")
        drops[rail] = float(match.group(1))
    missing = [rail for rail in rails if rail not in drops]
    if missing:
        raise CheckError(f"{path}: no ir item for {', '.join(missing)}")

    # Take the power that fed the analysis
    figures = dict(report.get("figures", {}))
    figures.update(checks.get("power", {}).get("figures", {}))
    if "power_mw" not in figures:
        raise CheckError(f"{path} has no power_mw figure, so the drop's power is unknown")
    # signoff writes a figure as a number or as a record with its value
    power = figures["power_mw"]
    if isinstance(power, dict):
        if "value" not in power:
            raise CheckError(f"{path}: the power_mw figure has no value")
        power = power["value"]
    return name, drops, float(power)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--rails", default="VDD VSS")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()
    rails = arguments.rails.split()

    try:
        levels = [level_drop(arguments.top, rails), level_drop(arguments.partition, rails)]
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # Add the levels' drops and scale them
    # The drop is linear in the current, and each level's run computed it at
    # its full-load workload power with every SRAM at its active figure, so
    # the drop at 1.25 times that power is 1.25 times the reported drop.
    print(f"{'level':16} {'power mW':>10} " + " ".join(f"{rail + ' %':>8}" for rail in rails))
    for name, drops, power in levels:
        print(f"{name:16} {power:10.2f} " + " ".join(f"{drops[rail]:8.3f}" for rail in rails))
    failures = 0
    for rail in rails:
        total = sum(drops[rail] for name, drops, power in levels)
        scaled = arguments.scale * total
        print(f"FIGURE drop_{rail}_pct {total:.3f}")
        print(f"FIGURE drop_{rail}_scaled_pct {scaled:.3f}")
        verdict = "PASS" if scaled <= arguments.limit_pct else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict}: {rail} drops {total:.3f}% over both levels, {scaled:.3f}% at "
              f"{arguments.scale} times full load, limit {arguments.limit_pct}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
