#!/usr/bin/env python3
# ===========================================================================
# handoff.py : hand-off inputs, tables, flat netlist and manifest
# ===========================================================================

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

TOP = "marietta_efe"
PARTITIONS = ("efe_lane", "efe_tx")
LEVELS = PARTITIONS + (TOP,)
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")

# The handed-off netlist, SPEF and constraints must give the sign-off
# run's slack at the slow corner to within this, in ps.
SLACK_TOLERANCE_PS = 1.0


class Failure(Exception):
    pass


def fail(messages):
    for message in messages:
        print(f"FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc_minute(seconds):
    return time.strftime("%Y-%m-%d %H:%M", time.gmtime(seconds))


def database(level):
    return Path("build") / level / "final.odb"


def abstract_files(level):
    folder = Path("build") / level / "abstract"
    files = [folder / f"{level}.lef"]
    files += [folder / f"{level}_{corner}.lib" for corner in CORNERS]
    files += [folder / f"{level}_{corner}.rpt" for corner in CORNERS]
    return files


def read_report(runs, level):
    path = runs / level / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise Failure(f"{path} can't be read ({error})")


# ===========================================================================
# Inputs
# ===========================================================================

# Every file is listed before the check stops. The run must be a whole
# sign-off run, its database must be the level's final one, and none of
# the files that it read may have changed since.
def check_inputs(args):
    level = args.level
    run = args.runs / level
    needed = [database(level), Path("build") / level / "final.gds",
              Path("signoff") / f"{level}.toml", Path("constraints") / f"{level}.sdc",
              run / "report.json"]
    needed += [run / "parasitics" / f"{kit}.spef" for kit in CORNERS.values()]
    needed += [effective_sdc(args.runs, level, mode) for mode in MODES]
    if level in PARTITIONS:
        needed += abstract_files(level)
    missing = [f"{path} does not exist" for path in needed if not path.is_file()]
    if missing:
        fail(missing)

    try:
        report = read_report(args.runs, level)
    except Failure as error:
        fail([str(error)])
    problems = []
    verdict = report.get("verdict", "")
    if verdict not in ("PASS", "OPEN", "FAIL"):
        problems.append(f"the run in {run} ends {verdict or 'without a verdict'}, not as a whole sign-off run")
    inputs = report.get("inputs", {})
    if str(database(level)) not in inputs:
        problems.append(f"the run in {run} did not read {database(level)}")
    for path, digest in sorted(inputs.items()):
        if not Path(path).is_file():
            problems.append(f"{path}, read by the run in {run}, no longer exists")
        elif sha256(path) != digest:
            problems.append(f"{path} has changed since the run in {run}")

    # The views are written after the database in the same make stage.
    if level in PARTITIONS:
        written = database(level).stat().st_mtime
        for path in abstract_files(level):
            if path.stat().st_mtime < written:
                problems.append(f"{path} is older than {database(level)}")
    if problems:
        fail(problems)
    print(f"{level}: sign-off {verdict} in {run} on {database(level)}")


# ===========================================================================
# Slack against sign-off
# ===========================================================================

def effective_sdc(runs, level, mode):
    return runs / level / "timing" / mode / "SS" / "effective.sdc"


# Numbers agree when equal, or when the hand-off's value in ps is the
# sign-off value in ns.
NUMBER = re.compile(r"-?\d+\.\d+(?:e-?\d+)?")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def same_numbers(mine, theirs):
    for value, other in zip(map(float, NUMBER.findall(mine)), map(float, NUMBER.findall(theirs))):
        if abs(value - other) > 1e-4 * max(1.0, abs(value)) and abs(value - 1000.0 * other) > 0.01:
            return False
    return True


def sdc_lines(path):
    return [line.rstrip("\n") for line in open(path) if not line.startswith("#")]


# Sign-off writes the commands of one kind on different objects in no fixed
# order (the macros' derates came out in either order in two runs). Within a
# run of one command, the lines that sign-off read are taken in the order
# written here when no two of them differ only in their numbers, since then
# no line overrides another and the order means nothing.
def in_written_order(written, read):
    def runs(lines):
        start = 0
        for index in range(1, len(lines) + 1):
            if index == len(lines) or lines[index].split()[:1] != lines[start].split()[:1]:
                yield start, index
                start = index

    aligned = list(read)
    if len(written) != len(read):
        return aligned
    for start, end in runs(written):
        mine, theirs = written[start:end], read[start:end]
        if mine == theirs or [line.split()[:1] for line in theirs] != [line.split()[:1] for line in mine]:
            continue
        keys = [NUMBER.sub("#", line) for line in mine]
        if len(set(keys)) != len(keys):
            continue
        by_key = {NUMBER.sub("#", line): line for line in theirs}
        if set(by_key) != set(keys) or not all(same_numbers(line, by_key[key]) for line, key in zip(mine, keys)):
            continue
        aligned[start:end] = [by_key[key] for key in keys]
    return aligned


# The written constraints must be those that sign-off read, line for line.
# A register without a clock arrival is untimed here, and moves the mean
# clock arrival, so in a mode where OpenSTA leaves some the slack is not
# compared and a reference pin may differ from sign-off's.
def compare_slack(args):
    report = read_report(args.runs, args.level)
    figures = report.get("figures", {})
    found = dict(re.findall(r"^FIGURE (\w+) (\S+)$", Path(args.log).read_text(), re.M))
    missing = [name for name in ("setup_ps", "hold_ps", "registers", "unclocked_registers") if name not in found]
    if missing:
        fail([f"{args.log} has no figure {', '.join(missing)}"])
    unclocked = int(found["unclocked_registers"])
    if unclocked and args.mode == "func":
        fail([f"{unclocked} of {found['registers']} register clock pins of {args.level} have no clock in func"])

    problems = []
    mine = args.out / "sdc" / f"{args.level}_{args.mode}.sdc"
    theirs = effective_sdc(args.runs, args.level, args.mode)
    written, read = sdc_lines(mine), sdc_lines(theirs)
    read = in_written_order(written, read)
    if len(written) != len(read):
        problems.append(f"{mine} has {len(written)} lines and {theirs} {len(read)}")
    moved = set()
    for line, other in zip(written, read):
        if NUMBER.sub("#", line) == NUMBER.sub("#", other) and same_numbers(line, other):
            continue
        plain, other_plain = REFERENCE.sub("PIN", line), REFERENCE.sub("PIN", other)
        if unclocked and NUMBER.sub("#", plain) == NUMBER.sub("#", other_plain) and same_numbers(plain, other_plain):
            moved.add((REFERENCE.search(line).group(1), REFERENCE.search(other).group(1)))
            continue
        problems.append(f"{mine} differs from {theirs}: {line}")
        break
    if problems:
        fail(problems)

    if unclocked:
        print(f"{args.level} {args.mode}: slack not compared with sign-off, since {unclocked} of "
              f"{found['registers']} register clock pins are behind clock gates that OpenSTA holds shut")
        for pin, other in sorted(moved):
            print(f"{args.level} {args.mode}: budgets refer to {pin}, where sign-off read {other}")
        return

    for check in ("setup", "hold"):
        name = f"{check}_slack_{args.mode}_SS_ns"
        if name not in figures:
            problems.append(f"the run in {args.runs / args.level} has no figure {name}")
            continue
        signed_off = figures[name] * 1000.0
        handed_off = float(found[f"{check}_ps"])
        if abs(handed_off - signed_off) > SLACK_TOLERANCE_PS:
            problems.append(f"{args.level} {args.mode} {check} slack at SS is {handed_off:.1f} ps "
                            f"from the hand-off views and {signed_off:.1f} ps in sign-off")
    if problems:
        fail(problems)
    print(f"{args.level} {args.mode}: constraints as sign-off read them, setup {float(found['setup_ps']):.1f} ps "
          f"and hold {float(found['hold_ps']):.1f} ps at SS as in sign-off")


# ===========================================================================
# Partition abstracts, port budgets and published latency
# ===========================================================================

def range_cells(entry, key):
    if key not in entry:
        return ["-", "-"]
    return [f"{value:.3f}" for value in entry[key]]


def write_abstract(args):
    level = args.level
    folder = args.out / "abstract"
    folder.mkdir(parents=True, exist_ok=True)
    lef, *rest = abstract_files(level)
    libs, reports = rest[:len(CORNERS)], rest[len(CORNERS):]
    for path in [lef] + libs:
        shutil.copyfile(path, folder / path.name)

    # Port budgets
    config_path = Path("signoff") / f"{level}.toml"
    config = tomllib.loads(config_path.read_text())
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        fail([f"{config_path} has no [[timing.port]] entry"])
    heading = ("ports", "input min", "input max", "output min", "output max", "against", "driver", "load (fF)")
    rows = []
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        load = entry.get("load_ff")
        rows.append([" ".join(names), *range_cells(entry, "input_ns"), *range_cells(entry, "output_ns"),
                     entry.get("against", "-"), entry.get("driver", "-"),
                     "-" if load is None else f"{load:.1f}"])
    width = max(len(heading[0]), *(len(row[0]) for row in rows))
    lines = [f"{level} port budgets", "",
             "Delays are in ns from the mean clock arrival at the partition's registers.",
             "The partition is signed off with input and output delays of at least the",
             "max and at most the min below, so every path outside it must keep within them.", "",
             f"{heading[0]:<{width}}  " + "  ".join(f"{text:>10}" for text in heading[1:5])
             + f"  {heading[5]:<7}  {heading[6]:<18}  {heading[7]:>9}"]
    for row in rows:
        lines.append(f"{row[0]:<{width}}  " + "  ".join(f"{text:>10}" for text in row[1:5])
                     + f"  {row[5]:<7}  {row[6]:<18}  {row[7]:>9}")
    (folder / f"{level}_ports.txt").write_text("\n".join(lines) + "\n")

    # Published clock latency
    lines = [f"{level} published clock latency", "",
             "The insertion is the mean clock arrival at the registers of the routed",
             "and extracted partition, written with each corner's timing view.", "",
             f"{'corner':<8}  {'insertion (ps)':>14}  {'setup wns (ps)':>14}  {'hold wns (ps)':>13}"]
    problems = []
    for corner, path in zip(CORNERS, reports):
        text = path.read_text()
        values = {}
        for key, pattern in (("corner", r"^corner\s+(\S+)"), ("insertion", r"^insertion\s+(-?[0-9.]+) ps"),
                             ("setup", r"^setup wns\s+(-?[0-9.]+) ps"), ("hold", r"^hold wns\s+(-?[0-9.]+) ps")):
            match = re.search(pattern, text, re.M)
            if match:
                values[key] = match.group(1)
        if len(values) < 4:
            problems.append(f"{path} lacks its corner, insertion, setup or hold line")
            continue
        if values["corner"] != corner:
            problems.append(f"{path} is of the {values['corner']} corner")
            continue
        lines.append(f"{corner:<8}  {float(values['insertion']):>14.1f}  {float(values['setup']):>14.1f}"
                     f"  {float(values['hold']):>13.1f}")
    if problems:
        fail(problems)
    (folder / f"{level}_latency.txt").write_text("\n".join(lines) + "\n")
    print(f"{level}: abstract, {len(libs)} timing views, {len(rows)} port budget entries")


# ===========================================================================
# Flat netlist
# ===========================================================================

# Each level's netlist must define its own module and nothing else, so the
# flat netlist holds one definition per level.
def write_flat(args):
    folder = args.out / "netlist"
    texts = {}
    problems = []
    for level in LEVELS:
        path = folder / f"{level}.v"
        if not path.is_file():
            problems.append(f"{path} does not exist")
            continue
        texts[level] = path.read_text()
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", texts[level], re.M)
        if modules != [level]:
            problems.append(f"{path} defines {', '.join(modules) or 'no module'}, not {level} alone")
    if problems:
        fail(problems)
    for partition in PARTITIONS:
        count = len(re.findall(rf"^\s*{partition}\s+\S+\s*\(", texts[TOP], re.M))
        if not count:
            problems.append(f"{folder / (TOP + '.v')} has no instance of {partition}")
        print(f"{TOP}: {count} instances of {partition}")
    if problems:
        fail(problems)
    flat = folder / f"{TOP}_flat.v"
    flat.write_text("".join(texts[level] for level in LEVELS))
    print(f"wrote {flat}")


# ===========================================================================
# Flat timing reports
# ===========================================================================

# A report counts only when its header names every level's final database
# with the time that the database has now, and when it and its path
# reports are newer than every database.
def copy_timing(args):
    reports = Path(args.reports)
    problems = []
    for level in LEVELS:
        if not database(level).is_file():
            problems.append(f"{database(level)} does not exist, so no flat timing report can be of it")
    if problems:
        fail(problems)
    newest = max(database(level).stat().st_mtime for level in LEVELS)

    verdicts = []
    for session in args.sessions:
        files = [reports / f"{session}{suffix}.rpt" for suffix in ("", "_setup", "_hold")]
        absent = [path for path in files if not path.is_file()]
        if absent:
            problems += [f"{path} does not exist; run make flat-timing" for path in absent]
            continue
        stale = [path for path in files if path.stat().st_mtime < newest]
        if stale:
            problems += [f"{path} is older than the newest final database" for path in stale]
            continue
        text = files[0].read_text()
        for level in LEVELS:
            stamp = utc_minute(database(level).stat().st_mtime)
            if not re.search(rf"^{level}\s+{re.escape(str(database(level)))} \({re.escape(stamp)} UTC\)", text, re.M):
                problems.append(f"{files[0]} does not name {database(level)} of {stamp} UTC")
        failures = re.findall(r"^FAIL: (.*)$", text, re.M)
        if not failures and not re.search(r"^PASS$", text, re.M):
            problems.append(f"{files[0]} has no verdict")
        verdicts.append((session, "PASS" if not failures else "FAIL: " + "; ".join(failures)))
    if problems:
        fail(problems)

    folder = args.out / "timing"
    folder.mkdir(parents=True, exist_ok=True)
    for session in args.sessions:
        for suffix in ("", "_setup", "_hold"):
            shutil.copyfile(reports / f"{session}{suffix}.rpt", folder / f"{session}{suffix}.rpt")
    for session, verdict in verdicts:
        print(f"flat timing {session.replace('_', ' ')}: {verdict}")


# ===========================================================================
# Manifest
# ===========================================================================

def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def write_manifest(args):
    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line[3:] for line in git("status", "--porcelain").splitlines()]
    except (OSError, subprocess.CalledProcessError) as error:
        fail([f"git can't name the commit ({error})"])

    lines = ["Marietta-EFE hand-off views", "",
             f"commit    {commit}",
             f"built     {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}"]
    if changes:
        lines.append(f"changes   {len(changes)} files differ from the commit or are not in it:")
        lines += [f"            {path}" for path in changes]
    else:
        lines.append("changes   none")

    lines += ["", "Each level's views come from the database that its sign-off run judged.", "",
              f"{'level':<14}  {'verdict':<7}  {'sign-off run':<28}  database sha256"]
    for level in LEVELS:
        report = read_report(args.runs, level)
        lines.append(f"{level:<14}  {report.get('verdict', '-'):<7}  {str(args.runs / level):<28}  "
                     f"{report['inputs'][str(database(level))]}")

    timing = args.out / "timing"
    lines += ["", "Flat timing verdicts, as the copied reports give them:", ""]
    for path in sorted(timing.glob("*_*.rpt")):
        if path.stem.endswith(("_setup", "_hold")):
            continue
        failures = re.findall(r"^FAIL: (.*)$", path.read_text(), re.M)
        lines.append(f"{path.stem.replace('_', ' '):<12}  " + ("PASS" if not failures else "FAIL: " + "; ".join(failures)))

    files = sorted(path for path in args.out.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    lines += ["", "Every file of the hand-off is listed with its size in bytes.", "",
              f"{'size':>12}  {'sha256':<64}  path"]
    for path in files:
        lines.append(f"{path.stat().st_size:>12}  {sha256(path)}  {path.relative_to(args.out)}")
    (args.out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")


# ===========================================================================
# Command line
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("inputs")
    command.add_argument("level", choices=LEVELS)
    command.set_defaults(run=check_inputs)

    command = commands.add_parser("compare")
    command.add_argument("level", choices=LEVELS)
    command.add_argument("mode", choices=MODES)
    command.add_argument("log")
    command.set_defaults(run=compare_slack)

    command = commands.add_parser("abstract")
    command.add_argument("level", choices=PARTITIONS)
    command.set_defaults(run=write_abstract)

    command = commands.add_parser("flat")
    command.set_defaults(run=write_flat)

    command = commands.add_parser("timing")
    command.add_argument("--reports", required=True)
    command.add_argument("--sessions", nargs="+", required=True)
    command.set_defaults(run=copy_timing)

    command = commands.add_parser("manifest")
    command.set_defaults(run=write_manifest)

    args = parser.parse_args()
    try:
        args.run(args)
    except Failure as error:
        fail([str(error)])


if __name__ == "__main__":
    main()
