#!/usr/bin/env python3
# Path excerpt

import argparse
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not start:
            continue
        if not (end and group and slack):
            raise ValueError(f"path from {start.group(1)} has no endpoint, group or slack line")
        yield float(slack.group(1)), group.group(1), start.group(1), end.group(1), block


def main():
    parser = argparse.ArgumentParser(description="Worst paths of a sign-off timing report")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--full", type=int, default=1, help="paths printed in full")
    args = parser.parse_args()

    with open(args.report) as handle:
        found = sorted(paths(handle.read()), key=lambda path: path[0])
    if not found:
        print(f"path_excerpt: no path in {args.report}", file=sys.stderr)
        return 1

    print(f"{'slack ns':>9}  {'group':<12} path")
    for slack, group, start, end, _ in found[:args.count]:
        print(f"{slack:9.4f}  {group:<12} {start} -> {end}")
    for *_, block in found[:args.full]:
        print()
        print(block.strip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
