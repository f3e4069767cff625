import argparse
import json
import math
import os
import sys

MODES = ("func", "shift")
CHECKS = (("setup", "max", "SS"), ("hold", "min", "FF"))
FIGURES = ("cells_resized", "cells_added", "cells_removed", "cells_moved", "nets_rerouted")
MOVE_LIMIT_PS = 1.0
WORST_COUNT = 5


def fail(message):
    sys.exit(f"eco_cone_report: {message}")


def read_table(path, side):
    if not os.path.isfile(path):
        fail(f"no timing table {path}")
    endpoints = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in ("max", "min") or not fields[5]:
                fail(f"{path}:{number}: cannot read slack row '{line.strip()}'")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
            if not math.isfinite(slack):
                fail(f"{path}:{number}: slack '{fields[4]}' is not finite")
            if fields[1] != side:
                continue
            # An endpoint has a row for each path group that ends on it; its slack is the worst of them.
            endpoint, startpoint = fields[5], fields[6]
            if endpoint not in endpoints or slack < endpoints[endpoint][0]:
                endpoints[endpoint] = (slack, startpoint)
    if not endpoints:
        fail(f"{path} has no {side} slack rows")
    return endpoints


def read_cone(path):
    if not os.path.isfile(path):
        fail(f"no cone file {path}")
    with open(path) as file:
        cone = {line.strip() for line in file if line.strip() and not line.startswith("#")}
    if not cone:
        fail(f"{path} names no endpoint")
    return cone


def read_figures(path):
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    checks = report.get("checks") if isinstance(report, dict) else None
    frozen = checks.get("frozen") if isinstance(checks, dict) else None
    if not isinstance(frozen, dict) or not isinstance(frozen.get("figures"), dict):
        fail(f"{path} has no frozen check with figures")
    figures = {}
    for name in FIGURES:
        entry = frozen["figures"].get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path}: the frozen check has no figure {name}")
        figures[name] = value
    return figures, frozen.get("status", "unknown")


def compare(base, eco, cone):
    common = base.keys() & eco.keys()
    outside = sorted(common - cone)
    changes = []
    for endpoint in outside:
        base_slack, base_start = base[endpoint]
        eco_slack, eco_start = eco[endpoint]
        changes.append((eco_slack - base_slack, endpoint, base_start, eco_start, base_slack, eco_slack))
    worst = sorted(changes, key=lambda change: (-abs(change[0]), change[1]))[:WORST_COUNT]
    worst_eco = min(((eco[endpoint][0], endpoint) for endpoint in outside), default=None)
    return {
        "compared": len(outside),
        "in_cone": len(common & cone),
        "base_only": len(base.keys() - eco.keys()),
        "eco_only": len(eco.keys() - base.keys()),
        "single_in_cone": len((base.keys() ^ eco.keys()) & cone),
        "moved": sum(1 for change in changes if abs(change[0]) > MOVE_LIMIT_PS),
        "worst": worst,
        "worst_base": min(((base[endpoint][0], endpoint) for endpoint in outside), default=None),
        "worst_eco": worst_eco,
        "base_there": base[worst_eco[1]][0] if worst_eco else None,
    }


def main():
    parser = argparse.ArgumentParser(description="slack changes of an ECO revision outside the change's cone")
    parser.add_argument("--base", required=True, help="sign-off timing folder of the base revision")
    parser.add_argument("--eco", required=True, help="sign-off timing folder of the ECO revision")
    parser.add_argument("--cone", required=True, help="cone endpoints from scripts/eco_cone.tcl")
    parser.add_argument("--frozen", required=True, help="report.json of the ECO sign-off")
    parser.add_argument("--out", required=True, help="report to write")
    arguments = parser.parse_args()

    cone = read_cone(arguments.cone)
    figures, frozen_status = read_figures(arguments.frozen)

    results = []
    for mode in MODES:
        for check, side, corner in CHECKS:
            base = read_table(os.path.join(arguments.base, mode, corner, "sta.tsv"), side)
            eco = read_table(os.path.join(arguments.eco, mode, corner, "sta.tsv"), side)
            results.append((mode, check, corner, compare(base, eco, cone)))

    lines = [
        f"# written by scripts/eco_cone_report.py from {arguments.base}, {arguments.eco}, {arguments.cone} and "
        f"{arguments.frozen}",
        "",
        f"cone: {len(cone)} endpoints",
        "",
        f"changes counted by the frozen check of the ECO sign-off ({frozen_status})",
    ]
    lines += [f"  {name.replace('_', ' ')}: {figures[name]}" for name in FIGURES]
    for mode, check, corner, result in results:
        single = result["base_only"] + result["eco_only"]
        lines += [
            "",
            f"{mode} {check} at {corner}",
            f"  endpoints compared (in both tables, outside the cone): {result['compared']}",
            f"  endpoints in both tables and in the cone: {result['in_cone']}",
            f"  endpoints only in one table: {single} (base {result['base_only']}, ECO {result['eco_only']};"
            f" {result['single_in_cone']} in the cone)",
            f"  endpoints outside the cone moved by more than {MOVE_LIMIT_PS:g} ps: {result['moved']}",
        ]
        if result["compared"] == 0:
            lines.append("  no endpoint outside the cone to compare")
            continue
        worst_base, worst_eco = result["worst_base"], result["worst_eco"]
        lines += [
            f"  worst slack outside the cone: ECO {worst_eco[0]:.1f} ps at {worst_eco[1]}"
            f" (base {result['base_there']:.1f} ps there), base {worst_base[0]:.1f} ps at {worst_base[1]}",
            "  largest changes outside the cone (change, base slack, ECO slack in ps; endpoint <- startpoint):",
        ]
        for change, endpoint, base_start, eco_start, base_slack, eco_slack in result["worst"]:
            start = eco_start if eco_start == base_start else f"{eco_start} (base {base_start})"
            lines.append(f"    {change:+8.1f} {base_slack:9.1f} {eco_slack:9.1f}  {endpoint} <- {start}")

    temporary = arguments.out + ".new"
    with open(temporary, "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(temporary, arguments.out)


if __name__ == "__main__":
    main()
