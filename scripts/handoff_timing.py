#!/usr/bin/env python3
# Hand-off timing against sign-off

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

SESSION = re.compile(r"^session (\S+) (\S+) (\S+) (\S+)$")
WORST = re.compile(r"^worst (setup|hold) (-?[0-9]+\.[0-9]+)$")
PATH = re.compile(r"^path (setup|hold) (\S+) (\S+)$")
END = re.compile(r"^end (setup|hold) (-?[0-9]+\.[0-9]+) (\S+)$")
SIDES = {"max": "setup", "min": "hold"}


class Bad(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Bad(f"cannot read {path}: {error.strerror}") from None


def keep_least(ends, name, slack):
    ends[name] = min(slack, ends.get(name, slack))


def read_session(path, level, mode, corner, kit):
    lines = read_lines(path)
    if not lines or lines[-1] != "end_of_session":
        raise Bad(f"{path}: no last line 'end_of_session', so the session stopped early")
    if SESSION.match(lines[0]) is None or lines[0].split()[1:] != [level, mode, corner, kit]:
        raise Bad(f"{path}: first line is not 'session {level} {mode} {corner} {kit}'")
    worst = {}
    ends = {"setup": {}, "hold": {}}
    for number, line in enumerate(lines[1:-1], start=2):
        if match := WORST.match(line):
            worst[match.group(1)] = float(match.group(2))
        elif match := END.match(line):
            keep_least(ends[match.group(1)], match.group(3), float(match.group(2)))
        elif not PATH.match(line):
            raise Bad(f"{path} line {number}: unparsed line '{line}'")
    for check in SIDES.values():
        if check not in worst:
            raise Bad(f"{path}: no worst {check} slack")
        if not ends[check]:
            raise Bad(f"{path}: no {check} ends")
    return worst, ends


# Every end's slack, from the table that the sign-off's timing session writes
def read_signoff_ends(path):
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise Bad(f"{path}: no last line 'end', so the sign-off session stopped early")
    ends = {"setup": {}, "hold": {}}
    for number, line in enumerate(lines, start=1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in SIDES:
            raise Bad(f"{path} line {number}: unparsed slack line '{line}'")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise Bad(f"{path} line {number}: '{fields[4]}' is not a slack") from None
        keep_least(ends[SIDES[fields[1]]], fields[5], slack)
    for check, found in ends.items():
        if not found:
            raise Bad(f"{path}: no {check} slack lines")
    return ends


def read_report(folder, level):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Bad(f"cannot read {path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise Bad(f"{path}: not JSON ({error})") from None
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise Bad(f"{path}: no figures")
    # Match the configuration's name, since the changed top's design is aic_top
    if report.get("name") != level:
        raise Bad(f"{path} is the report of {report.get('name')}, not of {level}")
    return path, report


def signoff_figure(report, path, name):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Bad(f"{path}: no figure {name}")
    return value * 1000.0


# The sign-off must have judged the layout that was handed off
def check_layout(report, path, handoff, level):
    configuration = f"signoff/{level}.toml"
    try:
        with open(configuration, "rb") as handle:
            gds = tomllib.load(handle)["files"]["gds"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Bad(f"cannot read files.gds from {configuration} ({error})") from None
    recorded = report.get("inputs", {}).get(gds)
    if recorded is None:
        raise Bad(f"{path} gives no checksum of {gds}")
    digest = hashlib.sha256()
    try:
        with open(os.path.join(handoff, "6_final.gds"), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Bad(f"cannot read the hand-off's GDS: {error.strerror}") from None
    if digest.hexdigest() != recorded:
        raise Bad(f"the hand-off's 6_final.gds is not the layout that {path} judged")


def compare_ends(mine, theirs):
    only_mine = sorted(set(mine) - set(theirs))
    only_theirs = sorted(set(theirs) - set(mine))
    shared = set(mine) & set(theirs)
    largest = max((abs(mine[name] - theirs[name]), name) for name in shared) if shared else (0.0, "")
    return len(shared), largest, only_mine, only_theirs


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off's timing in plain sessions with the sign-off's.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="corner:KIT pairs, for example slow:SS")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"Hand-off timing of {args.level} against sign-off", ""]
    failures = []
    rows = []
    ends_compared = 0
    try:
        corners = [pair.split(":") for pair in args.corners]
        if any(len(pair) != 2 or not all(pair) for pair in corners):
            raise Bad(f"corners must be given as corner:KIT, not {' '.join(args.corners)}")
        report_path, report = read_report(args.signoff, args.level)
        check_layout(report, report_path, args.handoff, args.level)
        lines += [f"hand-off folder  {args.handoff}", f"sign-off report  {report_path}", ""]
        for mode in args.modes:
            for corner, kit in corners:
                result = os.path.join(args.results, f"{mode}.{corner}.txt")
                if not os.path.exists(result):
                    failures.append(f"{mode} at {kit}: the session did not finish, see {os.path.join(args.results, f'{mode}.{corner}.log')}")
                    continue
                worst, ends = read_session(result, args.level, mode, corner, kit)
                signoff_ends = read_signoff_ends(os.path.join(args.signoff, "timing", mode, kit, "sta.tsv"))
                for check in ("setup", "hold"):
                    theirs = signoff_figure(report, report_path, f"{check}_slack_{mode}_{kit}_ns")
                    difference = worst[check] - theirs
                    shared, (largest, where), only_mine, only_theirs = compare_ends(ends[check], signoff_ends[check])
                    ends_compared += shared
                    rows.append((mode, check, kit, worst[check], theirs, difference, shared, largest))
                    if abs(difference) > args.limit_ps:
                        failures.append(f"{mode} {check} {kit} differs by {difference:+.2f} ps")
                    if largest > args.limit_ps:
                        failures.append(f"{mode} {check} {kit} end {where} differs by {largest:.2f} ps")
                    if only_mine or only_theirs:
                        failures.append(f"{mode} {check} {kit}: {len(only_mine)} ends only in the hand-off "
                                        f"({' '.join(only_mine[:3])}), {len(only_theirs)} only in sign-off ({' '.join(only_theirs[:3])})")
    except Bad as error:
        failures.append(f"could not run: {error}")

    if rows:
        lines.append(f"{'mode':<6} {'check':<6} {'corner':<6} {'hand-off ps':>11} {'sign-off ps':>11} "
                     f"{'difference ps':>13} {'ends':>6} {'worst end ps':>12}")
        for mode, check, kit, mine, theirs, difference, shared, largest in rows:
            difference = round(difference, 3) + 0.0
            lines.append(f"{mode:<6} {check:<6} {kit:<6} {mine:>11.3f} {theirs:>11.3f} {difference:>+13.3f} {shared:>6} {largest:>12.3f}")
        lines.append("")
    expected = 2 * len(args.modes) * len(args.corners)
    if not failures and len(rows) != expected:
        failures.append(f"only {len(rows)} of {expected} rows")
    if failures:
        for failure in failures:
            lines.append(f"FAIL  {failure}")
    else:
        lines.append(f"PASS  {args.level} hand-off timing within {args.limit_ps:g} ps of sign-off in {len(rows)} rows, "
                     f"{ends_compared} ends compared")

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
