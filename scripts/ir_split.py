#!/usr/bin/env python3
# ===========================================================================
# ir_split.py : partition and top IR drop added per rail
# ===========================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

TOP = "marietta_efe"
PARTITIONS = ("efe_lane", "efe_tx")
LEVEL_LIMITS_PCT = {"efe_lane": 0.75, "efe_tx": 0.75, TOP: 2.25}
SUM_LIMIT_PCT = 3.0


class Missing(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A run counts only while every database it read is unchanged, since a
# rebuilt layout has a drop of its own.
def stale_databases(report):
    databases = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".odb")}
    if not databases:
        return ["it names no database among its inputs"]
    stale = []
    for path, digest in sorted(databases.items()):
        if not Path(path).is_file():
            stale.append(f"{path} no longer exists")
        elif sha256(path) != digest:
            stale.append(f"{path} has changed since")
    return stale


# A top run whose levels check did not pass for every partition counted a
# partition at its Liberty estimate, or at an earlier layout's power.
def levels_faults(report):
    levels = report.get("checks", {}).get("levels")
    if levels is None:
        return ["it has no levels check"]
    faults = []
    if levels.get("status") != "pass":
        faults.append(f"its levels check is {levels.get('status')}")
    items = levels.get("items", [])
    for item in items:
        if item.get("status") != "pass":
            faults.append(f"levels item {item.get('name')} is {item.get('status')}: {item.get('text')}")
    for partition in PARTITIONS:
        if not any(partition in item.get("name", "") + " " + item.get("text", "") for item in items):
            faults.append(f"its levels check names no run of {partition}")
    return faults


# Worst drop of each rail in percent, from the items drop/NET of the ir
# check, which must agree with the level's figure ir_drop_pct.
def rail_drops(path, report):
    figure = report.get("figures", {}).get("ir_drop_pct")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not match:
            raise Missing(f"{path}: item {item['name']} has no drop in percent: {item.get('text')!r}")
        drops[item["name"].removeprefix("drop/")] = float(match.group(1))
    if not drops:
        raise Missing(f"{path} has the figure ir_drop_pct but no drop/NET item of the ir check")

    # The items give five significant digits.
    if abs(max(drops.values()) - figure) > 1e-4 * max(1.0, figure):
        raise Missing(f"{path}: the worst rail ({max(drops.values())} %) is not the figure ir_drop_pct ({figure} %)")
    return drops


# The level's own run folder comes first, then any other run of the same
# design, newest first. The first with an IR figure on the current
# database, and at the top with every partition's run passed, is taken.
def level_run(runs, level):
    candidates = [runs / level / "report.json"]
    others = [path for path in runs.glob("*/report.json") if path not in candidates]
    candidates += sorted(others, key=lambda path: path.stat().st_mtime, reverse=True)

    reasons = []
    for path in candidates:
        if not path.is_file():
            continue
        try:
            report = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            reasons.append(f"{path} cannot be read: {error}")
            continue
        if report.get("top") != level:
            continue
        if not isinstance(report.get("figures", {}).get("ir_drop_pct"), (int, float)):
            continue
        stale = stale_databases(report)
        if stale:
            reasons.append(f"{path} is of another layout ({'; '.join(stale)})")
            continue
        faults = levels_faults(report) if level == TOP else []
        if faults:
            reasons.append(f"{path} did not pass levels for every partition ({'; '.join(faults)})")
            continue
        return path, rail_drops(path, report)

    if not reasons:
        raise Missing(f"no sign-off run of {level} under {runs} has an IR figure")
    raise Missing(f"no sign-off run of {level} has an IR figure on its current database"
                  f"{' with every partition passed' if level == TOP else ''}: {'; '.join(reasons)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="build/signoff", type=Path,
                        help="folder of sign-off runs, each with its report.json")
    runs = parser.parse_args().runs

    levels = {}
    missing = []
    for level in (TOP,) + PARTITIONS:
        try:
            path, drops = level_run(runs, level)
        except Missing as error:
            missing.append(str(error))
            continue
        levels[level] = drops
        print(f"{level:<13} {path}")

    failures = []
    for level, drops in levels.items():
        for rail, drop in sorted(drops.items()):
            print(f"FIGURE ir_split_{level}_{rail}_pct {drop:.3f}")
            if drop > LEVEL_LIMITS_PCT[level]:
                failures.append(f"{level} drops {drop:.3f} % on {rail}, more than its {LEVEL_LIMITS_PCT[level]} %")
    if missing:
        for message in missing + failures:
            print(f"FAIL: {message}")
        sys.exit(1)

    # The top's worst drop on a rail stands for its drop at the partition's
    # pins, which it bounds.

    top = levels[TOP]
    rows = []
    for partition in PARTITIONS:
        for rail, drop in sorted(levels[partition].items()):
            if rail not in top:
                failures.append(f"{TOP} has no drop for the rail {rail} of {partition}")
                continue
            rows.append((rail, partition, drop, top[rail], drop + top[rail]))

    print()
    print(f"{'rail':<8} {'partition':<10} {'partition (%)':>13} {'top (%)':>8} {'sum (%)':>8} {'limit (%)':>9}")
    for rail, partition, drop, top_drop, total in rows:
        print(f"{rail:<8} {partition:<10} {drop:>13.3f} {top_drop:>8.3f} {total:>8.3f} {SUM_LIMIT_PCT:>9.2f}")
        if total > SUM_LIMIT_PCT:
            failures.append(f"{partition} and the top drop {total:.3f} % on {rail}, more than {SUM_LIMIT_PCT} %")

    if rows:
        print(f"FIGURE ir_split_worst_pct {max(row[4] for row in rows):.3f}")
    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
